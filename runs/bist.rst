.. ==========================================================================
.. bist.rst : memory BIST of all 48 macros on the routed top netlist
.. ==========================================================================

===========================
Memory BIST on the netlist
===========================

Each of the eight partitions holds one BIST controller (uoc_way_bist),
which runs March C- on its six macros in parallel with solid backgrounds.
The run is started and read back through the TAP of miyako_uoc. It was
simulated on the final netlists of both levels in the build tree,
build/uoc_way/final.v from run way_route_m6 (MD5
23f2b9fa5b60cae1612a35526cfbcc8a) and build/miyako_uoc/final.v from run
top_close_3 (MD5 93121a3baf3346b83fd87e1a5ce7dc3c), built from the work
tree at the commit of the closure run. The simulator used the kit's cell
models and the behavioral models of the two SRAM types, in zero delay.

1. Algorithm
============

The controller's sequence is listed below. The address counts up and is
inverted for the two down elements, and every operation takes one cycle.

=======  =========  ==========  ============
Element  Order      Operations  Cycles
=======  =========  ==========  ============
0        up         w0          64
1        up         r0, w1      128
2        up         r1, w0      128
3        down       r0, w1      128
4        down       r1, w0      128
5        up         r0          64
=======  =========  ==========  ============

March C- thus has six elements and ten operations an address, 320 writes
and 320 reads on each macro, in 640 cycles (609 ns at 952 ps). The six
macros of a way run in the same cycles, and the eight ways in parallel. A read is checked at the edge after it,
and any difference sets the way's bist_fail.

2. Run
======

The bench resets all three domains, reads IDCODE, checks that BIST_STATUS
is zero, sets BIST_CTRL.RUN, polls BIST_STATUS until every done bit is set,
checks that the status holds, clears RUN and waits for lookup_ready after
the walk. A monitor bound into every macro model counts the operations
while the partition's bist_start pin is high, records the sequence seen at
row 0, and checks every read against the data last written to that row.

On the final netlists the bench printed the lines below.

.. code-block:: text

   idcode 0x00000001
   3740 ns: RUN set
   5300 ns: BIST_STATUS 0x00ff after 1 reads (done 0xff, fail 0x00)
   7420 ns: RUN cleared
   PASS BIST on 8 ways, status 0x00ff during the run

The status word read through the TAP was 0x00FF (done 0xFF, fail 0x00)
while RUN was set and 0x0000 after it was cleared.

3. Results per macro
====================

The six macros of every way gave the same figures, which are listed below
once for each macro. All 48 macros passed.

=================  =====  ======  =====  ======  ====================  ========
Macro              Width  Writes  Reads  Cycles  Row 0 operations      Mismatch
=================  =====  ======  =====  ======  ====================  ========
g_bank[0].u_data   256    320     320    640     w0r0w1r1w0r0w1r1w0r0  0
g_bank[0].u_meta   28     320     320    640     w0r0w1r1w0r0w1r1w0r0  0
g_bank[0].u_tag    28     320     320    640     w0r0w1r1w0r0w1r1w0r0  0
g_bank[1].u_data   256    320     320    640     w0r0w1r1w0r0w1r1w0r0  0
g_bank[1].u_meta   28     320     320    640     w0r0w1r1w0r0w1r1w0r0  0
g_bank[1].u_tag    28     320     320    640     w0r0w1r1w0r0w1r1w0r0  0
=================  =====  ======  =====  ======  ====================  ========

The report ends with:

.. code-block:: text

   BIST_STATUS 0x00ff: done 0xff, fail 0x00
   PASS March C- (6 elements) on 48 macros, 640 cycles each

4. Stuck bits
=============

``make bist-bad`` runs the bench three times, each with one stuck bit in
one macro of one way, and the other 47 macros fault-free. Each case edits
one SRAM model with a sed script of tests/cases/, and
sram_stuck_macro.sed confines the fault to the macro that the plusarg
+stuck_macro names. The BIST must then fail in that way alone, and the
monitor must find the fault in that macro alone. The cases are listed
below.

=====  =================  ===  ====================================  ==========
Case   Macro              Way  Fault                                 Edit
=====  =================  ===  ====================================  ==========
data   g_bank[1].u_data   5    bit 100 of row 37 read as 0           read port
meta   g_bank[0].u_meta   2    bit 27 of row 12 stored as 1          bit cell
tag    g_bank[1].u_tag    6    bit 3 of row 50 read as 0             read port
=====  =================  ===  ====================================  ==========

The 64x28 model needed no change for this, because the edits anchor on
lines that it already holds, so the fault-free run is unchanged. On the
final netlists the three runs gave:

.. code-block:: text

   5300 ns: BIST_STATUS 0x20ff after 1 reads (done 0xff, fail 0x20)
   FAIL way 5 g_bank[1].u_data: 2 reads differ, first at row 37 bit 100
   PASS stuck bit found in way 5 g_bank[1].u_data alone, and the status flags way 5 alone

   5300 ns: BIST_STATUS 0x04ff after 1 reads (done 0xff, fail 0x04)
   FAIL way 2 g_bank[0].u_meta: 3 reads differ, first at row 12 bit 27
   PASS stuck bit found in way 2 g_bank[0].u_meta alone, and the status flags way 2 alone

   5300 ns: BIST_STATUS 0x40ff after 1 reads (done 0xff, fail 0x40)
   FAIL way 6 g_bank[1].u_tag: 2 reads differ, first at row 50 bit 3
   PASS stuck bit found in way 6 g_bank[1].u_tag alone, and the status flags way 6 alone

The reads that differed are those that expect the value the bit cannot
take: the two r1 reads (elements 2 and 4) for a bit read as 0, and the
three r0 reads (elements 1, 3 and 5) for a bit stored as 1.

5. Not covered
==============

The following is not covered by this run:

- The macros are behavioral models, so no timing of the macros or of the
  netlist is simulated.
- Each fault is a single stuck bit in one macro. No coupling, address
  decoder or transition fault, no fault in two macros at once and no fault
  in the BIST logic was simulated.
- The monitor checks the reads against the writes that it saw. It does not
  check the address order of each element, which follows from the RTL.

6. Commands
===========

The targets are listed below. TOP_NETLIST and WAY_NETLIST select other
netlists, and the report of each run is macros.txt in its folder under
build/tests.

=============  ===============================================  =========
Target         Run                                              Time
=============  ===============================================  =========
bist-netlist   BIST of all 48 macros through the TAP            7 s
bist-bad       the same three times, with one stuck bit each    8 s
               (section 4); bist-bad-data, bist-bad-meta and
               bist-bad-tag run one case each
=============  ===============================================  =========

The first run includes compiling the bench, with four simulator threads.
