.. ==========================================================================
.. trial_synthesis.rst : first synthesis of both levels and choice of WAYS
.. ==========================================================================

=================
Trial synthesis
=================

Both levels were synthesized from the RTL of the work tree at the slow
corner (SS, 0.63 V, 100 C), with the functional constraints, RVT, LVT and
SLVT cells and 8 threads. The top was synthesized with uoc_way as a black
box, for WAYS of 5, 6, 7 and 8. Slack is the synthesis estimate of the
layout (wires, port buffers, no clock tree between ports and registers),
and hold was not judged.

1. Figures per level
====================

The figures of each level are listed below. Cells count every instance,
logic cells leave out buffers, tie cells, macros and partitions.

===========  =====  ======  ======  =========  ======  ====  ==========  ========
Level        WAYS   Cells   Logic   Registers  Macros  SLVT  Area (um2)  WNS (ps)
===========  =====  ======  ======  =========  ======  ====  ==========  ========
uoc_way             8,251   7,873   1,892      6       8.7%  4,567       -53
miyako_uoc   8      35,292  35,274  8,639      8 way   2.9%  4,971       -9
miyako_uoc   7      33,600  33,583  8,175      7 way   2.3%  4,716       4
miyako_uoc   6      31,354  31,338  7,707      6 way   2.3%  4,430       -1
miyako_uoc   5      29,214  29,199  7,239      5 way   2.3%  4,151       -3
===========  =====  ======  ======  =========  ======  ====  ==========  ========

The area of uoc_way holds its six SRAMs (3,336 um2). The SLVT share is of
standard cells, against the specification's 32%.

2. Choice of WAYS
=================

The totals as placed are listed below, each partition counted with its
8,245 standard cells.

=====  ===============  ==================  ============  ======
WAYS   Top std. cells   Partitions          Total cells   Macros
=====  ===============  ==================  ============  ======
5      29,209           5 x 8,245           70,434        30
6      31,348           6 x 8,245           80,818        36
7      33,593           7 x 8,245           91,308        42
8      35,284           8 x 8,245           101,244       48
=====  ===============  ==================  ============  ======

WAYS stays at 8. Every choice is far below 260,000 cells, and eight ways
come nearest both to it and to the 48 macros. The partition has under a
third of its estimated 28,000 cells, while the top is near its 35,000.
Each level stays well under the cell limits (56,000 and 70,000) and under
the 110,000 cells that sign-off fits on this machine.

3. Worst paths
==============

The partition misses by 53 ps on E4 to E5, from the way output register's
hit bit to sel_*_out. One register drives the select of all 577 mux bits
through four SLVT inverter stages before the 2:1 stage:

=====================================  ===========  ======
Cell                                   Fanout       Time
=====================================  ===========  ======
u_read.hit (DFFHQNx1, clock to QN)     1            116 ps
INVx3, INVx13, INVx13 (SLVT)           1, 6, 5      186 ps
INVx6 (SLVT)                           32           212 ps
NOR2x1, AO21x2 (SLVT)                  1            251 ps
needed, for 670 ps of output delay                  198 ps
=====================================  ===========  ======

This needs an RTL change. A trial with eight copies of the hit register,
each selecting 72 bits, cut the miss from 46 to 13 ps under the earlier
660 ps output delay. Copies written in the RTL keep the register-by-register
comparison with the netlist, which copies made by synthesis would not.

The write pipe meets with 4 ps from u_write.beat_slot to the data SRAMs'
wd_in. The slot of the beat fans out to 164 and then 71 loads, with slews
near 290 ps left to layout, before the merge with the read data. A slot
decode registered with beat_slot would take that fan-out out of the cycle.

The top's worst path, 9 ps short at eight ways, runs from a partition's
scan_out pin to its scan_out port. Synthesis guesses the black box's output
at 0.4 of the period, while the partition's chain really ends on a latch
that opens at the falling edge, so this path is an artifact of the black
box. The worst real paths meet with 4 ps, from the insertion buffer queue
to the set state's read address, and with 14 ps from lookup_addr into the
request register's tag valid bit.

4. Early sign-off
=================

The first early runs on the synthesized netlists failed on the constraints.
The partition had no port budgets in its configuration, and the false path
to its scan outputs matched no path while they were tied low. The top's
partition scan pins had no delay outside shift, and the budgets that the
specification leaves open (shift for lookup, fill and micro-ops, shift and
capture for APB) had no entry. The partition's budgets were added, the scan
outputs were given an output delay against the falling edge in every mode in
place of the false path, and the open budgets were stated in the top's
configuration. The results are listed below.

===========  ===========  ============  =============  =============
Level        Check        First run     After          Placed DEF
===========  ===========  ============  =============  =============
uoc_way      sdc          22 of 38      38 of 38       38 of 38
uoc_way      exceptions   2 of 3        3 of 3         3 of 3
uoc_way      constrained  33 of 33      33 of 33       33 of 33
miyako_uoc   sdc          36 of 40      40 of 40       40 of 40
miyako_uoc   constrained  27 of 33      33 of 33       33 of 33
miyako_uoc   exceptions   3 of 3        3 of 3         3 of 3
===========  ===========  ============  =============  =============

Both levels end SIGNOFF PARTIAL, on the synthesized netlists and on the
placed and stitched layouts. The crossings check passed on both placed
layouts, with every crossing of the top listed.

5. Not checked
==============

The design descriptions of both levels were not yet written, so the early
runs used a stand-in description with the same top, RTL and clocks. Hold,
slack and the partition's timing view at the top were not judged by these
runs, and the partition view that the top read came from an earlier
layout. The RTL changed during the runs, so the cell counts hold for the
RTL of the work tree at that time.
