.. ==========================================================================
.. signoff_2_2.rst : make signoff from clean clones, revision 2.0 layouts
.. ==========================================================================

==========================================
Run signoff_2_2: make signoff, clean clone
==========================================

1. What ran
===========

``make signoff`` ran twice from a clean clone, each time with an empty
build folder and an empty HOME, on 2026-12-28:

- run 1, at the tree of commit 9bf3518 (sign-off configuration's netlist
  built by make final-top; patterns in a second job): 09:02 to 10:47,
  105 minutes, 16 steps passed and 1 failed (dft_checks);
- run 2, at commit 2743897 (fault check and listed-target check as steps
  of their own): 11:30 to 13:15, 105 minutes, 17 steps passed and 1 failed
  (dft_check, open item in signoff/pending).

The test command (``.ci/run`` with CI=true) ran from a clean clone of
9bf3518 beside them and passed its 29 steps in 5,056 s.

2. Results of run 2
===================

=================  =======  ==================================================
Step               Time     Result
=================  =======  ==================================================
build_way          68 s     PASS
build_top          230 s    PASS, with the synthesis of rtl/ (files.synth)
signoff_way        595 s    SIGNOFF OPEN uoc_way, 27 passed; open: goals
signoff_top        1,461 s  SIGNOFF OPEN miyako_uoc, 27 passed; open: drc
                            (M4.W.3, 239 markers), levels, goals; size,
                            equiv and gatesim pass
drc_markers        14 s     PASS
bumps              0 s      PASS
gate               21 s     PASS
layout             37 s     PASS
equivalence        14 s     PASS
flat_timing        351 s    PASS; setup +8.7 ps SS, hold +1.4 ps FF, insertion
                            417.3 ps at SS
netlist_sims       42 s     PASS
mutant_proofs      531 s    PASS
dft_patterns       3,247 s  PASS
dft_check          185 s    FAIL: load_slew40638 A sa0 (AU held_pin) proof
                            undecided, the open item dft_check
dft_targets        1 s      PASS: 5 missed targets, each listed at its figure
dft_bad_inputs     430 s    PASS
dft_cross_check    1,276 s  PASS
stil               799 s    PASS
=================  =======  ==================================================

Every open item of both sign-off runs has its row in signoff/pending. The
sign-off figures equal those of runs/signoff.csv (the clones' copies were
unchanged). The coverage figures are those of dft/misses.txt: stuck-at
flat 98.478%, top 97.936%, partitions 98.718%; transition flat 80.857%,
top 79.222%, partitions 81.583%. Flat setup at SS reads +8.7 ps here
against the +8.8 ps of run top_mend_2_2's record.

3. Byte equality
================

Run 1's clone and the test command's clone gave byte-equal files
(sha256, first 16 digits):

=================================  ================
File (under build/)                sha256
=================================  ================
uoc_way/final.def                  519b70e8092b0526
uoc_way/final.gds                  64e0277545c2c919
uoc_way/final.v                    ef4ea225fb2c2049
miyako_uoc/final.def               4d685711f8d9eeba
miyako_uoc/final.gds               ed5f28301595f9a0
miyako_uoc/final.v                 b01eb26a4a99c10f
miyako_uoc/synth.v                 1769404fa6a79664
miyako_uoc_base/synth.v            da1a2f57c11d1887
dft/flat/faults_sa.txt             24f7250c72356836
dft/flat/faults_tr.txt             1b433ccad8a51ccf
dft/flat/patterns_sa.txt           d1e6cee315311ac8
dft/flat/patterns_tr.txt           617a395fb3288e65
=================================  ================

Run 2's files were not compared.

4. Not run
==========

The fault check's transition set is not reached after its stuck-at
failure (signoff/pending, dft_check). make signoff ends in failure while
that item is open, and the top is not signed off.
