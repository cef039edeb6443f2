.. ==========================================================================
.. top_closure.rst : record of the top level's closure runs
.. ==========================================================================

=========================
Top level, closure runs
=========================

These runs took miyako_uoc from the first routed layout (top_route_6 in
runs/runs.csv, SIGNOFF OPEN with IR drop and one DRC rule open) to the
closure layout. Each section gives one class of violation, its cause, the
fix and the figures before and after. Each figure names its run; the table
of runs is runs/runs.csv.

1. Supply grid and IR drop
==========================

Sign-off of top_route_6 read 2.46% of VSS drop at the centre of the
north-east partition and 2.004% of VDD drop at the west column's edge,
against 2.0%. The average VSS drop was already 6.63 mV (1.05%), so the drop
was spread over the whole grid, not a local fault.

The cause was found with trial analyses of the routed top_route_6 layout:
OpenROAD's grid analysis with sign-off's power of every instance (270 mW),
the kit's sheet resistances and the bumps as sources, the grid rebuilt for
each trial. The first trial, with the committed grid and bump model,
reproduced sign-off's figures exactly (2.46%, 6.63 mV average), so the
trials rank the changes; the figures that count are sign-off's. The trial
script was not kept in the repository.

=====  ==============================================  =========  =========  ========
Trial  Grid and bump model                             VSS worst  VDD worst  VSS mean
=====  ==============================================  =========  =========  ========
t0     top_route_6: 3 points per strap under a pad     2.46%                 6.63 mV
t1     t0 with the pad's whole footprint as source     2.13%                 5.40 mV
t2     t1, M7 straps every 5.44 um a net               1.84%                 4.74 mV
t3     t1, M7 straps 1.088 um wide                     1.96%                 5.00 mV
t4     t1, M8 and M9 2.0 um straps every 6.0 um        1.67%                 3.60 mV
t5     t4, M7 every 5.44 um over the partitions only   1.62%      1.69%      3.28 mV
t6     t4 and t2                                       1.39%      1.40%      3.16 mV
t7     t6, bumps from the west column's middle, 8 x 5  1.36%      1.21%      2.04 mV
t8     t5, bumps from the west column's middle, 8 x 5  1.33%      1.29%      2.24 mV
=====  ==============================================  =========  =========  ========

Four causes came out of the trials. The bump model used three points of
each strap under a pad, a 12 um square, where the pad is 16 um. The M8 and
M9 mesh had 25% of each layer for each net, where the deck allows a third
(2.0 um straps at its 1.0 um wide-metal spacing). The M7 straps over the
partitions, which carry each partition's 50.8 mA, stood 10.88 um apart.
And the bump grid, centred on the die, left the west column's logic 38 um
from the nearest bump column.

The committed grid is t8 (doc/plan.rst, section 12.2). The denser M7 straps
of t6 and t7 everywhere were tried in the flow first: their M2 to M7 stacks
took vertical tracks in both columns, and global route left 11 tracks of
overflow against 8 allowed (west column 7, east column 4), so the denser
straps stand over the partitions alone, where no stack is needed. Sign-off
of the closure layout (top_close_3) reads:

=======  ===========  ===========  =========================================
Rail     top_route_6  top_close_3  Worst point in top_close_3
=======  ===========  ===========  =========================================
VSS      2.46%        1.32%        g_way[2].u_way at (234.9, 198.6) um
VDD      2.004%       1.23%        g_way[1].u_way at (148.9, 199.0) um
=======  ===========  ===========  =========================================

Both runs are at 270 mW. The maps of the VSS drop before and after are
doc/images/miyako_uoc_ir_vss_before.png (trial t0, which equals sign-off
of top_route_6) and doc/images/miyako_uoc_ir_vss.png (sign-off of
top_close_3), drawn by scripts/ir_map.py. A partition is one load at the
top and is read at one point, drawn as a square at its centre.

The partition reads 0.38% of its 0.4% (way_route_m6), at its two 64x28
SRAMs. With the top at 1.32% the two levels add to 1.70% on VSS, against
the 2.4% of the workload, so the partition's grid was left as it is.

2. Setup margin of the fill pipe
================================

In top_route_6 the worst placed paths ran from the insertion buffer and the
core reset synchronizer in the west column to the set state in the south
strip, 110 to 150 um away, with about 810 to 890 ps of logic. The placed
slack moved between +22 and -136 ps from small input changes
(runs/top_routing.rst, section 4), and the flow kept the placer's timing
weights of the best trial.

Three changes remove the cause:

- RTL after freeze (release 1.2 specification, section 15.1): the set state applies a
  placement one edge later from a pending register and forwards it on
  read, so the 3,520-flop write decode starts from a flop inside the set
  state; the insertion buffer registers its key compares a cycle ahead;
  and the core reset has one register per unit instead of one net across
  the column. The ports' behaviour is cycle-exact; a review of the change
  against the specification found no fault (doc/design_review.rst, R1 to
  R3).
- Synthesis budgets (constraints/miyako_uoc_synth.sdc): the paths from the
  insertion buffer, the compaction engine and the reset synchronizer into
  the set state, and from the set state into the compaction engine, get
  700 ps in synthesis alone, which leaves about 250 ps for the wire. The
  worst of them now has 625 ps of logic (queue to the set state's read
  select).
- The placer runs with its own timing settings (the cap of 10 on the net
  weights is gone).

The worst placed slack at SS in functional mode, after the placement
stage's repair:

=============  ==========================================  ========  ===========
Run            Inputs                                      Worst     TNS
=============  ==========================================  ========  ===========
top_route_6    committed flow, net weights up to 10        -75.4 ps  -23,448 ps
top_close_1    the three changes, west pins as before      +32.2 ps  0
top_close_1b   the three changes, ordered west pins        -16.1 ps  -60 ps
top_close_2    top_close_1b after review finding R1        +30.4 ps  0
=============  ==========================================  ========  ===========

The top_route_6 figure is the placement stage's report rerun with the
committed scripts of that run. In top_close_1b and top_close_2 the worst
placed paths are the fill bus registers to the far partitions and the
lookup inputs, and no path into the set state is among the worst 40. The
run-to-run movement that is left (46 ps between top_close_1b and
top_close_2, whose netlists differ by one removed term) now lies on paths
with margin.

3. Flow gate in capture mode
============================

The flow gate counted trst_n as unconstrained in capture mode. The cause
was in the gate: check_setup writes "There is 1 input port missing
set_input_delay" when one port is listed and the gate matched only the
plural heading, so the port's recovery paths to the TAP, which its
set_max_delay bounds and which meet it with 15.5 ns to spare, were never
looked up. In the other modes a second port shared the list. The gate now
matches both forms; the pending row is gone.

4. APB domain in test
=====================

Capture mode holds presetn low, so the APB registers load their reset
values at speed. A trial of capture mode with presetn high and paddr free
showed why they are not captured at speed: the APB logic is placed for the
10 ns pclk, and its paths through the test clock mux read -248 ps at
952 ps (snap_request.req to taken_earlier), and paddr to prdata -910 ps.
The specification now settles it: the core_clk registers capture at speed,
and the APB registers capture in patterns of their own at the shift rate
with presetn high (constraints/miyako_uoc_capture.sdc). Those paths are the
ones func times at 10 ns on pclk, and the mux branch of the tree is timed
in shift. runs/scan_capture.rst shows such patterns on the final netlist.

5. Insertion delay in every mode
================================

The flat timing script measured the insertion delay of the clk port's
clock at every register and SRAM clock pin, but in shift mode the test
enable of the partitions' clock gates is held high, and the timer passes
no edge through such a gate: 14,616 clock pins read no arrival. The gate's
clock arc does not depend on its enables, so the script now sets scan_en
free for the measurement, and the flat gate fails when any clock pin of
the clock is left unreached (tests: make flat-bad). On top_route_6 shift at
SS then reads 24,013 of 24,013 pins, latest 401.7 ps, spread 49.7 ps.

6. DRC rule M4.W.3
==================

Sign-off 1.6d was run again on the DRC of top_route_6: the same 718
markers, all M4 of the partitions' supply vias inside the SRAMs' M4 supply
pins. A trial that named the SRAMs' LEF in the top's configuration changed
nothing (still 718), so the deck leaves the SRAMs inside the partitions'
GDS empty at the top whatever the configuration says. The 'tool:' row
stays, with make drc-markers-top standing in.

7. Hold in shift mode and flat setup
====================================

The first whole sign-off of the closure layout (top_close_2) failed hold
in shift at TT and FF (-2.1 and -6.3 ps, apb_pwdata[0] to the APB enable
register), and flat timing read -3.4 ps of setup at SS on the fill bus to
the far partition of the south row, through three partitions'
feed-throughs, where the timing with the partitions' views read +6.7 ps.
The capture rounds on the routed database never time the APB registers'
functional inputs, which capture mode holds by case analysis, and the
views hide about 10 ps of the feed-through chain. Two shift rounds (FF,
then SS) now follow the capture rounds, and the slow capture round keeps
15 ps of setup margin (flow/miyako_uoc.mk).

=========================  ===========  ===========
Figure                     top_close_2  top_close_3
=========================  ===========  ===========
sign-off hold, worst       -6.3 ps      +15.3 ps
flat setup, func SS        -3.4 ps      +3.8 ps
flat hold, shift FF        -5.6 ps      +15.6 ps
=========================  ===========  ===========

8. Sign-off of the closure layout
=================================

The whole sign-off run of top_close_3 passes every check but two: DRC rule
M4.W.3, which stays open under its 'tool:' row (section 6, 837 markers in
the windows drawn, all inside the SRAMs' supply pins by make
drc-markers-top), and the record check, which compared with the figures
of top_route_6 in runs/signoff.csv; those are now this run's figures. The
partition's whole run (the way_route_m6 layout, run again because the
top's RTL is among its inputs) ends in SIGNOFF PASS with the same figures
as before.

==========================  ==========================================
Figure                      top_close_3
==========================  ==========================================
setup, hold                 +16.6 ps, +15.3 ps (all modes and corners)
IR drop                     VSS 1.32%, VDD 1.23%, at 270.1 mW
cells after synthesis       38,881 (36,062 in top_route_6)
cell area                   7,682.5 um2
wire                        467,764 um
global route overflow       3 tracks, west column
flat setup, flat hold       +3.8 ps SS, +10.5 ps FF (all modes)
insertion delay             404.9 ps at SS, every mode, all 24,084 pins
==========================  ==========================================

The verdict line of the run::

    SIGNOFF FAIL miyako_uoc (not signed off): 28 passed; failed: record; open: drc

Not checked here: the DRC deck ran on 198 of the top's 988 windows, as
sign-off draws them. The release run (README, section 6) repeats both
whole runs from an empty build folder.
