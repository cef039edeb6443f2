.. ==========================================================================
.. top_trial_2_0.rst : revision 2.0 top trial layout through routing
.. ==========================================================================

====================================
Top level, revision 2.0 trial layout
====================================

The top level of revision 2.0 was laid out at full size, from the
synthesized netlist to the merged GDS, on the routed partition of the
revision (outline 76.680 x 113.940 um). The partition's views, GDS and
netlist were copied into the top's build folder before the run, so that
every step of the top read one partition. The run is top_trial_2_0 in
runs/runs.csv. Its figures come from the commands in section 7, and the
run of the sign-off command covered slack and electrical checks alone.

1. Outline
==========

The floorplan script derives the die from the partition's LEF, as before.
The derivation for the revision 2.0 partition is given below.

==========================  ==================================================
Item                        Value
==========================  ==================================================
partition                   76.680 x 113.940 um, north row R0, south row MX
columns                     x = 25.920, 114.480, 203.040, 291.600 um (0.432 um
                            grid of the control pin tracks)
vertical channels           11.880 um
middle channel              12.000 um
west and east columns       25.920 um and 17.500 um
south strip                 21.616 um under the south row
die                         385.780 x 262.710 um (1.47:1), 101,348 um2
core                        384.912 x 261.630 um
==========================  ==================================================

The die grows by 5,575 um2 over release 1.1 (375.358 x 255.150 um,
95,773 um2). The bump grid keeps 8 x 5 bumps, 20 a rail, so
signoff/miyako_uoc.bumps.toml was written again from the grid stage.

The pin order was written again from the floorplan (make pin-order-top).
The micro-op pins follow the new heights of the partitions' select pins,
and clk and rst_n now follow the centre vertical channel (196.140 and
198.060 um). Kept at their release 1.0 places, clk (190.908 um) would
stand west of the channel, which now spans 191.160 to 203.040 um. The
other south edge pins keep their places, and no top port changed. The
partition's new test_mode pin is on its control edge, and the layout check
holds it there with the other control pins.

2. Cells, chains and spares
===========================

The cell counts of the routed top are listed below, without fill and taps.

=====================================  ===========
Item                                   Count
=====================================  ===========
cells after synthesis                  38,946
cells placed (spares included)         48,629
cells routed                           58,252
cell area routed                       7,801.1 um2
utilization outside the partitions     26.2%
SLVT share                             0.4%
scan flops in the top's chains         8,616
chain lengths                          1,076 to 1,078 (0.19%)
lockup latches                         9 (8 chain ends, 1 branch change)
flops left out of the chains           47
spare groups                           24 (264 cells)
=====================================  ===========

The nine synchronizers that run on clk in test mode are scanned, and each
first stage stands straight ahead of its second stage in its chain. The
reset synchronizers, the synchronizers on tck and the TAP are the 47
flops left out. The 24 spare groups are placed after global placement,
at the cell-area centre of the 24 densest 20 um bins outside the
partitions and the repeater region: 17 in the west column and 7 in the
strip west of 150 um.

3. Timing per mode
==================

Setup is given at SS and hold at FF, in ps, except where marked. Placed
figures have ideal clocks. Global route figures are from a session of one
corner on the global route database after its repair. Routed figures are
from the sign-off command's slack check on the final layout, with the
partition by its views.

==========  ================  =====================  =====================  ===============
Mode        Placed WNS, TNS   Global route WNS, TNS  Global route hold      Routed WNS, hold
                                                     (SS)
==========  ================  =====================  =====================  ===============
func        +17.1, 0          -38.4, -309.3          +33.1                  +18.8, +14.9
shift       +1486.1, 0        met, 0                 -16.2 (scan_out[4])    +1445.4, +14.9
capture     +17.1, 0          -41.9, -348.0          -17.7 (scan_out[4])    +18.8, +14.9
bist        +17.1, 0          -31.1, -251.6          +32.9                  +18.8, +14.9
==========  ================  =====================  =====================  ===============

The global route misses are all on the fill bus to the east-most south
partition (u_compaction.wr_uop to g_way[7].u_way/wr_uop_in, through three
partitions' feed-throughs), within 5% of the period. Repair on the routed
wires closes them, and the routed rounds close the scan_out[4] hold.
The new test paths at the top have room: the bist_start registers reach
the partitions' pins with +37.3 ps in capture at placement, and every
scanned synchronizer's first stage has more than 650 ps.

4. Flat timing
==============

Flat timing across both levels (make flat, on the copied partition's
netlist and its own parasitics) reads the following.

==========  ==========  ==========  ================================
Mode        Setup SS    Hold FF     Insertion at SS (cap 650 ps)
==========  ==========  ==========  ================================
func        +9.3        +9.4        411.5 ps, 29,070 clock pins
shift       +1438.8     +12.2       411.5 ps, 29,215 clock pins
capture     +9.3        +9.2        411.5 ps, 29,215 clock pins
bist        +9.3        +9.4        411.5 ps, 29,070 clock pins
==========  ==========  ==========  ================================

The first flat run left 5,128 clock pins unreached in every mode, which
its sink check failed. They are the 641 collar and test flops of each
partition. The timer passes no edge through a clock gate whose enable or
test enable is held at a constant, and those gates take test_mode, so
their flops were untimed in every mode, and every gated flop in shift.
The flat run now holds test_mode and scan_en at their loads but the clock
gates' enables, which stay free, and every clock pin is then reached and
timed.

5. Runs and fixes
=================

Before the partition was ready, the flow scripts were tried up to global
route on the release 1.0 partition views with a test_mode pin added by
hand. No figure in this record comes from that trial. Four layouts were
then made. The first, on a partition of 76.788 x 114.480 um,
was dropped when the partition was laid out again; the sign-off command
then read its fill bus 53.8 ps short through the new partition's views.
The others are on the partition above.

=====  =============================================  ===========  =========
Run    Change                                         Sign-off     Sign-off
                                                      setup SS     hold FF
=====  =============================================  ===========  =========
2      new outline, pin order, scan and spares        -9.3         +15.5
3      row select's reset copy in the east fence      -3.9         +14.9
4      shift rounds ahead of the capture rounds       +18.8        +14.9
=====  =============================================  ===========  =========

In run 2 one endpoint missed in func and bist:

::

    fail setup/func/SS: -0.009251 ns, u_core_reset_sync.reset_q[8]$_DFF_P_/QN
      to u_core.u_row_select.stage_valid[1]$_SDFF_PP0_/D

The core reset has one register a unit behind a test-mode bypass gate.
The row select's copy stood with the synchronizer in the west column and
reached the east column through 22 repeaters (880 ps of path, two logic
cells). The floorplan now adds that copy and its gate to the row select
fence, so the long net runs from the synchronizer's second stage to the
copy alone. Placed WNS went from -43.9 ps to +17.1 ps.

In run 3 one select chain endpoint missed in func, capture and bist:

::

    fail setup/capture/SS: -0.003917 ns, g_way[0].u_way/sel_data_out[355]
      to u_core.u_row_select.uop_data[355]$_DFF_P_/D

The capture round at SS had left it at +50.1 ps. The shift round at FF,
which ran last, inserted 154 hold buffers and resized 33 cells at a 10 ps
margin, and shift times nothing at speed. The rounds now run in shift at
FF and SS first and in capture at FF and SS last, so the at-speed round
with its 15 ps of setup margin closes the sequence.

6. Routing
==========

Global route left 6 tracks of overflow against the 8 allowed (M2 2, M3 2,
M5 1, M7 1: east column 2, west column 1, over partitions 3). The router
left no violation after routing, after each round and after fill, and
check_antennas found none. The layout check (make check-layout-top) passes
all 20 items, including the synchronizer order in the chains and the
spare groups, which are new. It fails as it should on the release 1.0
layout (no scanned synchronizer, no spares) and on a copy of a trial
placement with one synchronizer's stages one flop apart. The flow gate (make -k
gate-top) passes every item in all four modes.

7. Commands
===========

The runs used the following commands, with the partition's files given
from the copy (UOC_WAY_VIEWS and UOC_WAY_GDS) and make told not to
rebuild the partition or the synthesized netlist (-o).

::

    make pin-order-top final-top report-modes-top report-groute-top
    make check-layout-top check-bumps
    make -k gate-top
    make -k -j 4 flat FLAT_WAY_SPEF=build/miyako_uoc/way/flat.spef
    signoff run signoff/miyako_uoc.toml --only slack,electrical --out build/rev2_top_slack
    signoff run signoff/miyako_uoc.toml --only crossings,structure --out build/miyako_uoc/signoff_crossings
    make image-top

8. Not checked in the first trial
=================================

Besides slack and electrical, the sign-off command ran its structure and
crossings checks on the final layout (signoff run --only
crossings,structure). Both pass, with the scanned synchronizers, the
MERGE_OFF synchronizer's entry and the spare cells; shift mode was not
searched for crossings. The whole sign-off run was not made, so LVS, DRC,
IR drop, the clock checks, the frozen and level checks, equivalence and
the function checks are open for this layout. The flow sessions that load SS and FF together
read the select chain and fill bus about 25 ps better at SS than a session
of one corner (run 3: +21.4 ps against -5.2 ps on the same endpoint), so
only sessions of one corner were used to judge these paths. The partition
was still changing while the top ran, and the top must be laid out again
on the partition that is signed off. The netlist was synthesized before
the partition's last RTL change.

9. Run at the frozen RTL
========================

The top was then laid out again on the partition of the frozen RTL
(commit b189c36; runs/way_trial_2_0.rst, section 7), from a top netlist
synthesized from the same RTL. It is top_freeze_2_0 in runs/runs.csv. The
partition's two extra rows give the die 385.834 x 263.790 um (101,779 um2,
1.46:1), with vertical channels of 11.826 um. Two changes followed its
first whole sign-off run:

- The capture constraints leave presetn free (MIYAKO-UOC design
  specification, sections 7.4 and 13.5). A flat run with rst_n, presetn
  and the APB inputs free read -436.2 ps from rst_n to the set state and
  -104.8 ps from apb_penable to apb_pready, so both pattern sets now hold
  rst_n high and apb_psel and apb_paddr low, and only presetn is free. The
  routed rounds were then redone with those constraints.
- The whole run failed DRC rule M7.W.5 with 8 markers at y = 263.22 to
  263.26 um: the top grid's M7 straps end 72 nm outside each north
  partition and the core ends 98 nm above it, which left 35 nm stubs with
  their vias to M8. The power grid stage now removes those stubs (56
  shapes), and the next whole run had no M7.W.5 marker.

The figures of the final layout are listed below, in ps.

==============================  ==========================================
Figure                          Frozen RTL
==============================  ==========================================
placed WNS (SS, every mode)     0.0, hold +29.4
global route WNS (SS)           func -9.3, capture -16.1, bist -9.7;
                                shift hold -17.1 (scan_out), closed by the
                                routed rounds
sign-off setup, every mode      +21.9 (SS)
sign-off hold, every mode       +15.1 (FF)
flat setup and hold             +9.5 (SS) and +4.0 (FF), every mode
insertion delay (flat, SS)      414.1 ps at most
IR drop (sign-off, estimate)    VSS 1.33%, VDD 1.05% (at most 2.0%)
router violations               0
cells placed, cell area         58,677, 7,808.9 um2
==============================  ==========================================

The whole run of the sign-off command (``signoff run
signoff/miyako_uoc.toml --record``) ended in SIGNOFF OPEN, with the lines
below. DRC is open only on M4.W.3, whose 239 markers ``make
drc-markers-top`` finds all to be the partitions' M4 supply via shapes
inside the SRAMs' supply pins, as the 'tool:' row of signoff/pending says.
The level check is open because the partition's run is open on its
outline goal, and the top's outline goal is open in the same way.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 239 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   OPEN  levels       0 of 1 items passed
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.0178e+05 (at most 95773) [open: revision 2.0 outline ...]
   SIGNOFF OPEN miyako_uoc (not signed off): 26 passed; open: drc, levels, goals

That run wrote the top's figures into runs/signoff.csv.
