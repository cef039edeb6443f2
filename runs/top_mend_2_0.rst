.. ==========================================================================
.. top_mend_2_0.rst : top layout with the BIST_STATUS and SNAPSHOT mends
.. ==========================================================================

================================================
Top level, BIST_STATUS and SNAPSHOT mends
================================================

Two faults of the top's RTL were mended after the RTL freeze of revision
2.0, and the top was laid out again from synthesis with the same scripts,
outline and partition. The run is top_mend_2_0 in runs/runs.csv. The
partition's RTL did not change, and its layout was rebuilt from the same
inputs.

1. Faults and mends
===================

BIST_STATUS was 2 x WAYS bits long, with the fail bits directly above the
done bits (rtl/uoc_tap.sv). At WAYS = 8 that is the 16-bit register of the
MIYAKO-UOC interface specification, section 8.2, but at WAYS = 5 a 32-bit
scan with 0xa5c3 shifted in read 0x02970c00, and a 16-bit tester read put
the fail bits of ways 0 to 2 into the done field. The register is now 16
bits at every WAYS, with done of way w at bit w, fail at bit 8 + w, and 0
in the bits of ways that are not built. At WAYS = 8 the captured word is
the same as before.

rst_n alone cleared snap_ack and the held copy of the counters
(rtl/uoc_counters.sv) while snap_req was still high and the APB side's
synchronizer still carried the acknowledge. The APB side then loaded the
cleared copy, so a SNAPSHOT taken before the reset read 0, and near the
boundary the clear could land within 160 ps of the pclk edge that loads
the 128 copy flops. snap_ack now falls in reset only once snap_req is low,
no snapshot is taken while the core domain is in reset, and the copy has
no reset. The assertion copy_held holds the copy still at every edge at
which snap_req and snap_ack are both high.

The tests that show both faults are in runs/tests_2_0.rst, section 8.

2. Layout
=========

The top was synthesized from the mended RTL and run through every stage of
flow/miyako_uoc.mk, the routed hold rounds included, with no change to a
script or setting. The figures are listed below, in ps, against the run at
the frozen RTL (runs/top_trial_2_0.rst, section 9).

==============================  ======================  ======================
Figure                          top_freeze_2_0          top_mend_2_0
==============================  ======================  ======================
synthesized cells (sign-off)    38,938                  38,585
placed WNS (SS)                 0.0                     +37.5
global route WNS (SS, func)     -9.3                    -60.5 before repair,
                                                        -9.8 after it
global route overflow           6                       4
sign-off setup, every mode      +21.9 (SS)              +13.7 (SS)
sign-off hold, every mode       +15.1 (FF)              +15.3 (FF)
flat setup and hold             +9.5 (SS), +4.0 (FF)    +9.2 (SS), +2.1 (FF)
insertion delay (flat, SS)      414.1 at most           417.3 at most
IR drop (sign-off, estimate)    VSS 1.33%, VDD 1.05%    VSS 1.81%, VDD 1.46%
workload power (sign-off)       271.0 mW                270.7 mW
router violations               0                       0
cells placed, cell area         58,677, 7,808.9 um2     58,921, 7,822.0 um2
scan chains                     1,076 to 1,078          1,077 each
SLVT share                      0.3%                    0.4%
==============================  ======================  ======================

The snapshot mend removes the reset gating of the 128 copy flops and adds
the reset term to snap_ack and to the take, so the top lost 353 cells in
synthesis. The worst setup path of the sign-off run goes from a
partition's select data output to the micro-op output register
(g_way[0].u_way/sel_data_out[379] to u_core.u_row_select.uop_data[379]).
The IR drop grew by about half a percentage point, with its worst point
at the clock buffer clkbuf_10_1__f_clk in the east column (369.4, 194.7
um), and stays within its 2.0% limit.

3. Sign-off
===========

The partition's whole run (``signoff run signoff/uoc_way.toml --record``,
15 minutes) was made first, since the level check needs a run of its own
on the partition's GDS, and it ended as before, in SIGNOFF OPEN with only
the outline goal open. The top's whole run (``signoff run
signoff/miyako_uoc.toml --record``, 28 minutes) ended in SIGNOFF OPEN, with
the lines below. DRC is open only on M4.W.3, whose 239 markers ``make
drc-markers-top`` finds all to be the partitions' M4 supply via shapes
inside the SRAMs' supply pins, as the 'tool:' row of signoff/pending says.
The level check is open because the partition's run is open on its
outline goal, and the top's outline goal is open in the same way. The
mutant draw of the whole run caught 30 of 30, and 20 of 20 in control
logic.

.. code-block:: text

   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 239 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   OPEN  levels       0 of 1 items passed
           fail uoc_way: build/signoff/uoc_way/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.0178e+05 (at most 95773) [open: revision 2.0 outline ...]
   SIGNOFF OPEN miyako_uoc (not signed off): 26 passed; open: drc, levels, goals

The first whole run of the top on this layout failed the design check
(bench/parameters: the testbench set the DUT's WAYS), and its gatesim,
mutants and power checks could not build the bench, since the netlists
have no WAYS. The testbench now sets WAYS only in runs at another WAYS
(define UOC_WAYS). The second, made before the partition's run, failed the level check ("no run of its own has judged
this GDS") and counted no partition power (13.8 mW). The run above wrote
the top's figures into runs/signoff.csv.

4. Production patterns
======================

Both pattern sets were generated again on the new top netlist with the
unchanged partition (make dft-patterns, seeds and budgets unchanged). The
figures of test coverage, with DB counted as detected, are listed below
against those of the frozen netlists (runs/trial_grading_2_0.rst, section
11).

==========================  ==============  ==============  ========
Set, scope                  Frozen          Mended          Target
==========================  ==============  ==============  ========
stuck-at, flat              98.456%         98.493%         98%
stuck-at, flat collapsed    98.210%         98.258%         98%
stuck-at, top               97.872%         97.985%         98%
stuck-at, partitions        98.714%         98.718%         98%
transition, flat            80.580%         80.868%         90%
transition, flat collapsed  75.407%         75.753%         90%
transition, top             78.316%         79.257%         90%
transition, partitions      81.583%         81.583%         90%
stuck-at patterns           11,020          11,022
transition patterns         26,561          26,599
transition ND, all faults   1.42%           1.05%           1%
==========================  ==============  ==============  ========

The top's stuck-at figure still misses its target, by 61 faults of
401,819, and the transition figures miss theirs, with the causes listed in
dft/misses.txt. No attempt at either was made on this netlist.

The checks of the patterns on the new netlists gave the results below.

- The generator's fault check (make dft-check) passes on the stuck-at set,
  with 0 mismatches in 328,091,874 expected bits and 0 failures in its
  sample of 200 AU faults. On the transition set its pattern check passes
  (0 mismatches in 790,841,468 bits), and the fault check fails with 2
  proofs undecided within 20,000 conflicts (6 on the frozen netlists), as
  the row dft_check of signoff/pending lists.
- The gate-level cross-check (make xcheck) matched every expected bit of
  both sets and every sampled fault class.
- The STIL files take 118.97 ms (stuck-at) and 287.09 ms (transition) at
  100 MHz shift.

5. Not run
==========

No attempt at the missed coverage targets was made on the new netlists,
and the second pass over the aborted faults was not repeated. The proofs
of the surviving mutants (make mutant-proofs) were not run again, since
the files that they read did not change. The partition's sign-off draw
ran in its whole run (28 of 30, 20 of 20, as before), and the top's seed 2
draw is in runs/tests_2_0.rst, section 8. ``make signoff`` was not run as
one script from a clean clone; its steps ran one by one in the working
build.

The test command (README, section 3) ran from a clean clone of commit
cbd2062 with an empty build folder. It passed every step up to the
pattern chain's bad inputs, and both routed DEF files were byte-equal to
the working build's. The patterns took 69 minutes (dft_patterns, 4,156 s)
and the cross-check had started after 113 minutes, so the rest of that
order would have run past CI's 180-minute limit. The run was stopped
there, and the remaining steps ran in the same clone: the bad inputs of
the pattern chain, the cross-check (make -j 2 xcheck, 2,428 s), its bad
input and the STIL bad inputs side by side, as scripts/ci.sh now runs
them, then the hand-off and its bad input. The whole test command in the
new order of scripts/ci.sh was not run from a clean clone.
