.. ==========================================================================
.. top_mend_2_1.rst : top layout with the BIST_STATUS clear mend
.. ==========================================================================

================================================
Top level, BIST_STATUS while done and fail clear
================================================

A fault of the TAP was mended in the top's RTL (commit 97d5986), and the
top was laid out again from synthesis with the same scripts, outline and
partition. The run is top_mend_2_1 in runs/runs.csv. The partition's RTL
did not change, and its layout was rebuilt from the same inputs with a
GDS byte-equal to that of run top_mend_2_0.

1. Fault and mend
=================

rst_n clears bist_done and bist_fail of a way at the same clk edge
(rtl/uoc_way_bist.sv), and so does a cleared RUN. Each reaches the TAP
through its own two-flop synchronizer on tck, and the TAP showed done
through one more flop (done_late) than fail, so that done never rose
before fail. That flop delayed the fall of done as well, so in the tck
cycle after a clear the synchronized fail was already 0 while done_late
was still 1. A Capture-DR of BIST_STATUS in that cycle read the failing
way as done and passing: 0x00FF with way 0 failing at WAYS = 8, the value
at which a tester that polls as the MIYAKO-UOC integration notes,
section 5.2, say stops and passes the block. A first synchronizer stage
that resolves a cycle late can move the two bits a further cycle apart in
either order.

fail_late now stands beside done_late. Done is shown as done_late AND the
synchronized done, so it rises a tck cycle after its synchronizer and
falls with it, and fail as the synchronized fail OR fail_late, so it
falls a tck cycle after its synchronizer. In the cycle of a clear the
register can therefore show a fail bit without its done (0x0100), never
the reverse. The interface specification (sections 6 and 8.2), the
integration notes (section 5.1), the design specification's crossing
section and the crossing waiver's reason say so.

2. Test
=======

Run bist_fail of the testbench goes on after its scheduled rounds with 97
further March runs, in each of which the SRAM model fails way 0 (the
+march_fault schedule now continues past its last scheduled run). In each
run rst_n falls at a new offset from the tck edge that leaves Capture-DR
of a BIST_STATUS scan, from 200 ns before to 40 ns after it in 2.5 ns
steps, which are no multiple of the clk period. Every captured word must
show no way done without its fail bit, no fail bit of a way without a
fault and no bit of a way that is not built. Two further points clear RUN
and capture BIST_STATUS as early as the TAP allows. The sweep is part of
bist_fail because the sign-off's bench takes twelve runs at most.

On the TAP before the mend the run fails with 16 errors, at every point
from 122.5 to 85 ns before the capturing edge:

.. code-block:: text

   ERROR ... BIST_STATUS 00ff with rst_n 100.0 ns before the capturing edge,
             fault in way 0: way 0 done without its fail bit

At five ways the word is 001f. With the mend, the words read 0000 at
125 ns or more before the edge, 0100 from 122.5 to 85 ns and 01ff from
82.5 ns on (31, 16 and 50 points). make bist-reset-bad
(tests/cases/bist_done_late_only.sed) keeps the failure in make tests-bad
at eight and five ways.

The simulation has no delays, so the two synchronizers of a way always
resolve at the same edge. make bench-sync-skew builds the bench with the
define UOC_SYNC_SKEW, under which the first stage of the failing way's
done or fail synchronizer takes every new value one tck cycle late, and
runs bist_fail and a capture sweep at every tck edge around the end of
each run (bist_skew_rise) with either one late. It passes on the mended
TAP. A TAP that holds done back without holding fail
(tests/cases/bist_fail_unheld.sed) fails it with done late, in make
bench-sync-skew-bad, while the plain run passes on it:

.. code-block:: text

   ERROR ... BIST_STATUS 0001 with rst_n 100.0 ns before the capturing edge,
             fault in way 0: way 0 done without its fail bit

3. Layout
=========

The top was synthesized from the mended RTL and run through every stage of
flow/miyako_uoc.mk, the routed hold rounds included, with no change to a
script or setting. The figures are listed below, in ps, against run
top_mend_2_0 (runs/top_mend_2_0.rst, section 2).

==============================  ======================  ======================
Figure                          top_mend_2_0            top_mend_2_1
==============================  ======================  ======================
synthesized cells (sign-off)    38,585                  38,992
placed WNS (SS)                 +37.5                   +28.0
global route WNS (SS, func)     -60.5 before repair,    -483.7 before repair,
                                -9.8 after it           +18.8 after it
global route overflow           4                       4
sign-off setup, every mode      +13.7 (SS)              +14.1 (SS)
sign-off hold, every mode       +15.3 (FF)              +15.4 (FF)
flat setup and hold             +9.2 (SS), +2.1 (FF)    +7.0 (SS), +12.1 (FF)
insertion delay (flat, SS)      417.3 at most           398.7 at most
IR drop (sign-off, estimate)    VSS 1.81%, VDD 1.46%    VSS 1.33%, VDD 1.12%
workload power (sign-off)       270.7 mW                270.6 mW
router violations               0                       0
cells placed, cell area         58,921, 7,822.0 um2     57,859, 7,726.9 um2
scan chains                     1,077 each              1,076 to 1,079 (0.28%)
SLVT share                      0.4%                    0.4%
==============================  ======================  ======================

The mend adds eight flops and sixteen gates to the TAP, but synthesis
gave 407 cells more than before, and the layout differs throughout. At
global route the repair started from -483.7 ps on the write data into way
7 (g_way[7].u_way/wr_uop_in[250]), resized 15,389 cells and rebuilt 481
cones of logic before it met timing. The worst setup path of the sign-off
run goes from a partition's select data output to the micro-op output
register (g_way[4].u_way to u_core.u_row_select.uop_data[418]), as in the
run before, and the worst hold path lies in the set state
(u_core.u_set_state.valid1[50] to u_core.u_set_state.used[203]).

4. Sign-off
===========

The partition's whole run (``signoff run signoff/uoc_way.toml --record``,
16 minutes) was made first, since the bench had changed, and it ended as
before in SIGNOFF OPEN with only the outline goal open. The top's whole
run (``signoff run signoff/miyako_uoc.toml --record``, 36 minutes) ended
in SIGNOFF OPEN with the lines below. DRC is open only on M4.W.3 (the
'tool:' row, tried again), whose 239 markers ``make drc-markers-top``
finds all to be the partitions' M4 supply via shapes inside the SRAMs'
supply pins. The level check is open because the partition's run is open
on its outline goal, and the top's outline goal is open in the same way.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 1005 s
   PASS  gatesim      24 of 24 items passed, 1668 s
   PASS  slack        84 of 84 items passed, 1169 s
   PASS  ir           2 of 2 items passed, 1732 s
   PASS  mutants      2 of 2 items passed, 2048 s
   OPEN  drc          3 of 4 items passed, 2004 s
           fail rule/M4.W.3: 239 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   OPEN  levels       0 of 1 items passed, 0 s
           fail uoc_way: build/signoff/uoc_way/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        4 of 5 items passed, 0 s
           fail die_area_um2: 1.0178e+05 (at most 95773) [open: revision 2.0 outline ...]
   SIGNOFF OPEN miyako_uoc (not signed off): 26 passed; open: drc, levels, goals

The mutant draw of the whole run caught 30 of 30 (1 proved equivalent)
and 20 of 20 in control logic, and the seed 2 draw (``--only mutants
--seed 2``, 1,239 s) caught 26 of 30 and 20 of 20, with the same
survivors 7, 18, 28 and 30 as before. Coverage of the RTL is 99.81% of
lines and 99.80% of branches. The bench check notes that its runs took
45 s in all, against the 40 s that the sign-off command advises, since
bist_fail now runs 108 March runs.

The own checks on the new layout passed in the working build: the flow
gate in every mode, the floorplan and chain checks, equivalence of the
netlist with the RTL, flat timing in every mode at SS and FF, and make
tests and make tests-bad (the scan, capture, four-state and BIST
simulations of both netlists, the RTL benches at five ways and with the
synchronizer skew, and every bad input).

5. Production patterns
======================

Both pattern sets were generated again on the new top netlist with the
unchanged partition (make dft-patterns, seeds and budgets unchanged). The
figures of test coverage, with DB counted as detected, are listed below.

==========================  ==============  ==============  ========
Set, scope                  top_mend_2_0    top_mend_2_1    Target
==========================  ==============  ==============  ========
stuck-at, flat              98.493%         98.420%         98%
stuck-at, flat collapsed    98.258%         98.182%         98%
stuck-at, top               97.985%         97.785%         98%
stuck-at, partitions        98.718%         98.697%         98%
transition, flat            80.868%         80.492%         90%
transition, flat collapsed  75.753%         75.300%         90%
transition, top             79.257%         78.001%         90%
transition, partitions      81.583%         81.583%         90%
transition ND, all faults   1.05%           1.48%           1%
==========================  ==============  ==============  ========

Every figure is lower than on the previous netlist. The top's stuck-at
figure misses its target by 852 faults, against 61 before. Most of the
loss is in the set state, where AU held_pin faults (those that only a
change of rst_n would test) rose from 615 to 1,354 and ND from 376 to
593. The transition set ends with 20,514 aborted faults against 14,608,
most in the set state, compaction and region table. The TAP itself
accounts for few faults (2,186 of 423,790 at the top, AU since it is held
in reset). The logic that the repair rebuilt at global route is the most
likely cause, but no run was made to show it. dft/misses.txt lists the
new figures.

The checks of the patterns on the new netlists gave the results below.

- The generator's fault check (make dft-check, 12 minutes) passes on the
  stuck-at set, with 0 mismatches in 339,433,101 expected bits and 0
  failures in its sample of 200 AU faults. On the transition set its
  pattern check passes (0 mismatches in 776,064,664 bits), and the fault
  check fails with 2 proofs undecided within 20,000 conflicts, one UD
  redundant and one AU launch fault, as the row dft_check of
  signoff/pending lists.
- The gate-level cross-check (make xcheck) matched every expected bit of
  both sets and every sampled fault class.
- The STIL files take 123.31 ms (stuck-at, 11,403 patterns) and 282.24
  ms (transition, 26,102 patterns) at 100 MHz shift, with 1,079 shift
  cycles a pattern.
- The listed-target check (make dft-targets-listed) passes with the new
  figures in dft/misses.txt, and the bad inputs of the generator, the
  targets, the cross-check and the STIL reader fail as required.
- make handoff wrote the hand-off views of both levels with the STIL
  files, and its check passed (29 checks of the partition, 45 of the
  top, the STIL files read back against the pattern files included).
  make handoff-bad passed.

6. Test command
===============

The test command (README, section 3) ran from a clean clone of commit
dbd8da7 with an empty build folder and an empty HOME, and passed its 29
steps in 8,045 s (134 minutes). Both routed DEF files and both fault
files were byte-equal to the working build's. The patterns took 4,713 s
there, beside the function checks (768 s for the top and 408 s for the
partition, against 640 s and 301 s at commit cbd2062).

7. Not run
==========

No attempt at the missed coverage targets was made on the new netlists,
and the loss of coverage against run top_mend_2_0 was not traced further
than the unit figures above. The proofs of the surviving mutants (make mutant-proofs) were
not run again, since the files that they read did not change. ``make
signoff`` was not run as one script; its steps ran one by one in the
working build. The make target insertion-top (the top's insertion delay
from the placed database) stops because its rule passes no UOC_WAY_LIB;
it is in neither make ci nor make signoff, and the insertion delay above
is that of make flat.

Weaknesses of the new test:

- The simulation has no delays, so the captured word depends only on the
  tck cycle in which the clear reaches the synchronizers, and the 2.5 ns
  steps cannot show a dependence on the clk phase within it.
- The synchronizer skew is forced only in the RTL (define UOC_SYNC_SKEW),
  only in way 0, by one cycle and for one synchronizer at a time. It
  counts in make tests, not in the sign-off's bench.
- The two points that clear RUN always read 0x0000, since the TAP cannot
  capture BIST_STATUS within a tck cycle of the Update-DR that clears
  RUN, so they can show no fault of that clear.
- The captures around the end of each run (bist_skew_rise) never failed
  on any TAP that was tried, since fail rises at least about 61 ns before
  done there.
- The SRAM model counts a March run at any write to row 0 after an idle
  cycle, so functional writes after the last run could meet the stuck
  bit; the short return to operation at the end of bist_fail passed.
- The sign-off's bench now runs for 45 s, over the 40 s that the sign-off
  command advises, which lengthens its gate-level and mutant runs.
