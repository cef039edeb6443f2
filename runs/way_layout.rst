.. ==========================================================================
.. way_layout.rst : partition from placement to routed sign-off timing
.. ==========================================================================

==========================
Partition layout closure
==========================

The way partition was taken from its first placement to routed GDS in
four runs on the same floorplan (73.98 x 110.16 um after the per-lane hit
registers, two 64x256 SRAMs stacked against the north and west edges,
four 64x28 SRAMs in the north-east corner). Figures are at SS unless a
corner is named, from the flow's reports and from ``signoff run
signoff/uoc_way.toml``.

1. First placement
==================

The first placement used a trial netlist and met the placed target with
+2.0 ps. The three worst paths were the feed-through of wr_uop (+2.0 ps),
a lane register to sel_data_out (+5.9 ps) and the hit register through
its select tree to 577 mux bits (+8.1 ps). The last one was closed in the
RTL with one hit and one miss register per lane, since synthesis alone had
shown -53 ps on it.

2. False feed-through misses after the tree
===========================================

After the clock tree, 363 request and fill-bus feed-throughs read -221 ps
at SS and -63 ps at FF, while their delay was about 65 ps of a 140 ps
budget. The input delays count from a reference register's clock arrival
once the tree is built, and ``-ignore_clock_latency`` does not remove
that part. Repair made all 727 port buffers of those buses SLVT trying to
close it.

The bound now adds the latest clock arrival behind each chain input, and
the flow reads the constraints again after parasitics are estimated or
extracted, as sign-off does. Repair takes LVT before SLVT.

3. IR drop at the small SRAMs
=============================

The first sign-off run read 2.08% of static drop at g_bank[0].u_meta,
against the partition's 0.4%. Three 0.12 um M5 straps crossed each 64x28
SRAM and the current ran up to 5 um along M5 to one M6 pin. Macro grids
with M5 straps every 1.08 um over each SRAM type and M6 pin straps every
2.7 um brought it to 0.38%.

4. Figures before and after
===========================

The table compares the first routed layout with the last one.

=====================  ===============  ==================
Figure                 First routed     Closed
=====================  ===============  ==================
Setup, SS              -221 ps          +3.0 ps
Setup, FF              -63 ps           +67.8 ps
Hold, SS / FF          +5.5 / -1.1 ps   +37.9 / +11.7 ps
SLVT share             28.8%            9.3%
IR drop, VSS           2.08%            0.38%
Router violations      0                0
Hold buffers           1,583            1,242
=====================  ===============  ==================

The figures hold in all four modes. Sign-off still fails on coverage,
mutants, gatesim and record, which the layout does not decide. DRC, LVS,
grid, routing, clocks, electrical and IR pass. The whole partition flow
takes about 1.5 minutes at 6 threads.

5. Chain pins on one layer, and the sign-off run
================================================

The top's detailed router stopped on about 10,400 partition pins that were
not on its tracks: every M4 and M6 chain pin of the four mirrored (MX)
copies of the south row. With the kit's offsets no origin of a mirrored
copy puts M4 and M6 pins on the top's tracks at once (doc/plan.rst, section
14.1), so the chain pins now use M6 alone: 940 bits an edge over 1,121 free
M6 slots, against 1,368 slots on both layers before.

The partition was then laid again three times:

==========================  ==========  ==========  ===========================
Run                         Setup, SS   Hold, FF    What changed
==========================  ==========  ==========  ===========================
M6 pins                     -0.6 ps     +9.6 ps     sign-off: sel_data_in[221]
                            (sign-off)              to sel_data_out[221]
sel driver BUFx4 LVT        -7.8 ps     +10.5 ps    routed report, SS alone:
                            (report)                lane_data to sel_data_out
single-corner round         +4.4 ps     +9.6 ps     whole sign-off run: PASS
                            (sign-off)
==========================  ==========  ==========  ===========================

The first miss was the select feed-through of a bit whose pin lies in front
of a 64x256 SRAM: its input buffer stands just past the SRAM on the pin's
line, so the 37 um input wire is driven by the port's driver, and RVT BUFx2
took 73 ps of the 150 ps bound there. At the top every sel_*_in is driven by
the west neighbour's sel_*_out buffer (LVT BUFx4 or larger) or by a tie
cell, so the constraints and the sign-off configuration now give those
inputs LVT BUFx4; every other input keeps RVT BUFx2.

The second miss came from the session with both corners loaded: there the
routing stage's repair met the E4 to sel_*_out paths by 5.9 ps, while the
routed report and sign-off, with SS alone, read -7.8 ps. The output
budgets count from the mean clock arrival at the registers, which comes out
differently with both corners loaded. A new stage (flow/uoc_way/eco.tcl)
repairs setup once more on the routed database with SS alone, and checks
the routes again; it took the worst slack from -7.8 to +5.5 ps with no
router marker, and hold stayed at +10.5 ps at FF.

The whole sign-off run of the last layout (signoff run with --record,
figures in runs/signoff.csv) ends in SIGNOFF PASS: setup +4.4 ps and hold
+9.6 ps over the four modes at SS and FF, IR drop 0.38% of the 0.4%, with
DRC, LVS, routing, clocks, electrical, gatesim, bench, coverage and mutants
passing. Its netlist has 12,337 cells without fillers and taps; 3.0% are
SLVT.
