.. ==========================================================================
.. way_trial_2_0.rst : first revision 2.0 partition layout, through routing
.. ==========================================================================

===============================
Revision 2.0 partition trial
===============================

The trial took the revision 2.0 netlist of uoc_way (SRAM test collar,
observe flops and scanned BIST select) through the partition flow to routed
GDS and timing views, with 8 threads. It set the outline that joins the
limits at the revision's RTL freeze. Figures are at SS unless a corner is
named, and come from the flow's logs and reports in build/uoc_way/ and from
``signoff run signoff/uoc_way.toml --only slack,electrical``.

1. Netlist and outline
======================

The floorplan stage derives the core from the synthesized netlist: every
plain flop grows to a scan flop (the 624 collar flops, 16 observe flops and
bist_test_select included), each chain gets a lockup latch, and the four
spare groups are added before the core is sized for 63% with the SRAMs at
1:1.5. The stage's figures are listed below next to those of release 1.2.

======================================  ====================  ====================
Figure                                  Release 1.2           Revision 2.0
======================================  ====================  ====================
Cells, as synthesis reports them        8,678                 11,056
Flops                                   1,926                 2,567
Cell area with scan (and spares)        1,411.3 um2           1,784.1 um2
SRAM area                               3,463.3 um2           3,463.3 um2
Core                                    71.874 x 108.000 um   74.520 x 111.780 um
Die                                     74.034 x 110.160 um   76.680 x 113.940 um
Die area                                8,155.6 um2           8,736.9 um2
======================================  ====================  ====================

The die grows by 7.1%. The spares take 4.4 um2 of the cell area. The chain
pins were laid out again for the new height (``make pin-order-way``), and
test_mode takes the control edge's next slot west of rst, at x = 34.476 um.

2. Constraints and what the layout times
========================================

In func and bist, test_mode holds the collar and observe clock gates off.
The timer then left the 641 flops behind them without a clock: on the
synthesized netlist, check_setup in func listed 641 unclocked register
pins and 641 unconstrained endpoints, which the flow gate counts as
unconstrained. The func and bist constraints now hold the enable pins of
those seven gates at 1 by case analysis, so the flops are timed like any
other flop on the write data and the SRAM address and enable nets, which
they load. The value reaches only the gates' enable pins, so it adds
checks and removes none: with it, func lists no unclocked pin and no
unconstrained endpoint, and the gate passes in every mode.

The layout stages read their own constraints, constraints/uoc_way_flow.sdc,
which leave scan_en and test_mode free and cut the paths from those two
ports. Repair then sees the func and capture paths together, with both
legs of each collar multiplexer and of the BIST select. The router's timer
passes the clock through a clock gate whose enable is held at 1, so the
per-mode reports time the collar flops in capture as sign-off does.

3. Placement
============

After global placement each collar flop is put just past its SRAM's halo,
halfway between the wd_in and rd_out pins of its bit, and each observe
flop in front of the address or enable pin on its D net that lies nearest
the net's driver. The global placer had put a buffer between some of
those drivers and the SRAM pins, so the observe flops find their pins
behind such buffers. The legalized distances are listed below, as the
distance from the SRAM edge plus the height off the midpoint of the pin
pair, on the routed layout.

=============  =====  ========  ========  ========
SRAM           Flops  Median    90%       Most
=============  =====  ========  ========  ========
64x256 data    512    7.7 um    10.9 um   13.3 um
64x28 meta     56     5.4 um    8.5 um    10.0 um
64x28 tag      56     5.2 um    8.1 um    9.7 um
=============  =====  ========  ========  ========

The four spare groups went to the densest 10 um bins of logic, at least
25 um apart: (46.1, 6.1), (46.1, 36.1), (46.1, 96.1) and (66.1, 66.1) um.
The eight chains hold 320 or 321 flops (0.31% apart).

4. Timing
=========

Placed timing is read with ideal clocks and before any setup repair, and
global-route timing after its repair, each mode in a session of its own
with SS alone (make report-way). Routed timing comes from the extracted
wires of the final database.

=========  ==============================  ==============================  =======================
Mode       Placed WNS / TNS / hold (ps)    Global route WNS / TNS / hold   Routed SS / FF (ps)
=========  ==============================  ==============================  =======================
func       -49.2 / -11,403.7 / +28.2       -12.4 / -46.2 / +34.5           +5.5 / hold +10.5
shift      -49.2 / -11,265.3 / +28.2       -14.4 / -109.1 / +25.0          +5.5 / hold +10.5
capture    -49.2 / -11,403.7 / +28.2       -18.2 / -62.3 / +32.7           +5.5 / hold +10.5
bist       -49.2 / -11,403.7 / +28.2       -18.2 / -62.3 / +32.7           +5.5 / hold +10.5
=========  ==============================  ==============================  =======================

Every worst path before routing is a port-to-port feed-through (placed:
wr_tag_in[21] to wr_tag_out[21], 0.9 ps beyond 5% of the period), which
the placed stage does not repair. The worst register path at placement
is u_read.lane_data[472] to sel_data_out[472] at -22.7 ps. The new test
paths hold slack throughout. Their worst setup paths in capture are listed
below.

=========================  ========  ========  ============================================
Paths                      Placed    Routed    Routed worst path
=========================  ========  ========  ============================================
into the collar flops      +201.4    +126.1    u_write.beat_lane[0] to
                                               g_bank[0].u_data.u_collar.collar_q[25]
out of the collar flops    +169.5    +130.3    collar_q[225] of g_bank[0].u_data to
                                               u_bist.bist_fail
into the observe flops     +296.9    +280.6    u_write.beat_tag_only to u_test.observe_q[4]
out of bist_test_select    +395.0    +315.5    to g_bank[1].u_data.u_macro/wd_in[58]
=========================  ========  ========  ============================================

5. Routing and layout
=====================

Global routing left no overflow in its congestion report, whose tightest
area is 122% of what detailed routing can fill. The incremental routing
after repair reported an overflow of 285 and rerouted it, without a
closing count. Detailed routing ended with 0 violations, and so did the
checks after the single-corner round and after fill. The routed partition
has 15,498 cells without fill and taps (2,215.0 um2), 68.5% utilization
with the SRAMs, and 0.7% SLVT.

``make -k gate-way`` passed all 36 items in the four modes, with the four
spare flops off the clock tree. ``make check-layout-way`` passed all 17
targets. The sign-off command's slack and electrical checks on the routed
layout (build/rev2_way_slack) passed: setup +2.9 ps (func, capture and
bist at SS; shift +3.8 ps) and hold +10.5 ps (FF), with every slew,
capacitance and port buffer within its limits.

6. Not run
==========

Equivalence of the routed netlist with the RTL, the scan shift and capture
simulations of the final netlist, the BIST simulation, the early sign-off
and the whole sign-off run were not run on this layout. The placed report
of the layout constraints (place_timing.rpt) times the union of the modes
and is not compared with sign-off.

7. Run at the frozen RTL
========================

The layout above came from the netlist before the BIST controller's write
data was complemented during reads (doc/plan.rst, section 13.2), so the
partition was laid out again from the frozen RTL (commit b189c36) with the
same scripts (``make final-way views-way``, 73 s). It is way_freeze_2_0 in
runs/runs.csv. The netlist has 11,112 cells (2,567 flops), and the outline
grew by two rows to 76.734 x 114.480 um (8,784.5 um2). The figures of the
two runs are listed below, at SS for setup and FF for hold, in ps.

==============================  ====================  ====================
Figure                          First trial           Frozen RTL
==============================  ====================  ====================
die                             76.680 x 113.940 um   76.734 x 114.480 um
placed WNS, before repair       -49.2                 -56.5
global route WNS, per mode      -12.4 to -18.2        -8.2 to -18.4
routed setup (sign-off)         +2.9                  +3.6
routed hold (sign-off)          +10.5                 +10.1
global route overflow           0                     2 tracks
router violations               0                     0
cell area                       2,215.0 um2           2,250.4 um2
chains                          320 to 321            320 to 321
==============================  ====================  ====================

The placed figure is the feed-through from wr_tag_in to wr_tag_out under
the port budgets, before the flow repairs setup; it is 5.9% of the period,
and repair at global route takes it to -18.4 ps at worst (shift), within
5%. The whole run of the sign-off command on this layout
(``signoff run signoff/uoc_way.toml --record``) ended in SIGNOFF OPEN: all
27 judged checks passed (among them slack in every mode at SS, TT and FF,
DRC, LVS, equivalence, crossings, clocks, IR drop, bench, gatesim, coverage
and mutants), and only the outline goal is open, as signoff/pending lists.
Its lines are below.

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed    (VDD 0.330%, VSS 0.385%, at most 0.4%)
   PASS  mutants      2 of 2 items passed
   OPEN  goals        0 of 1 items passed
           fail die_area_um2: 8784.5 (at most 8156) [open: revision 2.0 outline ...]
   SIGNOFF OPEN uoc_way (not signed off): 27 passed; open: goals

The record of the sign-off figures, runs/signoff.csv, was written again by
that run for revision 2.0.
