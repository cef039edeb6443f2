.. ==========================================================================
.. top_routing.rst : record of the top level's runs to GDS
.. ==========================================================================

======================
Top level, routing runs
======================

These runs took miyako_uoc from the placed floorplan of
runs/top_placement.rst to a routed, filled and merged GDS, with the
partition of runs/way_layout.rst (section 5) as its eight copies. Each
figure names its run; the table of runs is runs/runs.csv.

1. Pins off the tracks of the mirrored row
==========================================

The first detailed route of the top stopped before routing: the router
found no access to about 10,400 partition pins. They were the M4 and M6
chain pins of the four MX copies of the south row. A copy placed R0 has its
pins on the top's tracks when its origin is a multiple of the pitches; a
mirrored copy's pin lands at origin + height - y, which needs its own
residue, and for M4 (12 nm offset, 48 nm pitch) and M6 (16 nm, 64 nm) the
two residues differ by 8 nm modulo 16 nm, so no origin serves both.

Fix: the partition's chain pins moved to M6 alone (runs/way_layout.rst,
section 5), and the floorplan script now places the north row on a multiple
of the M6 pitch and searches the south row's origin on the top's own M6
tracks, checking every horizontal pin of the master in both orientations
(flow/miyako_uoc/floorplan.tcl). The middle channel then comes to exactly
12.000 um, the south strip to 21.62 um. The partitions' origins are no
longer whole rows from the core's edge; the top's rows that a partition
overlaps are cut at its edge.

2. Global route
===============

=====  ============  ===========  =======================================
Run    East column   Overflow     Where
=====  ============  ===========  =======================================
gr_1   16.0 um       3 tracks     east column at the row select (2),
                                  south-west corner of the strip (1)
gr_2   17.5 um       2 tracks     strip (1), west column (1)
gr_3   17.5 um       5 tracks     strip (2), east column (2), west (1)
=====  ============  ===========  =======================================

At 16 um the east column's densest cut, next to the row select, needs
about 866 vertical wires (doc/plan.rst, section 14.3) and offers about 800
tracks after the share held back for the detailed router and the column's
two M7 straps. The column is now 17.5 um. The overflow that remains is one
track in each of a few gcells that a partition's corner or edge covers in
part; the router printed that each such edge still had free tracks. The
gate at global route therefore allows up to 8 tracks of overflow, and the
detailed router's check after routing, which allows no marker, decides.
All three detailed routes below closed with no marker.

3. Shorts at the south pins
===========================

The second run's detailed route left 17 markers, all at the die's south
edge: the M7 supply straps ran to the die boundary and shorted the south
edge's M7 pins (apb_prdata, scan_in and scan_out bits). The straps now end
at the core's edge, and the next route closed with no marker.

4. Placement from one run to the next
=====================================

The worst placed slack of the top (after the placement stage's repair, SS,
functional mode) moved far between runs whose inputs changed in small
ways:

==========================================  ===========  ===========
Change against the run before                Worst, ps    TNS, ps
==========================================  ===========  ===========
M6-only partition pins, 17.5 um column       +21.9        0
partition sel driver, straps to core edge    -122.1       -256,474
  the same, repair at high effort (trial)    -129.5       -158,363
  the same, repair margin 20 ps (trial)      -107.7       -240,682
  straps to the die edge again (trial)       -47.9        -1,231
  30% of endpoints weighted (trial)          -125.1       -277,610
  timing weights up to 10 (trial)            -57.6        -8,800
  both of the last two (trial)               -136.1       -191,953
timing weights up to 10 (committed)          -57.6        -8,800
port buffers, straps at the west edge        -74.4        (log)
APB flops at the chains' ends                -82.1        (log)
==========================================  ===========  ===========

The failing paths run from the insertion buffer (west column, north half)
and the core reset synchronizer to the set state, which the placer puts in
the strip's west end, 110 to 150 um away: the logic alone takes about 810
of the 952 ps, and synthesis left 6 ps of slack. Where the placer puts the
set state's input registers decides the run, and no setting changed that
cause. The flow keeps the timing weights of up to 10, the best of the
trials that changed only the placer's settings; the routed repairs then
brought the layout to +11.6 ps (next section). This is a weakness of the
floorplan and the RTL, not closed by the flow: a small change of the
partition's views or of the grid can lose the margin again.

5. Routed results
=================

Run top_route_3: global route 5 tracks of overflow, no
router marker after detailed routing, fill or the hold rounds. The routing
stage's repair (slow and fast corner loaded) read setup +11.6 ps at SS in
the functional mode.

Flat timing of both routed netlists with each copy's parasitics
(scripts/flat_timing.tcl, make flat), before the hold rounds:

=======  ==========  ===========  ==========  ===========
Mode     Setup, SS   Hold, SS     Setup, FF   Hold, FF
=======  ==========  ===========  ==========  ===========
func     +3.2 ps     +41.3 ps     +253.0 ps   +5.5 ps
shift    +991.6 ps   -64.7 ps     +1500.3 ps  -42.9 ps
capture  +3.2 ps     -76.2 ps     +252.7 ps   -52.1 ps
bist     +3.2 ps     +41.3 ps     +253.0 ps   +5.5 ps
=======  ==========  ===========  ==========  ===========

The clock insertion delay from the clk pin, late derate included, was at
most 401.3 ps at SS over 24,013 register and SRAM clock pins of both
levels, against the cap of 650 ps; the arrivals spread from 168.2 ps (top
registers near the root in the functional mode) to 401.3 ps (an SRAM of
partition 5).

The hold misses of the test modes were one path: scan_in[6] straight into
the scan input of u_apb_regs.u_flush_request.taken_earlier, which the APB
branch behind the test clock mux clocks about 54 ps after the core branch
that the port budget counts from. The flow now has two rounds on the routed
database (flow/miyako_uoc/eco_hold.tcl) with the capture constraints, one
at SS and one at FF, each with that corner alone.

6. Sign-off of the routed top, and what followed
================================================

The first whole sign-off run of the routed top (top_route_3 in runs/runs.csv)
failed on seven checks. Each was mended in the flow, the constraints, the
configuration or the checks of the RTL:

==============  ================================  ==========================================
Check           What it read                      Fix
==============  ================================  ==========================================
slack           hold -65.6 ps at SS in shift and  the hold rounds (section 5); then the APB
                capture, scan_in[6] to an APB     flops moved to the end of their chain
                flop's scan input                 (below)
ir              VSS 2.88% at (0.68, 237.6), over  one VDD and one VSS M7 strap at the die's
                the 2.0% limit                    west edge (flow/miyako_uoc/power.tcl)
electrical      337 ports met logic with no       port buffers in the placement stage's
                buffer                            repair (flow/miyako_uoc/repair.tcl); those
                                                  in an exclusive region join it
structure       30 unread inputs, apb_pwdata[31:2] listed under [[allow]]: CTRL and CMD
                                                  have fields in bits 0 and 1 only
crossings       an entry for lockup latches to    removed: the routed chains have no such
                scan_out matched no crossing      crossing
gatesim         a partition check fired 2 cycles  the checks wait for rst high four edges
                in from a random start            in a row (commit 59b68b3)
rtl             trst_n declared synchronous       declared asynchronous, as the TAP works
drc             718 M4.W.3 markers in the         a 'tool:' row in signoff/pending; see
                partitions                        below
==============  ================================  ==========================================

The port buffers moved repair buffers of the micro-op outputs and a few
over the partitions to the strip, up to 336 um away, when the legalizer
found them in no region; such buffers now join the fence or the repeater
region (flow/miyako_uoc/detail_place.tcl), and the worst slack after
legalization went from -782.8 to -68.9 ps in that run.

The second whole run (top_route_4) passed slack in the test modes, but the
hold rounds had padded scan_in[6] by 195 ps at SS, and the same pin's
functional-mode bound (one period from the core clock to the APB clock)
then missed by 51.3 ps at SS in func and bist. Rounds at FF first, with a
5 ps margin, padded it just as much: 42 ps that hold needs at FF come to
about 155 ps at SS. The cause was the chain order: the APB flops opened
their chain, straight behind the pin. They now close it, behind the lockup
latch of the branch change (flow/miyako_uoc/scan_stitch.tcl), and no hold
round was needed at FF.

The M4.W.3 markers are the M4 shapes of the partition's M4-M5 supply vias
onto the SRAMs' M4 supply pins. In the partition's own run the SRAMs' LEF
pins are drawn into the layout, the vias merge with them, and DRC passes;
at the top the SRAMs inside the partitions' GDS stay empty, so the via
shapes stand alone. ``make drc-markers-top`` (scripts/drc_markers.py)
checks that every such marker is a supply via shape wholly inside an SRAM
supply pin; it passed on all 718 markers of top_route_4, and fails on the
marker of tests/cases/drc_marker_outside.txt.

Flat timing of top_route_6 (the committed flow), both routed netlists with
each copy's parasitics (make flat):

=======  ==========  ===========  ==========  ===========
Mode     Setup, SS   Hold, SS     Setup, FF   Hold, FF
=======  ==========  ===========  ==========  ===========
func     +6.5 ps     +43.3 ps     +243.4 ps   +4.7 ps
shift    +956.7 ps   +12.9 ps     +1483.9 ps  +1.2 ps
capture  +6.5 ps     +40.0 ps     +243.4 ps   +4.8 ps
bist     +6.5 ps     +43.3 ps     +243.4 ps   +4.7 ps
=======  ==========  ===========  ==========  ===========

The insertion delay from the clk pin, late derate included, is at most
401.7 ps at SS over the 24,013 register and SRAM clock pins of both levels
(cap 650 ps). In shift mode OpenSTA passes no edge through a clock gate
whose test enable is held at 1, so 14,616 clock pins behind the partitions'
clock gates are not timed there by this script; sign-off times them.

7. Whole sign-off run of the committed flow
===========================================

The whole run of the sign-off command on the committed top (top_route_6,
with the partition's own whole run passing on the same GDS and RTL) ends
in SIGNOFF OPEN: 27 checks pass and two are open in signoff/pending.

==========  ===============================================================
Check       Result
==========  ===============================================================
slack       passes in func, shift, capture and bist at SS, TT and FF:
            setup +8.4 ps, hold +2.2 ps (runs/signoff.csv)
levels      passes: the partition's whole run says PASS on the same GDS
ir          open: VSS 2.46% at g_way[3].u_way (320.8, 198.6), VDD 2.004% at
            (25.2, 64.0), against 2.0%, at 270 mW with the partitions' own
            power
drc         open: 718 M4.W.3 markers, all M4 of the partitions' supply vias
            inside the SRAMs' M4 supply pins (make drc-markers-top passes)
others      lock, size, structure, design, bench, coverage, crossings,
            equiv, rtl, gatesim, lvs, placement, grid, macros, power,
            mutants, parasitics, electrical, corners, routing, clocks,
            constrained, exceptions, sdc, goals: pass
==========  ===============================================================

Not done: the IR drop was not mended. Wider or denser M7 straps over the
partitions are the next change; it moves the placement, whose slack varied
by over 100 ps between runs (section 4), so it needs its own run.
