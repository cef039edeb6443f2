.. ==========================================================================
.. trial_grading_2_0.rst : trial grading of the revision 2.0 scan patterns
.. ==========================================================================

=========================================
Trial grading of the scan patterns, 2.0
=========================================

Both production pattern sets were generated and graded on the first routed
netlists of revision 2.0: the top level build/miyako_uoc/final.v (MD5
8e73fd6b09878c916260b68c13758e94) with the partition build/uoc_way/final.v
(MD5 504d36b2f176a9fff9f4e446b524bdf4) in each of the eight instances,
copied into build/rev2_dft/rev2 before the run. These are trial layouts,
not the layouts of a release, and their timing was not closed when they
were written. The runs used seed 1105 and six threads, one set after the
other, with the command below. The stuck-at figures are those of the run
with the protocol of this revision (rst_n, apb_psel and apb_paddr held in
both sets, 03:36 to 03:48). The transition figures come from the complete
run before apb_psel was held (02:55 to 03:34); its run with the new
protocol was stopped for lack of time.

.. code-block:: text

   make dft-patterns DFT_BUILD=build/rev2_dft/r2 \
     DFT_TOP_NETLIST=build/rev2_dft/rev2/top_final.v \
     DFT_WAY_NETLIST=build/rev2_dft/rev2/way_final.v

The stuck-at set reaches its flat target (98.22% against 98%) once the
faults that only the BIST run detects are counted, and misses the
collapsed flat figure and the top's. The transition set misses every
target. The figures follow.

1. Model
========

The flat model holds 182,748 cells on 187,701 nets, with 29,152 scan cells
in 72 chains, 157 non-scan flops, 73 lockup latches, 88 clock gates and 48
SRAMs. The chains that the model traced are listed below. Every new flop
of the revision (the 624 collar flops, the 16 observe flops and the BIST
select flop of each partition, and the scanned synchronizers at the top)
is on a chain.

==========================  =======  ===============
Chains                      Level    Length (flops)
==========================  =======  ===============
0 to 7                      top      1,076 to 1,078
eight a way                 way      320 or 321
==========================  =======  ===============

Of the 157 non-scan flops, 54 are constant after the load (the TAP, held in
reset) and 103 are unknown: the 32 BIST status synchronizers on tck, the
reset synchronizers, and the spare flops of both levels, whose clocks are
tied.

2. What changed in the generator
================================

The method is that of release 1.2 (MIYAKO-UOC design specification,
section 17.1) with the changes below.

- Each set starts with a chain test, two loads of 0011 in every chain with
  no capture between, so that the second load unloads the first. The
  generator simulates the shift of the whole flat model through it. A scan
  path point that no capture's unload shows, the path from each scan input
  to its first cell, and a scan enable stuck at 0 are then graded by the
  chain test (DT, cause shift). The STIL writer puts the chain test ahead
  of the first pattern and the read-back checks it.
- The faults that scan cannot reach and the BIST run detects form the new
  class DB (section 5). Test coverage counts DT and DB, and the summaries
  give the scan-only figure beside it (lines SCAN).
- A fault that no step of the classification makes testable is first
  proved with every source free, so that a redundant fault costs one solve.
  The transition proof now frees the second frame's state as well (review
  row T1), and a fault that only the launch from capture blocks is AU,
  cause launch.
- The transition run takes the stuck-at classes of the same model as a
  screen. Its second frame is a stuck-at test under pins no freer than the
  stuck-at protocol's, so a transition fault whose stuck-at twin is UD is
  UD, one whose twin is AU (other than for a non-scan flop) is untestable,
  and one whose twin and opposite twin have capture tests has a test with
  every source free and needs no proof. The transition run therefore
  follows the stuck-at run.
- The transition set is generated until every target has been tried (no
  round limit). Its aborted faults stay ND.
- An unconnected input pin of an SRAM is UD unused rather than redundant,
  and the fault check also simulates every PT fault and re-solves a drawn
  sample of 200 AU faults (review rows T11 and T8).

3. Results by class
===================

The classes of both sets are listed below for the uncollapsed faults,
1,376,204 in each set (959,486 stuck-at and 991,164 transition faults
after collapsing).

=====  ==================================  ==========  ==========
Class  Cause                               Stuck-at    Transition
=====  ==================================  ==========  ==========
DT     simulation and solver               1,062,961   987,600
DT     scan path (chain)                   136,406     0
DT     chain test (shift)                  25,994      0
DB     BIST run (bist)                     50,008      21,472
PT     (no credit)                         579         0
UD     tied and unused                     13,020      20,314
UD     redundant                           64,709      64,196
AU     held pin (held_pin)                 17,394      43,776
AU     inputs between the pulses           0           104,452
AU     launch from capture (launch)        0           26,819
AU     clock pin at speed (clock)          0           64,384
AU     SRAM inputs, outputs, synchronizer  3,826       29,954
ND     solver budget (aborted)             1,307       13,237
=====  ==================================  ==========  ==========

The transition set's ND faults are 0.96% of all its faults, within the 1%
that generation runs to. The figures are from the summary lines of the runs (summary_sa.txt and
summary_tr.txt in build/rev2_dft/r2/flat).

4. Coverage
===========

The coverages by scope are listed below, against release 1.2 (run
scan_patterns_1_2). Test coverage is (DT + DB) / (all - UD); the scan
column leaves DB out. Release 1.2 had no DB class.

==========  ===========  ===========  ===========  ===========  ===========
Set         Scope        Release 1.2  2.0 scan     2.0 with DB  Target
==========  ===========  ===========  ===========  ===========  ===========
stuck-at    flat         75.04%       94.37%       98.22%       98%
stuck-at    flat, coll.  76.66%       94.49%       97.91%       98%
stuck-at    top          95.42%       97.08%       97.08%       98%
stuck-at    way          64.01%       93.16%       98.73%       98%
transition  flat         40.51%       76.46%       78.12%       90%
transition  flat, coll.  32.90%       72.64%       73.81%       90%
transition  top          60.62%       75.25%       75.25%       90%
transition  way          29.42%       77.00%       79.41%       90%
==========  ===========  ===========  ===========  ===========  ===========

The scan figures of the partitions are computed from the class counts of
the LEVEL lines with DB left out.

The target check (make dft-targets) gives these lines:

.. code-block:: text

   TARGET sa flat uncollapsed test 98.221 98.00 MET
   TARGET sa flat collapsed test 97.913 98.00 MISSED
   TARGET sa top uncollapsed test 97.079 98.00 MISSED
   TARGET sa way uncollapsed test 98.731 98.00 MET
   TARGET tr flat uncollapsed test 78.120 90.00 MISSED
   TARGET tr flat collapsed test 73.806 90.00 MISSED
   TARGET tr top uncollapsed test 75.246 90.00 MISSED
   TARGET tr way uncollapsed test 79.410 90.00 MISSED

The stuck-at test coverage of the main units is listed below (uncollapsed;
the partition units count all eight instances).

==================  =========  =======  =======================================
Unit                Faults     Test     Main loss
==================  =========  =======  =======================================
top.set_state       132,614    97.33%   scan enable stuck at 0 that the chain
                                        test does not show, ND (aborted)
top.insert_buffer   111,382    98.25%   scan enable stuck at 0 (AU held_pin)
top.compaction      83,038     99.01%   ND (aborted)
top.region_table    19,430     96.72%   scan enable stuck at 0
top.tap             2,114      0.80%    not scanned, held in reset
top.sync            854        42.24%   tck-domain BIST status synchronizers
way.rotation        308,760    99.79%
way.write_pipe      310,448    99.52%
way.read_pipe       125,792    94.50%   collar select stuck at test mode
                                        (AU held_pin, BIST shows X)
way.bist            70,176     99.49%
way.collar          49,920     98.14%   clock gate enable stuck at 1
way.tag_compare     31,120     97.12%   collar select stuck at test mode
way.sram            20,832     98.62%   20,544 DB, 288 AU (clock, enable)
==================  =========  =======  =======================================

In the transition set the partitions' read pipe (57.32%), collar (40.00%) and
SRAM pins (50.92%) and the top's way select (64.28%) and set state
(73.74%) lose most. The largest groups are the inputs held between the
pulses (104,452 faults AU pi_launch, mainly the fill and lookup ports that
the write pipe and rotation read), the clock pins (64,384, AU by rule),
the read pipe behind the collar that only the launch from capture blocks
(18,176 AU launch) and the rotation's redundant logic (20,744 UD).

5. BIST fault simulation
========================

The BIST run is simulated on the partition's own model
(build/rev2_dft/r2/way/model.txt) in bist mode, as dft/bist.txt gives the
pins: test_mode 0, scan_en 0, fill_en 0, rst high for eight cycles and
bist_start rising at cycle 12, every other input unknown. The simulator is
a cycle simulation in three values, 63 faults a pass beside the good
machine, with each SRAM behaving as the project's models do: a write on
ce_in and we_in, a read into the output register on ce_in without we_in,
at the clock edge. Stuck-at faults are zero delay. A transition fault
holds its pin's old value for the cycle after a slow change, so it shows
where a March read or write samples the pin in the cycle after it
changes. The good machine sets bist_done after 655 cycles with bist_fail
low, and a fault is DB only where bist_fail is 1, a known value, at the
end of the run. An unknown bist_fail gives no credit.

The faults simulated are every pin of the six macros, the read data legs
up to the first gate with more than one input (the collar mux, as
synthesis built it), and that gate's pins on the test_mode net. The
results per partition are listed below.

=====================  ===========  ==========  ===========  ===========
Faults                 Set          Simulated   DB           Unknown
=====================  ===========  ==========  ===========  ===========
64x256 macro pins      stuck-at     2,084       2,072        10
64x28 macro pins       stuck-at     520         496          20
read data legs         stuck-at     1,334       1,324        0
collar select legs     stuck-at     3,718       1,235        624
64x256 macro pins      transition   2,080       1,050        4
64x28 macro pins       transition   512         276          8
read data legs         transition   1,334       1,324        0
collar select legs     transition   3,718       0            0
=====================  ===========  ==========  ===========  ===========

The undetected macro pins are the clock, ce_in and we_in stuck-at faults,
whose faulty machine never writes or never reads, so its read data stays
unknown in three values (a real part would read a constant and fail), and
ce_in stuck at 1, which the March does not see. The transition faults that
the BIST misses are the write data pins (624 a partition, each way): the
March writes solid backgrounds, so the write data changes only at the
start of an element, a cycle ahead of the first write. In the flat grading
the partition's verdicts apply to the same cells of all eight instances,
and a collapsed class whose scan class is AU or PT becomes DB when one of
its faults is detected.

The check fails on a bad input. With the fail flop loading test_mode (held
at 0) in place of the compare (tests/cases/dft_bist_compare_cut.sed on the
partition netlist), the run detects nothing and stops:

.. code-block:: text

   atpg: FAIL the BIST run detects none of 7656 faults: its compare does not reach the fail output

6. Patterns and tester time
===========================

The pattern counts and the tester time at 100 MHz shift are listed below.
Every load takes 1,078 shift cycles, set by the top's longest chain, with
each unload overlapped with the next load, and the two loads of the chain
test are included.

==========  ======  =============  ========  ==========  ===========  ===========
Set         Random  Deterministic  Kept      Cycles      Time         Release 1.2
==========  ======  =============  ========  ==========  ===========  ===========
stuck-at    8,256   10,752         11,151    12,057,469  120.47 ms    7,465, 80.42 ms
transition  9,920   27,968         26,365    28,530,168  284.82 ms    5,798, 62.47 ms
==========  ======  =============  ========  ==========  ===========  ===========

The cubes of one pattern are merged only where their inputs are disjoint,
and reverse-order fault simulation drops the patterns that detect nothing
first. Merging cubes that overlap with compatible values was not built,
and the transition count grows with the coverage, so its tester time is
about 4.6 times release 1.2's.

7. Run time
===========

The phases of both runs are listed below in seconds, with six threads,
one run after the other on a machine shared with layout runs.

==========  ======  =============  ==============  ===========  =====
Set         Random  Deterministic  Classification  Other        Total
==========  ======  =============  ==============  ===========  =====
stuck-at    4       235            371             82           692
transition  10      1,105          1,131           64           2,310
==========  ======  =============  ==============  ===========  =====

The stuck-at run includes the chain test's shift simulation (61 s). The
transition run follows the stuck-at run, since it reads its classes, so
make dft-patterns now takes about 50 minutes with six threads, against
about 10 in release 1.2. The transition classification spends its whole
budget of 400,000 solves on causes (a first attempt with 100,000 ended its
classification in about 3 minutes, with the causes of the rest taken from
the last release that they depend on), so the budget is the lever for a
run that CI can afford. The transition run peaked at 1,017 MB.

8. Targets missed and their causes
==================================

The causes are listed by class and unit below, with what the RTL could
change before the freeze.

- Stuck-at, top (97.08%). A scan enable stuck at 0 leaves about 6,900 faults AU
  held_pin: the chain test shows it only where the analysis proves a
  difference, and it takes every cell after the faulty one as unknown, so
  hold registers of the set state and insertion buffer are not shown. This
  is the generator's pessimism, not a design fault. The TAP (1,987 AU,
  held in reset by trst_n and not scanned, so its functional sequence is
  not graded) and the tck-domain BIST status synchronizers (481 AU) follow.
  The RTL could release the TAP by a scanned test reset, at the cost of
  the TAP's own test control.
- Stuck-at, flat collapsed (97.91%). As above, and the collar select
  stuck at test mode in the partitions (test_mode tree stuck at 1, 5,328
  faults): in the BIST run the collar flops are clock-gated off and hold
  unknown values, so the fault shows only as an unknown fail. Enabling the
  collar clock gate in bist mode as well (enable test_mode or the BIST
  select) makes the collar follow the BIST write data, and the March then
  reads that data in place of the macro's.
- Transition, every scope. The inputs held between the pulses (104,452
  AU pi_launch) need a launch from the ports, which launch-off-capture
  does not give. The clock pins (64,384) are AU by rule. The launch from
  capture blocks 26,819 more (AU launch), mainly the read pipe behind the
  collar, whose flops load the write data every cycle. The APB registers
  are held in reset by presetn in the transition set (5,618 AU). The
  partitions' SRAM write data pins stay AU because the March writes solid
  backgrounds: a background that alternates from one address to the next
  would launch the write data at speed on every write. 13,101 of the
  top's faults are ND (aborted), mainly in the set state and compaction.

9. Checks and what was not run
==============================

The following ran on these netlists and passed: the generator's unit
checks with their bad inputs (make dft-engine-test: the chain test, the AU
sample, the screen by the stuck-at classes), the target check and its
listed form (dft/coverage.py with dft/misses.txt, the lines above), the
listed form's bad input (tests/cases/dft_misses_first_figure.sed, which
fails with "MISMATCH sa flat collapsed test listed at 70.00"), and the BIST
run's bad input (section 5). The STIL writer and its read-back were run
with the chain test on the first three patterns of the release 1.2
stuck-at set (8 of 8 checks passed), and fail on an inverted chain test
bit (tests/cases/dft_stil_chain_test_bit.sed).

The following were not run on the revision 2.0 netlists: the generator's
checks of the full pattern and fault files (make dft-check and
dft-check-bad), the STIL files of both sets and their bad inputs (make
stil stil-bad), the gate-level cross-check (make xcheck xcheck-bad), and
the transition set with the protocol of this revision. The gate-level
cross-check does not simulate the chain test; its detections (cause shift)
are left out of its draw. The BIST fault simulation is zero delay for
stuck-at faults and cycle-based for transition faults, and it was not
cross-checked in the simulator.

10. Grading of the frozen netlists
==================================

Sections 1 to 9 describe the first grading, on the first routed netlists,
whose BIST controller did not yet complement the write data during reads
and whose transition run came before rst_n, apb_psel and apb_paddr were
held in both sets. Both sets were then generated again with the same
generator on the routed netlists of the frozen RTL (top MD5
38a7e28247ee0afc70f39534e6adee7a, partition MD5
02ef41ce345b4895da9090924c28d6c0), with ``make -j 2 dft-models
dft-patterns`` in the default build folder, seed 1105 and six threads, on a
machine shared with sign-off and CI runs. dft/misses.txt holds these
figures, and ``make dft-targets-listed`` passes on them. The target check
gives the lines below.

.. code-block:: text

   TARGET sa flat uncollapsed test 98.213 98.00 MET
   TARGET sa flat collapsed test 97.858 98.00 MISSED
   TARGET sa top uncollapsed test 97.172 98.00 MISSED
   TARGET sa way uncollapsed test 98.673 98.00 MET
   TARGET tr flat uncollapsed test 79.070 90.00 MISSED
   TARGET tr flat collapsed test 74.440 90.00 MISSED
   TARGET tr top uncollapsed test 73.396 90.00 MISSED
   TARGET tr way uncollapsed test 81.583 90.00 MISSED

The coverages by level are listed below (uncollapsed, DB counted), with the
scan-only figure of the flat model.

==========  ===========  ===========  ===========  ===========  =============
Set         Flat         Flat, scan   Top          Partitions   DB faults
                         only
==========  ===========  ===========  ===========  ===========  =============
stuck-at    98.21%       94.65%       97.17%       98.67%       46,584
transition  79.07%       76.24%       73.40%       81.58%       36,816
==========  ===========  ===========  ===========  ===========  =============

The transition classes that hold the figure down are AU pi_launch
(104,244: inputs held between the pulses), AU clock (64,512: clock pins by
rule), AU held_pin (42,360), AU launch (27,191) and AU po (11,267), with
19,916 ND (aborted). ND is 1.44% of all faults, over the 1% that the
transition run should reach: holding rst_n in both sets left more faults
that the solver aborts in the top's set state and compaction. The stuck-at
set has 1,255 ND (0.09%).

The pattern counts are listed below. The tester time is derived from the
counts with the cycles a pattern of the first grading (1,081.3 for
stuck-at and 1,082.1 for transition, at 10 ns a shift cycle), since the
STIL files of this run were not written.

==========  ======  =============  ========  ===================  ===========
Set         Random  Deterministic  Kept      Tester time          Release 1.2
==========  ======  =============  ========  ===================  ===========
stuck-at    7,168   10,624         11,020    about 119.2 ms       7,465, 80.42 ms
transition  10,496  26,944         25,524    about 276.2 ms       5,798, 62.47 ms
==========  ======  =============  ========  ===================  ===========

Both counts exceed release 1.2's: the collar, the observe flops, the
freed BIST logic and the scanned synchronizers make far more faults
testable (the transition set detects 992,904 faults as DT), and the
compaction merges only cubes with disjoint inputs. The run took 1,224 s
for the stuck-at set and 2,945 s for the transition
set (phases in the summaries), about 70 minutes in all on the shared
machine.

The generator's fault check (``make dft-check``) was run on these results.
Its pattern check of the stuck-at set passed (0 mismatches in 328,032,340
expected bits), and its fault check failed on one fault: of the 200
sampled AU faults, load_slew43654 A stuck-at 0 (AU held_pin) got no proof
under the protocol within the check's 20,000 conflicts. The generator
gives a fault that its classification budget leaves open the cause of the
last release it depends on, so such a class is not proved. The check
stays failing and is listed in signoff/pending. It runs in make signoff,
and CI runs the listed-target check alone on these results.

The fault check of the transition set was started and did not finish,
because the build disk filled during it, so that set's classes were not
checked again on these results.

11. Further attempts at the targets
===================================

The transition set missed every target after the first attempt (section
10), and the stuck-at set missed two. Two more attempts at the transition
target and one more at the stuck-at targets were made on the same frozen
netlists, with seed 1105 and six threads on a machine shared with CI and
sign-off runs.

11.1 Launch from the ports
--------------------------

The capture mode times the lookup inputs and outputs at 430 ps, the fill
ports at 380 ps and the micro-op outputs at 475 ps, with the same budgets
as func, so a port value that changes at the launch edge and an output
strobed before the capture edge are timed at speed. The transition
protocol was changed to use them (dft/protocol.txt, MIYAKO-UOC design
specification, section 13.5). lookup_valid, lookup_addr and the fill
inputs take a second value at the launch pulse, lookup_ready, fill_ready
and the uop outputs are measured between the pulses, and presetn is free,
held through both pulses like the stuck-at set's, since the capture mode
times the paths into the APB registers. The run reports 418 launch inputs
and 580 measured outputs of 687. The stuck-at set was generated again
with the changed generator and came out byte-identical.

The run was ``make DFT_BUILD=build/dft_launch dft-patterns`` on copies of
the models of section 10, with make told that the netlists and models were
up to date (``-o``). It took 658 s for the stuck-at set and 2,113 s for
the transition set. The transition classes before and after are listed
below (uncollapsed).

==============  ===========  ===========
Figure          Section 10   Ports
==============  ===========  ===========
DT              992,904      1,012,570
AU pi_launch    104,244      99,651
AU po           11,267       2,084
AU held_pin     42,360       39,626
AU launch       27,191       23,957
ND              19,916       19,683
Flat            79.07%       80.58%
Flat, coll.     74.44%       75.41%
Top             73.40%       78.32%
Partitions      81.58%       81.58%
==============  ===========  ===========

The top gains in its APB block (9.3% to 53.2%), lookup port (62% to 94%)
and way select (56% to 85%). The partitions do not move, since every
input of a partition is driven by the top's scan cells in the flat model.
A throwaway build of the generator released the inputs' second frame one
group at a time on a sample of 300 remaining AU pi_launch classes: scan_en
alone made 296 testable, test_mode alone 1, the APB data and control
inputs with presetn 1, and rst_n or apb_psel none. The cause name
pi_launch therefore stands mainly for a scan_en change between the
pulses, a launch from shift, which the launch-off-capture protocol does
not give. About 68,000 of these faults are in the partitions' write pipe,
rotation, read pipe and collar. Testing them at speed needs a scan enable
that can change within one period at every scan cell, for example a
pipelined scan enable in each partition, which revision 2.0 does not
have.

The transition set keeps 26,561 patterns (25,524 before), 286.94 ms of
tester time at 100 MHz shift by its STIL file. The results were checked as
listed below.

==========================  =============================================
Check                       Result
==========================  =============================================
pattern check               26,561 patterns, 789,711,652 expected bits,
                            0 mismatches
gate-level cross-check,     PASS, 774,422,880 cell bits and 15,407,700
transition patterns         output bits, 0 mismatches, in the filled
                            and the unknown-source runs
gate-level fault sample     PASS, every sampled DT fault detected and no
                            UD fault mismatching; two AU clock faults
                            (collar_q[5] CLK, lane_data[139] CLK) are
                            shown as findings
STIL read-back              PASS, 8 checks
bad inputs                  a flipped launch value (unit model and flat
                            patterns), a misspelled launch pin, a STIL
                            capture without its launch values and a fill
                            input launched past its budget: each fails
fault check                 FAIL, 6 proofs undecided within 20,000
                            conflicts (3 UD redundant, 3 AU launch). The
                            check of the section 10 results, run with
                            the earlier generator, failed in the same
                            way with 5.
==========================  =============================================

The cross-check simulation is zero-delay: it applies the launch values
100 ps after the launch edge and compares the outputs 50 ps before the
capture edge, so it checks their logic, not their timing. The STIL file
places the launch values and strobes exactly at the port budgets, with no
allowance for the tester's edge accuracy. The STIL writer, its read-back
and the cross-check each keep their own table of held pins beside
dft/protocol.txt, and those tables leave out apb_psel in both sets and
rst_n and apb_paddr in the stuck-at set; the generated files hold them as
the protocol says.

11.2 Aborted faults tried again
-------------------------------

ND was 1.42% of all faults after the launch from the ports, against the
1% that the transition set should reach, and it lies in the top's set
state, compaction and region table. A trial build of the generator tried
every aborted fault again after the first pass, with 4,000 conflicts in
place of 500 and the same compaction, on the protocol of section 10 with
four threads. Of 16,454 faults it found 77 tests and 47 proofs, and 16,282
aborted again, in 436 s. A larger budget alone does not bring ND under
1%, so the second pass was not kept, and ND stays listed. The same
trial build gave the stuck-at fault check's undecided proof
(load_slew43654 A sa0) a second try at 200,000 conflicts, which was
undecided as well.

11.3 Chain test behind a faulty scan enable
-------------------------------------------

The stuck-at set misses its target at the top (97.17%) and flat collapsed
(97.86%), and a scan enable stuck at 0 that the chain test does not show
is the largest cause at the top. Two refinements of the chain test's
fault simulation were made, each of which can only add detections.

- A cell behind a faulty one took an unknown value. It now takes the bit
  that the nearest faulty cell ahead of it held, delayed by the cells
  between them and inverted by the chain's parity, and an unknown one
  before the first cycle followed.
- A lone faulty cell that holds its own value is tried from 0 and from 1.
  Those tries started where the detection window opens, often while the
  good machine's far cells were still unknown, so an unknown enable washed
  the start value out (u_core.u_set_state.lru[0] stayed unknown through
  the whole shift). The pair is now tried again from the first cycle in
  which every scan cell is known, and either pair is enough.

A first version that moved the tries' start to the first cycle of the
shift lost 1,410 of the earlier detections in a short run, for the same
reason, and was corrected. Short runs of each later version against the
earlier one lost no detection. The sets were then generated again with
``make DFT_BUILD=build/dft_se dft-patterns`` on the same models, six
threads. The chain test detects 25,931 stuck-at classes (22,790 before),
and the chain test phase takes 119 s. The stuck-at patterns are
byte-identical to those of section 11.1, since the chain test adds none.

==============  ============  ===========
Stuck-at        Section 11.1  Chain test
==============  ============  ===========
Flat            98.21%        98.46%
Flat, coll.     97.86%        98.21%
Top             97.17%        97.87%
Partitions      98.67%        98.71%
==============  ============  ===========

The flat collapsed figure now meets its target, and the top misses by
0.13% (521 faults). The top's AU faults are 7,356, the TAP's 1,987 of
them. Its 1,151 ND faults were tried again at 4,000 conflicts in a trial
build (the second pass of section 11.2): 5 tests and 1,073 proofs of no
test under the protocol were found, but the classification's budget then
left those faults ND again, and the top figure moved by 5 faults. That
pass was not kept.

The generator's fault check of the stuck-at results of the first
refinement alone passed (0 failures, 23,206 chain test classes simulated
again, 200 AU faults sampled, 2 min 50 s with six threads). Its sample of
AU faults is drawn from the AU classes, which changed, and it no longer
held load_slew43654 A sa0, whose proof was undecided in section 10. That
fault is still AU held_pin, so the pass does not settle it. The check of
the results of both refinements passed as well (0 failures, 25,931 chain
test classes simulated again), and so did the gate-level fault sample of
both sets (make xcheck-faults), with the two AU clock findings of section
11.1. Neither simulates the chain test independently of the generator, so
the chain test's detections rest on the generator's own shift
simulation.

The transition set takes the stuck-at classes as a screen, and its run on
these stuck-at results gave the same coverage and patterns as section
11.1, with 195 faults moved from AU nonscan_x to AU launch.

11.4 Result
-----------

The best transition figures are those of the launch from the ports, and
dft/misses.txt lists them: 80.58% flat, 75.41% flat collapsed, 78.32% at
the top and 81.58% in the partitions, with ND at 1.42%. Three different
attempts have now missed the transition target. The stuck-at figures are
those of section 11.3, after three attempts (the generator of section
10, the chain test and the second pass over the aborted faults): 98.46%
flat, 98.21% flat collapsed and 98.71% in the partitions, met, and 97.87%
at the top, missed. The largest remaining causes are scan_en held through
both pulses (99,651 faults), the clock pins (64,512, AU by rule), held
pins (39,626), the launch from capture (23,957) and the aborted faults
(19,683). Those that the RTL could change (a pipelined scan enable for a
launch from shift, and control points in the set state and compaction)
would need a new revision with new layouts.
