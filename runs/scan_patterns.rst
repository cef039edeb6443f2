.. ==========================================================================
.. scan_patterns.rst : production scan patterns of release 1.2
.. ==========================================================================

=====================================
Production scan patterns, release 1.2
=====================================

The stuck-at and transition pattern sets of release 1.2 were generated and
graded on the final netlists of release 1.1, build/miyako_uoc_eco/final.v
(run eco_1_1, MD5 21ea959f510b4fbccf0f3bd7c50c083f) with
build/uoc_way/final.v in each of the eight instances (run way_route_m6, MD5
23f2b9fa5b60cae1612a35526cfbcc8a). The method is that of the release 1.2
specification, section 17.1, and the protocol that of section 13.5
(dft/protocol.txt). Both sets ran side by side with seed 1105 and six
threads each (make dft-patterns, run scan_patterns_1_2 in runs/runs.csv).

1. Model
========

The flat model holds 156,717 cells on 161,665 nets, with 547 inputs, 687
outputs, 24,006 scan cells in 72 chains, 143 non-scan flops, 73 lockup
latches, 32 clock gates and 48 SRAMs. The chains that the model traced
from the netlists are listed below. Release 1.1 added one flop (MERGE_OFF)
to the APB end of chain 5, so the top has six chains of 1,075 flops where
release 1.0 had five.

==========================  =======  ===============
Chains                      Level    Length (flops)
==========================  =======  ===============
0 to 5                      top      1,075
6 and 7                     top      1,074
two a way                   way      240
six a way                   way      241
==========================  =======  ===============

Of the 143 non-scan flops, 56 are constant after the load (the TAP, held in
reset) and 87 are unknown (the synchronizers, the tck-domain BIST status
and the 24 spare flops). 110 flops are never reached by a clock edge in
test: the 54 TAP flops and the 32 BIST status synchronizers on tck, and
the 24 spare flops, whose clock is tied.

2. Results
==========

The classes of both sets are listed below for the uncollapsed faults,
1,195,220 in each set (828,915 stuck-at and 869,552 transition faults
after collapsing).

=====  ==================================  ==========  ==========
Class  Cause                               Stuck-at    Transition
=====  ==================================  ==========  ==========
DT     simulation                          693,059     448,974
DT     solver                              43,981      29,281
DT     scan path (chain)                   111,080     0
PT     (no credit)                         917         4,561
UD     tied                                5,360       10,576
UD     unused                              4,478       4,120
UD     redundant                           55,226      0
AU     SRAM inputs (ram_in)                129,744     124,241
AU     SRAM read data (ram_x)              63,408      28,998
AU     held pin (held_pin)                 81,624      7,605
AU     synchronizer (nonscan_x)            4,584       623
AU     output not measured (po)            0           7,506
AU     clock pin at speed (clock)          0           52,972
ND     solver budget (aborted)             1,759       257,350
ND     classification budget (not run)     0           218,413
=====  ==================================  ==========  ==========

The coverages by level are listed below. Test coverage is DT / (all - UD)
and fault coverage DT / all.

==========  ==============  ===========  ===========  ===========  ===========
Set         Basis           Test, flat   Fault, flat  Test, top    Test, way
==========  ==============  ===========  ===========  ===========  ===========
stuck-at    uncollapsed     75.04%       70.96%       95.42%       64.01%
stuck-at    collapsed       76.66%       71.18%       94.67%       66.97%
transition  uncollapsed     40.51%       40.01%       60.62%       29.42%
transition  collapsed       32.90%       32.67%       55.37%       20.54%
==========  ==============  ===========  ===========  ===========  ===========

The summaries of both runs end with these lines (build/dft/flat/summary_sa.txt
and summary_tr.txt):

.. code-block:: text

   COVERAGE test 75.04 fault 70.96 uncollapsed
   COVERAGE test 76.66 fault 71.18 collapsed
   PATTERNS random 9472 deterministic 7488 after_compaction 7465

   COVERAGE test 40.51 fault 40.01 uncollapsed
   COVERAGE test 32.90 fault 32.67 collapsed
   PATTERNS random 8640 deterministic 5120 after_compaction 5798

Neither target is met (98% stuck-at, 90% transition), and dft/misses.txt
lists each missed figure. The stuck-at test coverage by unit is listed
below (uncollapsed; the partition units count all eight instances).

=====================  =========  =======  ====================================
Unit                   Faults     Test     Main loss
=====================  =========  =======  ====================================
top.set_state          133,326    96.02%   redundant logic, held pins
top.insert_buffer      111,820    97.15%   redundant logic
top.compaction         81,818     96.97%   redundant logic
top.way_select         26,662     96.85%
top.region_table       21,462     94.41%
top.lookup_port        11,956     99.17%
top.counters           8,284      88.80%   held pins
top.apb                5,848      85.43%   synchronizers
top.tap                2,084      0.66%    not scanned, held in reset
way.rotation           307,400    97.91%
way.write_pipe         290,116    49.56%   SRAM inputs
way.bist               60,992     7.40%    held off in test mode
way.read_pipe          48,440     42.51%   SRAM read data
way.tag_compare        20,448     48.00%   SRAM read data
way.sram               20,832     0.00%    the macros' own pins
way.feedthrough        11,420     100.00%
way.select             6,880      100.00%
=====================  =========  =======  ====================================

The largest undetected groups of the stuck-at set are the write pipe's
SRAM input logic (110,496 faults, AU ram_in), the BIST controller (48,112,
AU held_pin, since test_mode holds bist_start low), the read pipe behind
the SRAM read data (22,816, AU ram_x) and the rotation's logic behind the
partition inputs that the top ties (20,596, UD redundant). In the
transition set the rotation's faults that the solver's 500 conflicts did
not settle lead (144,638 ND aborted), then the SRAM input logic (107,095,
AU ram_in).

3. Patterns and tester time
===========================

The pattern counts and the tester time at 100 MHz shift are listed below.
Every pattern takes 1,075 shift cycles, set by the top's longest chain,
with each unload overlapped with the next load. The balanced figure is
that of the 24,006 scan cells spread over all 72 chains (334 a chain).

==========  ======  =============  ========  ==========  ===========  ===========
Set         Random  Deterministic  Kept      Cycles      Time         Balanced
==========  ======  =============  ========  ==========  ===========  ===========
stuck-at    9,472   7,488          7,465     8,048,347   80.42 ms     25.09 ms
transition  8,640   5,120          5,798     6,257,119   62.47 ms     19.50 ms
==========  ======  =============  ========  ==========  ===========  ===========

The STIL files are 71.6 MB (stuck-at) and 54.9 MB (transition) gzipped.

4. SRAMs as ideal control and observe points
============================================

The stuck-at set was graded again with every SRAM output free and every
SRAM input observed (make dft-ideal), the upper bound of a test-mode bypass.
Its AU ram_in and ram_x faults are then detected, and the test coverage
becomes 92.16% flat (fault coverage 87.14%), 95.42% at the top and 90.39% in
the partitions, with 7,184 patterns. The 81,624 held-pin faults and the
4,582 synchronizer faults remain.

5. Run time
===========

The phases of both runs are listed below in seconds, with six threads
each and both runs side by side.

============  ======  =============  ==============  ==========  =====
Set           Random  Deterministic  Classification  Other       Total
============  ======  =============  ==============  ==========  =====
stuck-at      8       308            290             22          629
transition    13      396            257             32          698
============  ======  =============  ==============  ==========  =====

The stuck-at run peaked at 749 MB and the transition run at 957 MB. The
transition set is bounded to 20 solver rounds and 40,000 classification
solves, so that the run stays near ten minutes. Two-frame problems take 40
to 80 ms a solve, and an unbounded classification was estimated at about
50 minutes.

6. Checks
=========

A second stuck-at run with the same seed and thread count gave byte-equal
pattern and fault files. The generator's checks (make dft-check) found
every expected bit equal to the good machine, as these lines of the
clean-checkout run show:

.. code-block:: text

   CHECK patterns 7465 expected_bits 166420261 mismatches 0
   CHECK faults 1195220 detected_simulated 737040 scan_path 111080 undetectable_classes_proved 59325 failures 0
   CHECK patterns 5798 expected_bits 115391198 mismatches 0
   CHECK faults 1195220 detected_simulated 478255 scan_path 0 undetectable_classes_proved 5904 failures 0

Every DT fault was detected by its pattern and every UD fault proved
again, with 0 failures in both sets. The clean-checkout run (a clone of
main with the flow's outputs of this build) also gave pattern and fault
files equal byte for byte to those of the working build. They fail on a pattern with one
expected bit flipped and on a fault list with a detected fault marked UD
(make dft-check-bad), and the target check fails on a listed miss at the
wrong figure (make dft-targets-bad). The STIL files are read back against
the pattern files by the hand-off's view check.

The gate-level cross-check (make xcheck) ran the final netlists in the
simulator with the kit's cell models, zero-delay, on pattern and fault
files of the same MD5 as these. Its results are listed below.

=========================================  ==================  ==================
Check                                      Stuck-at            Transition
=========================================  ==================  ==================
patterns by parallel load                  7,465               5,798
expected scan cell bits compared           161,829,290         115,391,198
expected output bits compared              4,593,431           none measured
serial load and unload through 72 chains   patterns 0, 2546,   patterns 0, 2546,
                                           3857, 7464 (88,216  3857, 5797 (78,474
                                           bits)               bits)
mismatches                                 0                   0
sampled DT faults injected, mismatching    200 of 200          200 of 200
sampled UD and AU faults mismatching       0 of 30             2 of 30 (AU clock)
=========================================  ==================  ==================

The parallel load drives every scan input of a copy of the netlists
through a select, so one shift edge loads all cells, and the serial loads
run through the same copy with the selects off. The X sources were filled
at random for the verdicts and left unknown in a second run, which gave no
unknown bit where a pattern expects a value. The stuck-at sample of
detected faults held 122 found by simulation, 30 by the solver and 48 on
the scan path, over 27 units. The two AU faults that mismatched are
slow-to-rise faults on flop clock pins, injected as a lost capture edge,
which the generator keeps AU by rule. The check fails on a flipped
expected bit and on tie faults marked detected (make xcheck-bad).

7. Not covered
==============

- The TAP is not tested by scan (AU), and the BIST run through it is
  functional, not graded.
- Stuck-at-0 on a scan flop's SE pin, and stuck-at faults on the first scan
  input of each chain, act only during the shift, which the generator does
  not model. They are AU held_pin (about 24,100 faults) although the
  unload would show most of them, and no separate chain test pattern is
  written.
- Transition faults on clock pins are AU by rule, not by a solve.
- The transition set is limited by the solver's budget, so 40% of its
  faults are ND.
- Timing of the patterns is not simulated. The capture paths are closed
  by static timing in the capture mode, and the gate-level checks are
  zero-delay.
- The structural screen that rules out faults before the solver has no
  check of its own beyond the generator's self-check.

8. Continuous integration
=========================

The release 1.2 steps of the CI test command ran on a clean clone of main
at commit 42c9ee3, with an empty HOME, reusing the flow's outputs of this
build, so that the full flow was not repeated. Every step passed:

.. code-block:: text

   PASS dft_engine                      16 s
   PASS eco_top_build                   84 s
   PASS dft_patterns                   521 s
   PASS stil                            78 s
   PASS dft_checks                      92 s
   PASS dft_bad_inputs                  83 s
   PASS dft_cross_check               1121 s
   PASS dft_cross_check_bad_input      312 s
   PASS stil_bad_input                 256 s

The later commits change documents only. The whole CI test command then
ran on the landing of commit 2ea41a9 and passed in 5,835 s (97 minutes).

9. Survivors of the second mutant draw
======================================

The testbench patch (eco/merge_off_tb.patch) gained back-to-back APB
transfers and a test in the registers run: FLUSH, then FLUSH with SNAPSHOT
in the next transfer, while lookups wait behind the walk (doc/design_review.rst,
E10, and the rule added to the MIYAKO-UOC interface specification, section
8.1). The sign-off command's checks were run again at commit 1d29968 on the
working build:

.. code-block:: text

   signoff run signoff/miyako_uoc_eco.toml --only lock,design,bench,coverage,mutants
   PASS  bench        17 of 17 items passed, 185 s
   PASS  coverage     3 of 3 items passed, 252 s
   PASS  mutants      2 of 2 items passed, 511 s
     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/miyako_uoc_eco.toml --only mutants --seed 2
   PASS  mutants      2 of 2 items passed, 591 s
     all      90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     11,all,caught,test=registers, ... u_apb_regs.u_snap_request.taken_earlier
     note: survivor 24 ... inverted at pin A1 of u_apb_clock_mux.u_mux
     note: survivor 27 ... u_core.u_compaction.place_used
     note: survivor 29 ... u_core.u_compaction.head_room[3] stuck at 0

   signoff run signoff/miyako_uoc_eco.toml --only gatesim
   PASS  gatesim      24 of 24 items passed, 279 s

In the registers run the design ends the second write after 4 wait cycles,
with 23 lookups answered before it ends, and its copies hold the 739 misses
counted before the walk; mutant 11 takes 9 wait cycles and its copies read
781 misses. Survivors 27 and 29 are proved to change no output where it is
read (make mutant-proofs); survivor 24 stayed open at that commit (E9; the
test of section 11 catches it).

10. Clean checkout
==================

``make signoff`` ran from a clean clone of commit 1d29968 with an empty
build folder and an empty HOME, in 5,662 s (94 minutes) on this machine.
It rebuilt both releases' layouts and then ran the sign-off, the own checks
and the production test steps; every step passed. The step lines are
listed below as the script printed them.

.. code-block:: text

   PASS build_way                 68 s
   PASS build_top                352 s
   PASS release_1_0                3 s
   PASS build_eco                179 s
   PASS signoff_way              299 s
   PASS signoff_eco             1310 s
   PASS drc_markers               19 s
   PASS bumps                      1 s
   PASS gate_way                   5 s
   PASS layout_way                 7 s
   PASS equivalence               13 s
   PASS eco_checks               351 s
   PASS dft_patterns             886 s
   PASS dft_checks                77 s
   PASS dft_bad_inputs            70 s
   PASS dft_cross_check         1172 s
   PASS stil                     285 s
   PASS mutant_proofs            565 s
   18 passed, 0 failed

The partition's whole run ended ``SIGNOFF PASS uoc_way: 28 passed`` and the
ECO top's ``SIGNOFF OPEN miyako_uoc-eco (not signed off): 29 passed; open:
drc``, with the record check passing on 24 figures. DRC rule M4.W.3 read
837 markers, as before, and the marker check passed on all of them
(signoff/pending). The final DEF and GDS of both levels have the same
sha256 as the working build's (ECO top 11b33d00816eb64e... and
fb1c7008b0f5520b..., partition d7c51d602186c592... and
f0190175d06ef14c...), and the stuck-at and transition pattern and fault
files are byte-equal to the working build's; the summaries differ only in
their run-time lines.

The test command of continuous integration (.ci/run with CI=true and an
empty HOME) ran on another clean clone of commit 1d29968 with an empty
build folder at the same time: 34 passed, 0 failed, in 6,143 s (102
minutes). Its release 1.2 steps were dft_engine (16 s), eco_top_build
(172 s), dft_patterns (576 s), dft_checks (77 s), dft_bad_inputs (71 s),
dft_cross_check (891 s), dft_cross_check_bad_input (232 s) and
stil_bad_input (211 s), and eco_function, which runs the new bench test,
took 409 s. The later commits change documents and the reason text of
the pending DRC row only.

11. Survivor 24 of the second draw
==================================

The MIYAKO-UOC interface specification gained two rules that state what the
release 1.1 design does: in test_mode edge C of a CTRL write is the clk
edge after the one that ends the write (section 4.5), and a lookup
accepted at edge C+2 or earlier sees the old value of CTRL.ENABLE, one at
C+3 either value, and one at C+4 or later the new value (section 8.1). The
testbench patch (eco/merge_off_tb.patch) gained a probe that looks up a
cached key at every edge while ENABLE is written to 0 and back to 1 and
judges each response by the edge at which its lookup was accepted. It runs
at the end of the capture run, in test_mode, and at the end of the
placement run, with six writes whose pclk edge falls 0.07 to 0.73 ns
before their edge C (computed from the edge numbers that the run prints
and the two clocks' start and period); at the end, so that the steps
before it keep their timing (doc/design_review.rst, E9). As for MERGE_OFF,
the bench takes edge C as the first clk edge after the pclk edge: it does
not model the up to 300 ps by which the clk tree lags the pclk tree
(section 4.5), which the simulation of the RTL does not have. A first
version that ran the probe in the middle of the placement run let mutant
30 of the sign-off draw survive, because that mutant shows only in the
timing of the steps after it; it was not kept.

Probe lines of the capture run on the design and on mutant 24 (scratch
builds of the bench, the mutant from the sign-off command's seed 2 draw):

.. code-block:: text

   design:    write of 0, C = edge 3102: C-2 hit C-1 hit C+0 hit C+1 hit C+2 hit C+3 miss C+4 miss
   mutant 24: write of 0, C = edge 3096: C-2 hit C-1 hit C+0 hit C+1 hit C+2 miss C+3 miss C+4 miss
   mutant 24: ERROR ... lookup accepted at edge C+2 sees ENABLE 0, the old value is 1

The sign-off command's checks were run again on the working build at
commit fa47ca4, which holds this patch:

.. code-block:: text

   signoff run signoff/miyako_uoc_eco.toml --only lock,design,bench,coverage,mutants
   PASS  bench        17 of 17 items passed, 166 s
   PASS  coverage     3 of 3 items passed, 212 s
   PASS  mutants      2 of 2 items passed, 462 s
     all      100 % (at least 85), 30 of 30 caught (1 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

   signoff run signoff/miyako_uoc_eco.toml --only mutants --seed 2
   PASS  mutants      2 of 2 items passed, 541 s
     all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
     control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
     24,all,caught,test=capture, ... inverted at pin A1 of u_apb_clock_mux.u_mux
     note: survivor 27 ... u_core.u_compaction.place_used
     note: survivor 29 ... u_core.u_compaction.head_room[3] stuck at 0

   signoff run signoff/miyako_uoc_eco.toml --only gatesim
   PASS  gatesim      24 of 24 items passed, 236 s

Every survivor of the second draw is now caught by a test (11, 14, 24) or
proved to change no output where it is read (27, 29; make mutant-proofs).
The probe judges the ENABLE edge of lookups only; the edge from which
beats are dropped is not given to the cycle by the specification, and the
bench does not check it.

``make signoff`` ran again from a clean clone of commit d2ca653, which holds
the probe, with an empty build folder and an empty HOME: 18 passed, 0
failed, in 5,153 s (86 minutes). The ECO top's whole run ended SIGNOFF OPEN
with only DRC rule M4.W.3 open (837 markers, unchanged; the marker check
passed), and the partition's SIGNOFF PASS. The final DEF and GDS of both
levels have the same sha256 as before (ECO top 11b33d00816eb64e... and
fb1c7008b0f5520b..., partition d7c51d602186c592... and f0190175d06ef14c...),
and the flat block's stuck-at and transition pattern and fault files are
byte-equal to the working build's; the summaries differ only in their
run-time and memory lines. The CI test command (.ci/run with CI=true and an
empty HOME) ran on another clean clone of d2ca653 at the same time: 34
passed, 0 failed, in 5,602 s (93 minutes), with eco_function, which runs the
bench with the probe, in 370 s.
