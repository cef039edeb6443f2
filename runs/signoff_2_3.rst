.. ==========================================================================
.. signoff_2_3.rst : make signoff exit status, clean-clone run
.. ==========================================================================

===============================================
Run signoff_2_3: exit status of make signoff
===============================================

1. Cause
========

scripts/signoff.sh ended with a count of passed steps written as a
number, ``[ "$failed" -eq 0 ] && [ "$passed" -eq 19 ]``, while it calls 18
steps, so make signoff could never end in success. The count was one too
high from the commit that added it (9bf3518: 17 steps, 18 required), and
the split of the pattern checks into dft_check and dft_targets (2743897)
raised both by one. Run signoff_2_2 did not show it, because its one
failed step ended the run in failure anyway. scripts/ci.sh held its count
(29) as a number too, right at the time, but wrong again with the next
step added or split.

With stand-in make and signoff commands that only exit 0, the script of
commit d6fe61c printed::

    PASS mutant_proofs              0 s
    18 passed, 0 failed

and exited 1.

2. Fix
======

Both scripts now end with step_tally (scripts/step_tally.sh), which reads
the expected steps from the script's own step calls and passes only when
the results file holds one PASS line for each and no other line. A step
that wrote no line is printed as a MISS line and fails the tally. make
step-scripts runs each script with stand-in commands in three cases, and
make step-scripts-bad shows it failing on the fixed count of 19 and on a
tally of failed steps alone. Both are steps of make ci.

=====================================  ==========================  ==========================
Case (stand-in commands)               Before (d6fe61c)            After (366dd5b)
=====================================  ==========================  ==========================
every step passes                      18 passed, 0 failed;        18 passed, 0 failed, 0
                                       exit 1                      missing of 18 steps; exit 0
make equiv fails                       exit 1                      exit 1, one FAIL line
job of dft-targets-listed ends         exit 1                      exit 1, 4 MISS lines
=====================================  ==========================  ==========================

3. Clean-clone run
==================

``make signoff`` ran from a clean clone of commit 366dd5b, with an empty
build folder and an empty HOME, on 2026-12-28 from 16:32 to 18:17 (105
minutes). It passed 17 of its 18 steps and ended in failure on the open
item dft_check::

    FAIL fault 1239416 load_slew40638 A sa0 AU held_pin: AU, proof under the protocol undecided within the budget
    17 passed, 1 failed, 0 missing of 18 steps

=================  =======  ==================================================
Step               Time     Result
=================  =======  ==================================================
build_way          71 s     PASS
build_top          228 s    PASS
signoff_way        550 s    SIGNOFF OPEN uoc_way, 27 passed; open: goals
signoff_top        1,443 s  SIGNOFF OPEN miyako_uoc, 27 passed; open: drc
                            (M4.W.3, 239 markers), levels, goals
drc_markers        14 s     PASS
bumps              1 s      PASS
gate               21 s     PASS
layout             40 s     PASS
equivalence        12 s     PASS
flat_timing        360 s    PASS; setup +8.7 ps SS, hold +1.4 ps FF, insertion
                            417.3 ps at SS
netlist_sims       47 s     PASS
mutant_proofs      552 s    PASS
dft_patterns       3,274 s  PASS
dft_check          197 s    FAIL on its row in signoff/pending
dft_targets        1 s      PASS: 5 missed targets, each listed at its figure
dft_bad_inputs     436 s    PASS
dft_cross_check    1,310 s  PASS
stil               804 s    PASS
=================  =======  ==================================================

Every open item of both sign-off runs has its row in signoff/pending, and
DRC rule M4.W.3 was tried again under its 'tool:' row with signoff 1.6d,
with the same 239 markers. The sign-off figures equal runs/signoff.csv
(the clone's copy was unchanged). The final DEF, GDS and netlists of both
levels, both syntheses of the top, and both fault and pattern files are
byte-equal to those of run signoff_2_2 (its section 3).

The test command (``.ci/run`` with CI=true) ran from a clean clone of
366dd5b after it (section 5).

4. Not run
==========

The exit status of 0 on a whole run was seen only with stand-in commands,
since the real run still has the failing step dft_check. The tally's
branches for a step with two lines, a line of no called step and a name
called twice were tried by hand on small inputs, and are not part of make
step-scripts.

5. Test command
===============

The test command ran from a clean clone of 366dd5b with an empty build
folder and HOME, from 18:21 to 19:41, and passed in 4,808 s::

    31 passed, 0 failed, 0 missing of 31 steps

Its final DEF and GDS of both levels, the top's final netlist and both
pattern files are byte-equal to those of the make signoff run above.

6. Test command on a full disk, and again
=========================================

The test command's run on a clean clone of 5ca5f3e, on the machine that
also held earlier clones of the project, failed after 3,788 s: step
dft_bad_inputs stopped on "No space left on device" while it wrote a
changed copy of the transition patterns, and the next two steps,
dft_cross_check_bad_input and stil_bad_input, failed too. The excerpt of
that run that was read shows the steps from flow_top to stil_bad_input;
each of them before dft_bad_inputs passed. The disk was held by the
earlier clones, which were removed.

It then ran again from a clean clone of 5ca5f3e with an empty build folder
and HOME, from 20:46 to 22:06, and passed in 4,772 s::

    31 passed, 0 failed, 0 missing of 31 steps

Its build folder, sampled every 20 s, peaked at 27,359,528 KiB (26.1 GiB)
during the pattern checks and ended at 18,425,288 KiB (17.6 GiB). The
twelve files of section 3 of run signoff_2_2 are byte-equal to those
listed there.
