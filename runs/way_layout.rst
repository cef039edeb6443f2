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
