.. ==========================================================================
.. scan_capture.rst : capture test of both routed netlists against the RTL
.. ==========================================================================

=====================================
Scan capture on the routed netlists
=====================================

The capture test loads every chain of a routed netlist through scan_in,
applies two capture pulses with scan_en low (launch-off-capture), unloads
every chain and compares each unloaded bit with the response of the RTL
from the same loaded state and primary inputs. It runs on the partition
uoc_way alone and on miyako_uoc with its eight partitions.

The netlists were the final netlists of both levels in the build tree,
build/uoc_way/final.v from run way_route_m6 (record "Partition layout
closure", MD5 23f2b9fa5b60cae1612a35526cfbcc8a) and build/miyako_uoc/final.v
from run top_close_3 (record "Top level, closure runs", MD5
93121a3baf3346b83fd87e1a5ce7dc3c). The reference was the RTL of the work
tree at the commit of the closure run, with the SRAM models. The simulator
runs the netlists with the kit's cell models and no timing, so every result
below is zero-delay.

1. Chains
=========

The chains were traced in the netlists from each scan_out port back to its
scan_in port, through buffers, inverters, lockup latches and, at the top,
through the partitions. The figures are listed below.

==========  ==============  ======  ============  ================  ============
Level       Scan flops      Chains  Lengths       Lockup latches    Not scanned
==========  ==============  ======  ============  ================  ============
uoc_way     1,926           8       240 (2),      8                 none
                                    241 (6)
miyako_uoc  8,597 + 8 x     8 + 64  1,074 (3),    9 + 8 x 8         117
            1,926 = 24,005          1,075 (5)
==========  ==============  ======  ============  ================  ============

A chain of even length is true and one of odd length inverts, since the
SDFHx1 flop has only QN. The 117 flops of the top that are not scanned are
the 54 flops of the TAP, the 15 flops of the two reset synchronizers (the
core's has ten flops in its last stage, one for each unit), the 16 flops of
the eight synchronizers between clk and the APB domain, and the 32 BIST
status synchronizers on tck. Top chain 5 ends on the APB registers, behind
its second lockup latch. The scan shift simulation of the same netlists
(make scan-sim-top, build/tests/scan_top/chains.txt) shifted through all 72
chains and found the same lengths and parities, a spread of 0.09% at the top
and 0.41% in the partitions. The two bist_start registers of uoc_core are on
the chains, although the release 1.0 specification, section 13.1,
lists them as not scanned. They load zero in test mode, and in every top
pattern they captured 0 from a loaded 1 or 0, so the SRAM input muxes stayed
on the functional leg.

2. Patterns
===========

Every pattern is loaded in 1,077 shift cycles at the top and 243 in the
partition (the longest chain and two more), with scan_en and test_mode
high and a 10 ns clock. scan_en then falls, two clk pulses one period apart
launch and capture, and scan_en rises for the unload. The loaded bits are
drawn from seed 1105. The other primary inputs are pseudo-random for each
pattern and held through it. The top's test pins are held as the capture
constraints state, which the table below lists.

============  =================  ===================================================
Pin           Value              Note
============  =================  ===================================================
test_mode     1                  APB domain on clk through the test clock mux
rst_n         1                  no reset edge at speed
presetn       0, 1 at shift      APB registers load their reset values at speed
              rate
apb_paddr     0, a register      one of the eight registers at the shift rate
              at shift rate
pclk, tck     0
trst_n, tms   0, 1               TAP in Test-Logic-Reset
bist_start    0                  partition level only
============  =================  ===================================================

The patterns of each level are listed below.

==========  =======  ========  ========  =================================================
Level       Pattern  Kind      Capture   Covers
==========  =======  ========  ========  =================================================
uoc_way     0 to 2,  at-speed  952 ps    random state, rst low
            4
uoc_way     3        hit       952 ps    a lookup at E2 whose tag entry 0 matches, so
                                         the compare, rotation and select capture a hit
uoc_way     5        rst       952 ps    rst high, the synchronous resets of the partition
miyako_uoc  0, 1,    at-speed  952 ps    random state, APB registers in reset
            3 to 5
miyako_uoc  2        hit       952 ps    a lookup at E2 in all eight ways, no partition
                                         reset, entry 0 matching in even ways and entry
                                         1 in odd ways
miyako_uoc  6, 7     apb       10 ns     presetn high, APB registers capture from their
                                         own paths
==========  =======  ========  ========  =================================================

In a hit pattern the lookup_e2 register of every way is loaded high, and
the read data of one tag macro and one metadata macro is set so that the
entry is valid, holds the loaded tag_e2 and has the loaded offset_e2 at its
first slot. Without this no random pattern captured a match, because a
21-bit tag and a 6-bit offset rarely agree at random.

3. Reference and memories
=========================

The RTL bench sets every register bit named by a netlist flop to its
loaded value (u_core.u_set_state.lru[395] is bit 395 of the flattened
register), clocks the RTL twice and reads the registers back. It also
reads the registers before the clocks and stops when they differ from the
loaded state. The eight synchronizers that run on clk in test mode are not
scanned but sample during the load, so the RTL bench sets them from their
inputs evaluated at the states one and two shift edges before the end of
the load. The reset synchronizers are set to follow their pins, although
test mode bypasses them.

The SRAM contents are not on the chains, and the load writes the macros at
random addresses. After the last shift edge and ahead of the launch edge
both benches therefore fill all 64 rows and the read data register of every
macro with the same pseudo-random words of the pattern, so the read data
seen at launch and the data of any read at the launch edge agree.

4. Results
==========

Every unloaded bit matched the RTL, and so did the primary outputs after
the capture (943 bits at the partition, 615 at the top). The columns count
the compared chain bits, the flops that changed value in the capture, and
the mismatches.

==========  =======  ========  ========  =======  ========  =======
Level       Pattern  Kind      Compared  Changed  Outputs   Mismatch
==========  =======  ========  ========  =======  ========  =======
uoc_way     0        at-speed  1,926     338      943       0
uoc_way     1        at-speed  1,926     484      943       0
uoc_way     2        at-speed  1,926     637      943       0
uoc_way     3        hit       1,926     791      943       0
uoc_way     4        at-speed  1,926     532      943       0
uoc_way     5        rst       1,926     337      943       0
miyako_uoc  0        at-speed  24,005    8,453    615       0
miyako_uoc  1        at-speed  24,005    6,952    615       0
miyako_uoc  2        hit       24,005    9,557    615       0
miyako_uoc  3        at-speed  24,005    5,923    615       0
miyako_uoc  4        at-speed  24,005    5,382    615       0
miyako_uoc  5        at-speed  24,005    5,265    615       0
miyako_uoc  6        apb       24,005    6,981    615       0
miyako_uoc  7        apb       24,005    6,786    615       0
==========  =======  ========  ========  =======  ========  =======

In all, 11,556 bits at the partition (3,119 flops changed) and 192,040 at
the top (55,299 flops changed) were compared with no mismatch and no
unknown bit. The report also counts the changed flops of each unit. At the
top every unit changed state in at least six of the eight patterns, the
APB registers in every pattern but 7, and the set state (3,679 flops) in
about 1,850 flops of patterns 0 and 2 and in 74 to 92 flops of the others.
The report ends with:

.. code-block:: text

   8 patterns, 192040 unloaded bits compared, 55299 flops changed in capture, 0 mismatches, 0 unknown
   PASS every unloaded bit matches the RTL

5. Faults of the first runs
===========================

The first partition run showed about 930 mismatches in every pattern. When
the unload was compared one read later, none remained. The bench had read
scan_out in the same time step as the falling edge, before the lockup
latch at the chain end opened, so every read after the first one showed
the chain one edge late. The unload now reads 1 ns after each falling edge,
as the shift test does.

The first top run stopped at compile time, because u_core.u_scheduler.mode
is an enumerated type and the load assigned it a plain vector. The
register load now casts the value back to the register's type, which also
keeps codes that the type does not name.

6. Checks of the test
=====================

``make capture-sim-bad`` flips the expected value of one flop in partition
pattern 2 and must see the comparison fail. It was run on the partition
netlist of the same MD5 and reported:

.. code-block:: text

   2  at-speed        1926      637      943         1        0  FAIL
   FAIL pattern 2: u_read.lane_offset[1]$_DFF_P_ captured 0, RTL gives 1

In one further run outside make, the first NAND2x2 cell of the partition
netlist (instance _12097_) was turned into a NOR2x2, and patterns 0, 2, 3
and 5 failed with 294, 279, 585 and 287 mismatches.

7. Not covered
==============

The following is not covered by this test:

- No fault grading. The patterns are pseudo-random, not from an ATPG tool,
  and the changed-flop counts are not a fault coverage.
- No timing. The simulation is zero-delay, so an at-speed pattern differs
  from a shift-rate one only in the order of events. Capture timing is
  checked by static timing analysis in the capture mode.
- SRAM contents after the capture are not compared, and the macros are
  behavioral models. Tag matches are captured only in the hit patterns.
- The TAP, its tck synchronizers and the reset synchronizers are not
  scanned, and their functional paths are not tested here. The TAP is held
  in reset.
- The functional leg of the APB clock mux (pclk) and the reset
  synchronizers' functional outputs are never selected, since test_mode is
  high throughout.
- No top pattern captures with rst_n low, as the capture constraints hold
  it high.
- Only one seed was run, with 6 partition and 8 top patterns.

8. Commands
===========

The runs are made by the targets listed below. WAY_NETLIST and TOP_NETLIST
select other netlists, and each run writes its patterns, both simulations
and compare.txt under build/tests.

=====================  ========================================  =========
Target                 Run                                       Time
=====================  ========================================  =========
capture-sim-way        6 patterns on uoc_way                     2 s
capture-sim-top        8 patterns on miyako_uoc                  10 s
capture-sim-bad        pattern 2 of uoc_way with a flipped bit   2 s
=====================  ========================================  =========

The times include compiling both benches, with four simulator threads.
