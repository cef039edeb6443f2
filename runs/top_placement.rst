.. ==========================================================================
.. top_placement.rst : top level placement and its long paths
.. ==========================================================================

=====================
Top-level placement
=====================

The top was placed with the eight partitions in two rows of four, the
south row mirrored, 12 um channels, a 26 um west column and a 16 um east
column. Figures are placed WNS at SS in the functional mode, with the
partitions' timing views and estimated wires.

1. Runs
=======

The runs that decided something are listed below.

====  ======================================  ==========  =====================================
Run   Change                                  WNS (ps)    Worst path
====  ======================================  ==========  =====================================
1     first placement, stand-in partition     -400.6      output register to the counters
2     counters, fill port and F1 fixed in     -20.8       insertion buffer queue to read_set
      RTL, real views, cells moved off the
      partitions before legalization
3     partition views after its closure       -64.6       reset hold flop to lookup_ready
4     via stacks under M7 straps limited,     -40.9       reset hold flop to lookup_ready,
      routability-driven placement                        lookup_addr to req_tag
====  ======================================  ==========  =====================================

2. Causes and fixes
===================

In run 1 the event counters in the west column counted from the micro-op
output register in the east column, 400 um away, through 23 stages. The
counters now take their events through two registers of their own. The
fill inputs reached the insertion buffer entries after a 380 ps input
delay and now pass an input register first. F1 read the set state through
a 64:1 select driven by the queue; it now reads through registered copies
of the next head set.

In run 2 the legalizer had moved cells that the placer left over the
partitions by up to 300 um (WNS -1,072 ps before the fix). They are now
moved west at their own height before legalization. The remaining path
waited for the same-cycle pop of the insertion buffer; the head set is
now worked out for every outcome and chosen last.

Runs 3 and 4 used the partition's closed views, whose port buffers and
clock arrivals differ from the first ones. Global-route overflow fell
from 50 to 4 tracks once the M2 to M7 via stacks under each M7 strap were
limited to two columns on the routing tracks.

3. Not checked here
===================

Hold was not judged at placement. The scan test modes were first timed
on run 2's database (capture -530.7 ps from the APB domain and the
bypassed reset, fixed in the constraints) and not again at placement.
