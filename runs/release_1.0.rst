.. ==========================================================================
.. release_1.0.rst : release run of both levels from a clean checkout
.. ==========================================================================

===================
Release 1.0 run
===================

Release 1.0 was built from a clean clone of commit 570140a with an empty
build folder: ``make signoff`` (58 minutes on this machine), then
``make handoff`` (70 seconds). The layouts are way_route_m6 and top_close_3
of runs/runs.csv. The clean build reproduced them exactly: the final DEF
and GDS of both levels had the same MD5 as those of the working build
that the closure runs measured.

1. make signoff
===============

Every step passed. The step lines are listed below as the script printed
them.

::

    PASS build_way                119 s
    PASS build_top                516 s
    PASS signoff_way              454 s
    PASS signoff_top             1860 s
    PASS drc_markers               26 s
    PASS bumps                      0 s
    PASS gate_way                   9 s
    PASS layout_way                 8 s
    PASS layout_top                48 s
    PASS gate_top                  25 s
    PASS flat_timing              374 s
    PASS equivalence               19 s
    PASS netlist_sims              33 s
    13 passed, 0 failed

2. Sign-off of the partition
============================

The last lines of the whole run of uoc_way::

    PASS  record       20 of 20 items passed, 0 s
    figures: bench_hit_uops_per_cycle=8 bench_fill_lines_per_cycle=1
      bench_way_fill_interval_cycles=2 bench_lookup_latency_cycles=6
      bench_cycles=4173 synth_cells=8678 die_area_um2=8155.6
      core_area_um2=7762.4 cell_area_um2=1747.9 wire_length_um=1.9714e+05
      power_mw=31.997 period_ns=0.952 setup_slack_ns=0.004398
      hold_slack_ns=0.009579 timed_endpoints=21940 exceptions=9
      excepted_endpoints=3760 max_delays_ns=1.8689
    SIGNOFF PASS uoc_way: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

3. Sign-off of the top
======================

The last lines of the whole run of miyako_uoc, and its open item::

    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 837 of 'M4 vertical width may not be an even
            integer multiple of its minimum width' ... [open: tool: ...]
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_hit_uops_per_cycle=8 bench_fill_lines_per_cycle=1
      bench_way_fill_interval_cycles=2 bench_lookup_latency_cycles=6
      bench_cycles=4173 synth_cells=38881 die_area_um2=95773
      core_area_um2=95147 cell_area_um2=7682.5 wire_length_um=4.6776e+05
      power_mw=270.11 period_ns=0.952 setup_slack_ns=0.01656
      hold_slack_ns=0.015343 timed_endpoints=83983 exceptions=30
      excepted_endpoints=9218 max_delays_ns=26.952
    SIGNOFF OPEN miyako_uoc (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

The DRC rule stays open under its 'tool:' row in signoff/pending, and
``make drc-markers-top`` stood in: "PASS drc_markers: all 837 M4.W.3
markers are M4 of the partitions' M4-M5 supply vias inside the SRAMs' M4
supply pins". The top is therefore not signed off.

4. Own checks
=============

The own checks of the release run gave the figures below.

=============================  =============================================
Check                          Result
=============================  =============================================
flat timing, 8 runs            36 items pass, none fails: setup +3.8 ps at
                               SS, hold +10.5 ps at FF, insertion 404.9 ps
                               at SS over all 24,084 clock pins in each mode
layout, top                    utilization 26.6%, SLVT 0.4%, 8 chains of
                               1,074 to 1,075 flops (0.09%), every pin on
                               its row of the pin order file
layout, partition              utilization 67.5%, SLVT 3.0%, 8 chains of
                               240 to 241 flops (0.41%)
flow gate, both levels         every mode passes
equivalence                    both routed netlists equal to the RTL
netlist simulations            scan shift through all 72 chains, scan
                               capture (0 mismatches), four-state reset
                               runs, BIST on all 48 macros (status 0x00FF)
=============================  =============================================

5. make handoff
===============

The check of the views passed 9 checks at each level, among them the
lines below, and the manifest lists 28 files stamped with commit 570140a
and a clean work tree.

::

    PASS uoc_way delays: mean clock-to-output delay over 1176 arcs: SS 425.7 > TT 301.7 > FF 232.1 ps
    PASS miyako_uoc lib FF corner: library miyako_uoc_FF at 0.77 V and 0 C
    PASS miyako_uoc delays: mean clock-to-output delay over 1374 arcs: SS 614.0 > TT 436.2 > FF 334.0 ps
    PASS check_views miyako_uoc: 9 checks

The same commit passed a run of the continuous-integration script on a
clean clone with an empty home folder: 21 passed, 0 failed, in 48 minutes.
