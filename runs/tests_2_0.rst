.. ==========================================================================
.. tests_2_0.rst : simulations and mutant draws of revision 2.0
.. ==========================================================================

======================================
Simulations and mutants, revision 2.0
======================================

Revision 2.0 adds the SRAM test collar, the observe flops and the scanned
BIST select to every partition, scans the nine synchronizers that run on
clk in test mode, and complements the March write data during reads
(MIYAKO-UOC design specification, sections 3.4, 3.5, 7.3 and 13.2). The
project's own simulations and the sign-off command's mutant draws were run
on that revision. No simulation of the routed partition matched the RTL of
revision 2.0, because that netlist was synthesized before the last change
to the BIST controller (section 1). The mutant draw of seed 2 at the top
misses its bar (section 4).

1. Netlists
===========

The netlists below were copied from the build tree when each run started.
The stamp of the partition's synthesis inputs in the tree no longer matches
those inputs, and rtl/uoc_way_bist.sv changed after synthesis.

==================  ===========================  ================================  ==================================
Level               File                         MD5                               Origin
==================  ===========================  ================================  ==================================
uoc_way             build/uoc_way/final.v        504d36b2f176a9fff9f4e446b524bdf4  routed, RTL without the complement
miyako_uoc          build/miyako_uoc/final.v     6fc8eea7f5d983fa802ac9f62c848c8f  routed, first of revision 2.0
miyako_uoc          build/miyako_uoc/final.v     46dc3e4c800b8aee5611ebd6d0a5fe3c  routed, second of revision 2.0
uoc_way             synthesis of rtl/            32d103cb5cb01c2b0e6184a843f54b92  synthesized, no scan chains
==================  ===========================  ================================  ==================================

The routed partition drives the March write data with the element's write
value during the read, as release 1.2 did. The capture test showed it. A
copy of the RTL with that one line of uoc_way_bist.sv put back
(tests/cases/march_write_data_held.sed) matches the routed netlists in every
unloaded bit at both levels, while the RTL of revision 2.0 does not. The
lines below are from the partition's comparison against each.

.. code-block:: text

   RTL of revision 2.0
         3  hit             2567      960      943       624        0  FAIL
         4  at-speed        2567      950      943       624        0  FAIL
   RTL with the write value held through the read
   6 patterns, 15402 unloaded bits compared, 5750 flops changed in capture, 0 mismatches, 0 unknown

The mismatches are the 624 collar flops in the two patterns whose BIST
select is high at the capture edge with the controller's second_op low in
an element other than 0 and 5 (element 4 in pattern 4, and 7 in pattern
3). There the two versions drive different write data. The partition
must be synthesized and routed again before the netlist results count for
revision 2.0.

2. Results
==========

The results of make tests and make tests-bad are listed below. The top
column gives the top netlist used, by its MD5, and every run took the
routed partition unless stated.

=====================  =========  ===================================================  ======
Check                  Top        Result                                               Pass
=====================  =========  ===================================================  ======
test-logic             none       partition bench 2,296 test-mode and 1,999 func       yes
                                  edges, synchronizer bench in capture and operation
scan-sim-way           none       8 chains, 320 and 321 flops, 2,567 in all            yes
scan-sim-top           both       8 top chains of 1,076 to 1,078 (8,616 flops) and 64  yes
                                  partition chains
capture-sim-way        none       patterns 3 and 4 differ (section 1)                  no
capture-sim-top        both       all 8 patterns differ, 284 to 3,077 bits each        no
                                  (6fc8eea7) and 864 to 2,621 (46dc3e4c)
fourstate-top          none       3 orders                                             yes
fourstate-netlist      both       3 orders                                             yes
bist-netlist           both       March passes, status 0x00ff, but 0 of 256 writes     no
                                  after a complement read on all 48 macros
bist-netlist           46dc3e4c   partition from synthesis: 48 macros, 640 cycles,     yes
                                  256 of 256, status 0x00ff
scan-sim-bad           none       FAIL chain 0, as required                            yes
capture-sim-bad        none       FAIL pattern 2, and no hit at pattern 0              yes
fourstate-bad          none       lookup_ready unknown, as required                    yes
bist-bad (3 cases)     both       stuck bit found in its way and macro, but the        no
                                  transition counts fail in every macro
bist-bad (3 cases)     46dc3e4c   partition from synthesis: each names its way and     yes
                                  macro alone
bist-bad-held          none       0 of 256 in every macro, as required                 yes
test-logic-bad         none       9 of 9 cases fail with their own message             yes
=====================  =========  ===================================================  ======

The capture test of either top netlist against the held copy of the RTL
gave 0 mismatches in 233,216 bits, and the nine synchronizers appear on
the chains as 18 scan cells. The bist-bad runs in the RTL of revision 2.0
also named their way and macro alone. The last make tests and make
tests-bad ran with the second top netlist and ended with the failures of
the table, in capture-sim-way, capture-sim-top, bist-netlist and the three
bist-bad cases.

3. Changes to the tests
=======================

The capture patterns of the hit kind set the tag and metadata collars,
since in test mode the SRAM read data is the collar and not the macro, and
the comparison now fails a hit pattern that does not hit in every
partition of the RTL. Before the change the hit pattern of revision 2.0 hit
nowhere, and the comparison passed. Each pattern keeps one loaded state,
because the synchronizers on clk, which sampled the last shift edges, are
now on the chains.

The March monitor counts the writes that follow a read of the same row
with the complement write data, and the report requires 256 a macro, four
elements of 64 rows. The synchronizer bench also fails a synchronizer on
clk that is clocked while clk is low, and an apb_pready that changes at a
falling edge of clk in test mode. The shift test of the partition
ties its test_mode pin high and runs 720 cycles, twice its longest chain
and a margin.

4. Mutant draws
===============

The three draws below ran one at a time with four cores, in
build/rev2_tests/mut_top, so_way and mut_top_s2.

========================  =========================  ===========  ======
Run                       All                        Control      Time
========================  =========================  ===========  ======
top, sign-off draw        30 of 30, 1 equivalent     20 of 20     633 s
partition, sign-off draw  26 of 30, 1 equivalent     17 of 20     647 s
top, seed 2               24 of 30 (80%), 2          20 of 20     894 s
                          equivalent, 1 set aside
========================  =========================  ===========  ======

The partition run also passed lock, design, bench (15 items, 462 s) and
coverage (3 items). The seed 2 draw at the top fails its bar of 85%.

The top's sign-off draw left no survivor. The survivors of the other two
draws (way for the partition's draw, seed for the top's seed 2 draw) are
listed below with their analysis. The bist_fail figures come from the
partition draw's own bench, run with +test=bist_fail +march_fault.

=====  ==========  =====================================  ===================================================
Draw   Number      Mutant                                 Analysis
=====  ==========  =====================================  ===================================================
way    1           u_bist idle ignores draining           a second March starts after done. The bench run
                                                          bist_fail catches it (12 errors), but the
                                                          partition's runs leave bist_fail out.
way    90          bist_fail not cleared with the select  caught by bist_fail (15 errors), same cause
way    92          slot data compare stuck at 0           caught by bist_fail (8 errors), same cause
way    97          march_read on the second operation     the reads of element 5 are never compared.
                                                          bist_fail passes, because its fault shows in
                                                          elements 1 to 4. A fault that only element 5
                                                          reads, a write 0 of element 4 that is lost,
                                                          would catch it.
way    4, seed 18  a data collar's clock stuck at 0       test logic, caught by the partition test logic
                                                          bench (case collar_clock)
way    9, seed 20  bist_test_select inverted              test logic, caught by that bench (select_inv)
seed   7           a tag collar reads the macro           test logic, caught by that bench (collar_read)
way    29          lane 4 rotation, slot 2 bit 41 at 1    lane 4 reads slot 2 only when first is 6, and no
                                                          entry wraps, so only lanes outside the mask
                                                          change. Those carry no defined value.
seed   25          clk inverted at pin A1 of the APB mux  the APB domain takes the falling edge of clk in
                                                          test mode. Caught by the synchronizer bench
                                                          (sync_falling). proof-clock-mux shows no change
                                                          with test_mode low.
seed   28, 30      merge_way[1] low, head_room[3] at 0    the release 1.2 survivors 27 and 29 under their
                                                          new numbers (section 5)
=====  ==========  =====================================  ===================================================

Release 1.2's seed 2 mutant 24 is mutant 25 of this draw, and it survives.
The probe that caught it ran ENABLE writes in test mode, which the bench no
longer judges, since the MIYAKO-UOC interface specification, section 9,
leaves lookup results in test mode unspecified. A check at the ports can
still catch it. In test mode the APB registers run on the rising edge of
clk (the same section), so apb_pready must not change across a falling
edge of clk while the APB inputs hold. With the FLUSH and SNAPSHOT writes
that the synchronizer bench makes in test mode, the RTL changed apb_pready
48 times, all at rising edges, and the mutant 48 times, all at falling
edges. The synchronizer bench now holds that check as well. It reads only
the port, so the top bench can take it over, and a copy of the bench
without its clock check failed on mutant 25 with the line below.

.. code-block:: text

   239.638 ns: apb_pready changed from 0 to 1 at a falling edge of clk

The top bench cannot judge the collar, observe and select mutants, because
section 9 of the interface specification leaves the lookup outcome in test
mode unspecified and the bench reads only the ports. The two benches that
catch them read the RTL by name and are not part of the sign-off draws.

5. Proofs
=========

The proofs of tests/mutants/proofs.mk now read rtl/, whose clock mux,
compaction, set state and insertion buffer are those of the release 1.1
change. Every sed script still applies with the required number of
changed lines. The results are listed below (make mutant-proofs
mutant-proofs-bad, PROOF_BUILD=build/rev2_tests/proofs).

====================  =============================  =========================  ======
Target                Mutant or bad input            Result                     Time
====================  =============================  =========================  ======
proof-clock-mux       seed 2 mutant 25               no model, test_mode low    1 s
proof-insert-buffer   invariant that 28 and 30 use   PASS (abc pdr)             1 s
proof-compaction-27   seed 2 mutant 28               PASS by k-induction        527 s
proof-compaction-29   seed 2 mutant 30               PASS by k-induction        485 s
the three bad cases   pclk, empty line, head_room    counterexample each        15 s
====================  =============================  =========================  ======

Mutants 28 and 30 therefore change no output that a reader takes, as in
release 1.2, and the target names keep that release's numbers. Mutant 25
is proved only for test_mode low.

6. Netlists of the frozen RTL
=============================

Both levels were then laid out again from the frozen RTL (commit b189c36;
runs way_freeze_2_0 and top_freeze_2_0), and ``make tests`` and ``make
tests-bad`` passed on those netlists. Their lines are below.

.. code-block:: text

   way chains: mean 320.9, spread 1 allowed 6  ok
   top chains: mean 1077.0, spread 2 allowed 21  ok
   6 patterns, 15402 unloaded bits compared, 5785 flops changed in capture, 0 mismatches, 0 unknown
   8 patterns, 233216 unloaded bits compared, 75041 flops changed in capture, 0 mismatches, 0 unknown
   PASS BIST on 8 ways, status 0x00ff during the run
   PASS stuck bit found in way 5 g_bank[1].u_data alone, and the status flags way 5 alone
   PASS stuck bit found in way 2 g_bank[0].u_meta alone, and the status flags way 2 alone
   PASS stuck bit found in way 6 g_bank[1].u_tag alone, and the status flags way 6 alone

The bad inputs failed as expected: a cut chain link, a capture compared
against a wrong RTL value, a pattern judged as a hit that loads no lookup,
the stuck bits in each SRAM kind, and the March with its write value held
through the read (0 of 256 writes after a read with the complement data).
The later draws of section 4 were made after two tests of the top bench
were added (the APB outputs change only after a rising clk edge in test
mode, and the BIST status reads 0 with no run started): the seed 2 draw of
the top then caught 26 of 30, with 20 of 20 in control logic, and the
partition's draw, with its BIST fault run in the bench list, 28 of 30 and
19 of 20. Survivors 7 and 18 (seed 2) and 4 (partition) are in the collar,
which the top bench cannot judge at the ports; the RTL bench of the test
logic catches each, but it does not count for the sign-off's draws.

7. Element 5 of the March
=========================

The partition draw's survivor 97 leaves every read of March element 5
uncompared. The bench run bist_fail did not see it, because the SRAM
model's fault under +march_fault (bit 0 stored as 0) shows in elements 1
to 4 already. The model now adds one more faulty run after way 7's: the
first slot macro of way 0 keeps bit 0 of row 0 at 1 when element 4 writes
it with 0, the last write of that row in the run, so that only the r0 of
element 5 reads the fault. The run expects way 0 alone to fail. With that
bench the partition's sign-off draw (``signoff run signoff/uoc_way.toml
--only mutants``, four cores, 248 s) caught 28 of 30, with one proved
equivalent, and 20 of 20 in control logic. Mutant 97 is caught by the run
test=bist_fail,march_fault, and the survivors are 4 (collar) and 29
(section 4). The bench passed at both levels before the draw (lock,
design and bench of the partition, bench of the top), and bist_fail grew
from 1.35 s to 1.50 s in Verilator, 22.5 s for all twelve runs.

The new round is seen to fail on a bad input. make bist-bad-element5
applies tests/cases/march_element5_unread.sed (the mutant's change) to a
copy of the BIST controller and runs bist_fail in the simulator, which
ends in BENCH FAIL with the line below.

.. code-block:: text

   ERROR at 28363.100 ns (core edge 29794): BIST_STATUS 00ff with a fault in way 0 (row 0 lost the w0 of element 4, which only element 5 reads), expected 01ff

The fault sits in one bit of the slot data macro of way 0, so element 5's
compare of the other macros and ways is not tested on its own. The model
placed the round at its tenth March run, which assumed eight ways (it
follows WAYS since section 8), and it
counts a run at a write to row 0 after an idle cycle, as before. The
netlist simulations of the bench (gatesim) were not run with the new
model.

8. BIST_STATUS at five ways and SNAPSHOT across rst_n
====================================================

Two faults of the top's RTL were found after the freeze (runs/top_mend_2_0.rst,
section 1), and neither bench saw them: the top bench ran at WAYS = 8 alone,
where BIST_STATUS was right, and its sweep of rst_n over the SNAPSHOT
handshake accepted either the taken copy or zero. The bench gained the
checks below, and each was run on the RTL before and after the mend
(commit b52b4ef).

- Run bist_fail scans BIST_STATUS with 32 bits before any BIST run, with
  0xa5c3 in the first 16, and requires 0xa5c30000. Each round requires the
  failing way at its own fail bit 8 + w and 0 in the bits of ways that are
  not built.
- make bench-ways5 runs bist_fail, registers, reset_core, reset_tap and
  capture, every run that reads BIST_STATUS, with the testbench and model
  at WAYS = 5 (define UOC_WAYS; the RTL takes the value through the DUT's
  parameter). The SRAM model's last March fault follows WAYS. workload,
  stream and placement expect the capacity of eight ways and are not run
  at five.
- Run reset_core puts rst_n at every core edge from the setup of a SNAPSHOT
  write to two edges past its end, with hits, misses, fills and merges all
  counted before each write. Edge P ends the write's first access cycle. A
  reset that acts after P+4 must keep the taken copy, one that acts by P
  must give the copy taken after the reset, and one between may give
  either. The bench predicts P from the clock periods and fails a step
  whose P differs, and a sweep that misses an edge.

The lines below are from the RTL before the mend.

.. code-block:: text

   ERROR ... BIST_STATUS scan of 32 bits before any run reads 02970c00, expected a5c30000
   ERROR ... BIST_STATUS 003f with a fault in way 0, expected 011f
   ERROR ... counter copies after a SNAPSHOT across rst_n read hits 0 misses 0 fills 0
             merges 0, expected hits 7 misses 3 fills 6 merges 1, the copy taken by core
             edge 14648, before rst_n took effect at edge 14649

Before the mend the run bist_fail at five ways ended with 9 errors and the
run reset_core with 25. The old sweep passed on the old RTL. make
bench-ways5-bad (tests/cases/bist_status_two_per_way.sed) and make
snapshot-reset-bad (tests/cases/snapshot_cleared_in_reset.sed) keep both
failures in make tests-bad, the second with the copy_held assertion firing.
The results after the mend are listed below.

==========================================  ====================================  ======
Check                                       Result                                Time
==========================================  ====================================  ======
bench-ways5                                 5 runs, BENCH PASS each               11 s
bench-ways5-bad, snapshot-reset-bad         fail as required                      5 s
bench (sign-off, Verilator, 8 ways)         17 of 17                              (1)
coverage (sign-off)                         99.81% lines, 99.80% branches         (1)
gatesim (sign-off, both netlists)           24 of 24                              (1)
mutants, top, sign-off draw                 30 of 30 (1 equivalent), 20 of 20     (1)
mutants, top, seed 2                        26 of 30, 20 of 20                    1,063 s
==========================================  ====================================  ======

The rows marked (1) ran in the whole run of the top (runs/top_mend_2_0.rst),
whose checks run side by side in 42 minutes.
The seed 2 draw left the survivors 7, 18, 28 and 30 of section 4, so the
mends changed no mutant of that draw. Its proofs (section 5) read
rtl/uoc_compaction.sv and rtl/uoc_insert_buffer.sv, which did not change,
and were not run again.

Weaknesses of the new checks:

- A reset that acts between P+1 and P+4 is accepted with either copy,
  since the interface specification gives the take only as "by the fourth
  edge". The RTL keeps the copy taken before the reset there too.
- No lookups run during the sweep's writes, so the rule that a snapshot at
  edge T covers the responses up to T-4 is not checked across a reset.
- The sign-off's bench and draws run at WAYS = 8 alone, so the checks at
  five ways count in make tests only. The model's victim rule for fewer
  than eight ways follows the RTL, since the specification gives the
  pseudo-LRU tree for eight ways alone.
- make snapshot-reset-bad finds the assertion by the file and line in the
  simulator's message, and does not judge the simulator's exit status,
  which a failed assertion sets.
- The netlist BIST bench reads 16 bits at WAYS = 8, as before, so its
  change cannot be seen to fail on the old netlist.

9. Not run
==========

The RTL-only benches ran in the simulator and, for the synchronizer bench,
in Verilator. The release bars of the mutant check were not applied, and
no draw was made with the RTL-only benches counted.
