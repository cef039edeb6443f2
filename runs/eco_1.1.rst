.. ==========================================================================
.. eco_1.1.rst : release 1.1 ECO on the routed top
.. ==========================================================================

=====================
Release 1.1 ECO run
=====================

Release 1.1 adds CTRL.MERGE_OFF, which turns compaction off (MIYAKO-UOC
interface specification, section 4.5), and 24 groups of spare cells. The
change was made as an ECO on the routed top of release 1.0 (top_close_3),
by the stages of flow/eco.mk. The partition is the one of release 1.0
(way_route_m6): its GDS, LEF and views are not rebuilt. The figures below
come from the working build of the commits that land with this record,
and the clean-checkout run of section 7.

1. The change
=============

The RTL and test changes are patches in eco/, applied by ``make eco-src``
to a copy in build/eco/src. rtl/ and tb/ stay at release 1.0, and ``make
check-release-1.0`` holds the rebuilt DEF and GDS of both levels to the
checksums of the release 1.0 run (runs/release_1.0.sha256).

=====================================  ===============================================
Patch                                  Content
=====================================  ===============================================
eco/merge_off_rtl.patch                CTRL bit 1 and VERSION 0x0101 in the APB block,
                                       u_merge_off_sync, and the bit on each way's
                                       merge candidate as F2 loads it
eco/merge_off_tb.patch                 the bit in the reference model and in the
                                       twelve bench runs
eco/merge_off_tests.patch              the capture bench sets the new synchronizer
                                       after the scan load, as it does the others
=====================================  ===============================================

The patched RTL was synthesized by the same script: 39,043 cells against
38,889 for release 1.0, and 8,717 registers against 8,714.

2. Patch of the database
========================

scripts/eco_patch.py simulated the routed netlist of release 1.0 and the
new netlist from the same random register, port and partition output
values and found ten changed endpoints: the D pins of the eight
u_core.u_compaction.f2_fits registers and the outputs apb_prdata[0]
(VERSION) and apb_prdata[1] (CTRL readback). The three new registers are
u_apb_regs.merge_off, u_merge_off_sync.sampled and u_merge_off_sync.q.

The cones taken into the database are listed below (patch report,
build/miyako_uoc_eco/reports/patch.rpt).

==========================  =====================================================
Endpoint                    Patch
==========================  =====================================================
f2_fits[1], [2], [5], [7]   AO33x2 in place of the AO22 that fed the flop, with
                            an OR2 of the stall term and the synchronizer's QN
f2_fits[3]                  OA221x2 in place of the OA22, with the same OR2
f2_fits[4], [6]             OA21x2 on the old net (its AO331 also feeds no other
                            load, but has no one-cell form with one more input)
f2_fits[0]                  cone copied from the new netlist (its one-gate forms
                            failed the proof three rounds), 6 old gates removed
apb_prdata[0]               cone copied (3 gates), 1 old gate removed
apb_prdata[1]               AO21 on the old net, with an inverter on merge_off
u_apb_regs.merge_off        D cone copied (the CTRL write decode, 8 gates)
u_merge_off_sync            an inverter on merge_off's QN
==========================  =====================================================

The first patch of this run had passed random simulation, but the
workload on its netlist merged 32 lines fewer than the RTL (FILL_COUNT 408
against 376, MERGE_COUNT 280 against 312, in sign-off's IR check), and the
sign-off equivalence found four registers different: three ways' side
inputs agreed with the needed function on every pattern but not in
reachable states. The script now proves every endpoint with z3 and adds
each counterexample to its patterns (release 1.2 specification, section 16.2). The
release patch was proved in its fourth round, with 192 patterns from
counterexamples. A second fault, found by the sign-off equivalence after
that, was that the proofs held test_mode low while sign-off leaves it
free: the CTRL write decode then used a net that differs in test mode.
The proofs now hold only scan_en, as sign-off does.

3. Cells and nets
=================

The patch stage removed the fill, placed the new cells with all 57,313
routed cells locked, put the spares into the 24 densest 20 um bins of the
logic, and routed 135 nets whose pins changed. The rounds of release 1.0
ran with the routed cells locked. The slow round in capture mode added
nine buffers (five for slew, four for setup) and sized two patch cells,
and the fast round in shift mode added 21 hold buffers. Release 1.0's own rounds, unlocked,
had moved 90 cells by a site or two in a trial of this ECO, which the
frozen check caught.

The figures of the sign-off command's frozen check are listed below with
the goals that the configuration sets from the change's size.

===================  ==========  ========  ===================================
Figure               Value       Goal      Content
===================  ==========  ========  ===================================
cells_added          660         <= 720    43 patch cells, 264 spare cells, 30
                                           repair buffers, fill put back
cells_removed        336         <= 410    12 gates, the fill under new cells
cells_moved          0           0
cells_resized        0           0
nets_rerouted        1,283       <= 1,500  the patch's nets and the neighbours
                                           that the router rerouted
===================  ==========  ========  ===================================

The added register merge_off is scanned and stitched into chain 5 ahead of
u_apb_regs.fill_count[17], on the APB clock leaf of that register. The two
synchronizer flops are not scanned, as no synchronizer of release 1.0 is,
so that no chain ends on a first stage. Both are on the clock leaf of the
nearest core register (clknet_leaf_18_clk). The chains measure 1,074 to
1,075 flops (0.09%).

4. Timing through the changed logic
===================================

The worst setup slack at each endpoint of the change is listed below, in
func mode at SS with the flow's extraction (make eco-report), before and
after.

========================  ============  ============
Endpoint                  Release 1.0   Release 1.1
========================  ============  ============
f2_fits[0]/D              +24.5 ps      +23.3 ps
f2_fits[1]/D              +20.3 ps      +15.8 ps
f2_fits[2]/D              +53.8 ps      +29.0 ps
f2_fits[3]/D              +47.3 ps      +37.2 ps
f2_fits[4]/D              +39.7 ps      +21.4 ps
f2_fits[5]/D              +27.0 ps      +19.0 ps
f2_fits[6]/D              +53.3 ps      +10.2 ps
f2_fits[7]/D              +31.5 ps      +16.6 ps
apb_prdata[0]             +1599.1 ps    +1533.9 ps
apb_prdata[1]             +1536.7 ps    +1501.7 ps
========================  ============  ============

The worst path through the change runs from u_core.u_set_state.pending_set
through the decision into f2_fits[6], where the OA21 on the AO331's output
costs about 43 ps. The bit itself arrives from a flop with more than 700 ps
to spare (u_merge_off_sync.q), and no gate follows the F2 registers. Right
after the patch's route the worst slack was -6.6 ps at f2_fits[6]; the
slow round met it by sizing the patch's own cells.

5. Sign-off
===========

The whole run of signoff/miyako_uoc_eco.toml on the working build (run
eco_1_1 in runs/runs.csv), with --record, ended as release 1.0's did. The
check lines are listed below as the command printed them.

::

    PASS lock         1 of 1 items passed
    PASS size         2 of 2 items passed
    PASS structure    7 of 7 items passed
    PASS design      14 of 14 items passed
    PASS crossings   15 of 15 items passed
    PASS equiv        6 of 6 items passed
    PASS bench       17 of 17 items passed
    PASS rtl          6 of 6 items passed
    PASS frozen       7 of 7 items passed
    PASS coverage     3 of 3 items passed
    PASS placement    4 of 4 items passed
    PASS parasitics   3 of 3 items passed
    PASS electrical  25 of 25 items passed
    PASS slack       84 of 84 items passed
    PASS corners     17 of 17 items passed
    PASS lvs          7 of 7 items passed
    PASS gatesim     24 of 24 items passed
    PASS grid         7 of 7 items passed
    PASS power        5 of 5 items passed
    PASS macros       7 of 7 items passed
    PASS ir           2 of 2 items passed
    PASS exceptions   3 of 3 items passed
    PASS constrained 33 of 33 items passed
    PASS clocks      38 of 38 items passed
    PASS sdc         40 of 40 items passed
    PASS mutants      2 of 2 items passed
    OPEN drc          3 of 4 items passed
            fail rule/M4.W.3: 837 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    PASS routing      6 of 6 items passed
    PASS levels       1 of 1 items passed
    PASS goals       10 of 10 items passed
    SIGNOFF OPEN miyako_uoc-eco (not signed off): 29 passed; open: drc;
      not applicable: antenna, rebuilt, faults, record

The main figures are listed below against release 1.0 (top_close_3).

=========================  ==================  ==================
Figure                     Release 1.0         Release 1.1
=========================  ==================  ==================
setup slack                +16.6 ps            +18.1 ps
hold slack                 +15.3 ps            +15.3 ps
worst setup path           fill bus to way 7   the same
                                               (wr_uop[409] to
                                               wr_uop_in[153])
IR drop VSS, VDD           1.32%, 1.23%        1.32%, 1.23%
power at the workload      270.1 mW            269.9 mW
cell area                  7,682.5 um2         7,728.9 um2
wire length                467,764 um          469,100 um
synthesized cells          38,881              39,035
mutants caught             not recorded here   30 of 30 (20 of 20
                                               control)
coverage, lines and        not recorded here   99.8% and 99.8%
branches
DRC M4.W.3 markers         837                 837
=========================  ==================  ==================

The bench ran the twelve runs of the patched testbench, with the figures
measured with the bit clear and, in the workload's second part, set: 8
micro-ops a cycle, 1 line a cycle, 2 cycles a way and a latency of 6 in
both. Coverage leaves one line and one branch of uoc_scheduler.sv uncovered
(line 118). make drc-markers-top passed on the 837 markers of this run.

6. Own checks on the patched database
=====================================

``make eco-checks`` runs the own checks of release 1.0 on the patched
database and the patched RTL. Every check passed; the lines below are
from the working build.

::

    PASS flow_flat_func_SS_setup: worst 3.1 ps, total 0.0 ps
    PASS flow_flat_func_FF_hold: worst 10.5 ps, total 0.0 ps
    PASS flow_flat_func_SS_clocks: 24197 register and SRAM clock pins, 24197
      counted: 23942 on core_clk, 86 on tck, 145 on apb_clk, 24 spare flops
      tied off the tree, 0 on none
    PASS flow_flat_func_SS_insertion: 23942 clock pins on core_clk from the
      clk pin, latest 404.9 ps, earliest 354.2 ps, spread 50.7 ps; cap 650 ps
    PASS scan_balance                 lengths 1074 to 1075, spread 0.09%
    PASS utilization                  26.8% of the core outside the partitions
    PASS every chain
    8 patterns, 192048 unloaded bits compared, 55303 flops changed in
      capture, 0 mismatches, 0 unknown
    PASS no control output unknown after reset (six orders)
    PASS BIST on 8 ways, status 0x00ff during the run
    PASS March C- (6 elements) on 48 macros, 640 cycles each

The flow gate passes in every mode. Its first run on the patched top
failed on 24 unconstrained endpoints, the spare flops' clock pins, and so
did the flat timing's sinks item; both now count a dont_touch flop whose
clock pin a tie cell drives as a spare off the tree, and fail on any other
unclocked register. ``make equiv-eco`` proved the patched netlist equal to
the patched RTL (EQUIVALENT, exit 0, in 17 seconds).

7. Clean checkout
=================

``make signoff`` ran from a clean clone of commit 8784939 with an empty
build folder, in 68 minutes on this machine. It built release 1.0 and then
the ECO, and every step passed. The step lines are listed below as the
script printed them.

::

    PASS build_way                120 s
    PASS build_top                611 s
    PASS release_1_0                4 s
    PASS build_eco                298 s
    PASS signoff_way              599 s
    PASS signoff_eco             1977 s
    PASS drc_markers               22 s
    PASS bumps                      1 s
    PASS gate_way                   6 s
    PASS layout_way                 8 s
    PASS equivalence               17 s
    PASS eco_checks               392 s
    12 passed, 0 failed

The rebuilt DEF and GDS of both levels of release 1.0 equal the release
run's (release_1_0), and the final DEF and GDS of the ECO top have the same
sha256 as those of the working build (11b33d00816eb64e... and
fb1c7008b0f5520b...). The whole run of the ECO top gave the same figures and
ended ``SIGNOFF OPEN miyako_uoc-eco (not signed off): 29 passed; open:
drc``, with its record check passing on 24 figures, and uoc_way ended in
SIGNOFF PASS.

The test command of continuous integration (.ci/run with CI=true and an
empty HOME) ran on another clean clone of the same commit at the same time:
26 passed, 0 failed, in 91 minutes. Its release 1.1 steps were
eco_release_1_0 (3 s), eco_function (412 s), eco_flow (5 s, since the
hand-off step had already built the ECO top), eco_equivalence (14 s) and
eco_checks (420 s), and handoff_views took 1,140 s.

The testbench patch was extended after this run with two tests (pseudo-LRU
of placements in every set, FLUSH and SNAPSHOT written together), which a
second draw of mutants had asked for. The sign-off command's lock, design,
bench, coverage, mutants and gatesim checks were run again on the working
build with that patch, and passed (bench 17 of 17, mutants 30 of 30,
gatesim 24 of 24); the rest of the run does not read the testbench.

8. Not checked
==============

* The patch's proofs are combinational, from matching register values;
  the sign-off equivalence and the project's own equivalence job are the checks of the whole
  netlist.
* The partition's views of release 1.0 leave out the derate inside the
  capturing partition (MIYAKO-UOC integration notes, section 8.1), so the
  top's +18.1 ps reads about 12 ps better than flat timing (+3.1 ps) on
  the fill bus. Release 1.1 keeps those views, as the ECO rule asks.
* No timed (SDF) simulation of the crossing was run (design review, E4).
* The bench's sweep of the write pins 15 of its 26 lines to one value
  (design review, E5).
* The spare cells are placed and tied, and no fix was built from them.
* A second draw of mutants (seed 2) caught 25 of 30, below the bar of 85%.
  Two of its survivors got tests; of the rest, one (a bit of the fill-side
  region compare) is a real gap of the bench that is left open, and the
  others are unreachable or change only timing.
* The bench cannot see the placement edge at the ports, so around edge C
  it accepts either value of the bit.
* DRC ran on 198 of the top's 988 windows, as the sign-off command draws
  them.
