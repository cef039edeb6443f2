.. ==========================================================================
.. top_mend_2_2.rst : BIST_STATUS clear mend as an ECO on the routed top
.. ==========================================================================

===================================================
Top level, BIST_STATUS clear mend on the routed top
===================================================

The BIST_STATUS clear mend (commit 97d5986) had been taken through
synthesis and a full layout of the top (run top_mend_2_1), and the
production patterns of that layout covered less than those of the layout
it replaced (run top_mend_2_0). In this run the top is the layout of run
top_mend_2_0, rebuilt from the RTL before the mend, and the mend is
patched into its routed database. The run is top_mend_2_2 in
runs/runs.csv. The partition is unchanged.

1. Loss on the relaid top
=========================

The top of run top_mend_2_0 was rebuilt from its commit (c23dc17) with
the same scripts, and its final DEF was byte-equal to the one that run's
sign-off read. Both pattern sets were generated again on its netlist
with the seeds and budgets of make dft-patterns, and they gave the
figures of that run to the third decimal (stuck-at top 97.985%,
transition flat 80.868%, 14,608 ND). So the loss lies in the netlist of
run top_mend_2_1, not in the generator.

Synthesis of the mended RTL gave 407 cells more than before for a change
of 24, and the layout that followed differs everywhere: placement, scan
order, repair and hold buffers. The two main losses were traced to the
scan order.

- Stuck-at, set state: the AU held_pin faults rose from 615 to 1,354.
  Of these, 792 are scan enable pins stuck at 0 (258 before) and 542 are
  the buffers of the scan enable tree that feed them (350 before). Such a
  fault is found only by the chain test, and the chain test showed 2,887
  of the set state's scan enable pins against 3,421. 409 of the lost pins
  are used bits (used[1008], for example). Every one of them reads,
  through its next-state logic, registers that stand behind it in its own
  chain: pending_set and pending_way of the set state (226 to 229 of the
  409) and way_rst and the scheduler's mode (168). A cell whose scan
  enable is stuck at 0 passes wrong bits down its chain, and these reach
  those registers and come back into the cell's own D input, so in the
  three-valued simulation of the chain test its D input stays unknown and
  no wrong bit can be shown. In run top_mend_2_0 used[1008] sits at
  position 36 of chain 7 with none of its registers behind it; in run
  top_mend_2_1 it sits at position 189 of chain 3, 387 to 454 cells ahead
  of seven of them.
- Transition, region table: the ND faults rose from 1,258 to 3,504, and
  over the flat netlist those on scan input (SI) pins from 410 to 1,300.
  The transition fault of an SI pin is tested only with scan_en released,
  and for 424 entry_region cells the proof of that (AU held_pin) now
  ended undecided within its budget. An SI pin sits on the output of the
  cell ahead of it in its chain, so these problems change with the scan
  order, but no run showed that this is what made them harder.
- Transition, the rest: about 4,700 more aborted gate faults in the set
  state, compaction and region table were not traced to a single cause.
  After the deterministic rounds the generator left 16,972 faults aborted
  against 12,110.

The coverage figures of the listed misses therefore hold for one netlist
and one scan order, and a full layout for a small change of the RTL can
lose them. The mend keeps both.

2. Mend
=======

The top is laid out from rtl/ with the mend taken out
(eco/bist_status_clear.patch, applied in reverse to a copy of
rtl/uoc_tap.sv in build/miyako_uoc_base), which gives the synthesis and
the routed database of run top_mend_2_0 byte for byte. After the hold
rounds, stage 12_eco (flow/miyako_uoc/eco_status.tcl) adds the mend to
the routed database. For each way it adds the fail_late register on the
clock leaf, reset and tie of done_late, an inverter for its D input, an
OR2 that gives the captured done (done_late AND done) and an AND2 that
gives the captured fail (fail_late OR fail). The gates take over the
loads of done_late's and the fail synchronizer's outputs, which only the
BIST_STATUS capture logic reads.

The legalizer placed the 32 cells with every routed cell locked, at most
9.3 um from their anchors, and 71 nets whose pins changed were routed
again, with 0 router violations. The stage takes about 80 s with fill.
The sign-off's frozen check holds the final layout to the database
before the patch (build/miyako_uoc/12_hold_SS.def):

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: clock_tree: frozen.except allows 8 changes
   figures: cells_added=32 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=301

The eight exceptions are the fail_late registers, the only new sinks of
the tck tree. The 301 rerouted nets are the patch's own and the
neighbours whose wires the router moved.

The equivalence check (make equiv) proves the patched netlist equal to
rtl/ in under a minute with the stages of the synthesis of rtl/. With the
stages of the base synthesis it ended in exit 2 (no relation found
between the TAP's registers), so the check keeps the synthesis of rtl/
(build/miyako_uoc/synth.v), which the sign-off's size and equivalence
checks also read.

Three faults of the patch script were found on its first runs and
mended. A new net and a new inverter both had the name eco_fail_0, which the
sign-off's netlist reader refused (yosys: ``Cannot add cell `\eco_fail_0' because a
signal with the same name was already created``); the script now
stops on a name that is taken, and a copy with the old net name stopped
with "eco_status: the name eco_fail_0 is taken". The registers were first
named with plain brackets, while the database holds the other registers'
brackets escaped, and the sign-off's parasitics, power and IR checks then
found no such register in its extracted SPEF; they now take done_late's
name form. The inverter of fail_late's D input stood beside the fail
synchronizer and drove that input at 322.2 ps in the sign-off's
electrical check (limit 320 ps); it now stands beside the TAP, and the
stage stops on any slew or capacitance miss, which a copy with the old
place did ("the mend left 2 slew and 0 capacitance misses", 347.8 ps with
the flow's extraction). Of the three mends only the first changed the
netlist, by the inverter's output net name.

3. Layout
=========

The figures are listed below, in ps, against the two runs before.

==============================  ============  ============  ============
Figure                          top_mend_2_0  top_mend_2_1  top_mend_2_2
==============================  ============  ============  ============
synthesized cells, layout       38,585        38,992        38,585, 32
                                                            patched
sign-off setup, every mode      +13.7 (SS)    +14.1 (SS)    +13.7 (SS)
sign-off hold, every mode       +15.3 (FF)    +15.4 (FF)    +15.3 (FF)
flat setup, every mode          +9.2 (SS)     +7.0 (SS)     +8.8 (SS)
flat hold, every mode           +2.1 (FF)     +12.1 (FF)    +1.4 (FF)
insertion delay (flat, SS)      417.3         398.7         417.3
IR drop VSS, VDD (estimate)     1.81%, 1.46%  1.33%, 1.12%  1.81%, 1.46%
workload power (sign-off)       270.7 mW      270.6 mW      270.7 mW
router violations               0             0             0
cells placed                    58,921        57,859        58,953
cell area                       7,822.0 um2   7,726.9 um2   7,826.8 um2
scan chains                     1,077 each    1,076-1,079   1,077 each
SLVT share                      0.4%          0.4%          0.4%
==============================  ============  ============  ============

The worst setup path of the sign-off run is that of run top_mend_2_0,
from a partition's select data output to the micro-op output register
(g_way[0].u_way/sel_data_out[379] to u_core.u_row_select.uop_data[379]),
and the worst hold path runs in the set state (valid1[443] to the scan
input of valid0[443]). The worst paths through the patch run on tck,
whose period is 40 ns, with more than 39 ns of setup and 80 ps of hold
slack at SS in the stage's own timing. The synthesis of rtl/, which the
sign-off's size check counts, has 38,992 cells.

4. Sign-off
===========

The partition's whole run was not repeated, since its RTL, bench and
layout are those of its last run. The top's whole run (``signoff run
signoff/miyako_uoc.toml --record``, 35 minutes beside the clean-clone run
of section 6) ended in SIGNOFF OPEN with the lines below. It now holds
the frozen check (section 2). DRC is open only on M4.W.3 (the 'tool:'
row, tried again), with the same 239 markers, which ``make
drc-markers-top`` finds all to be the partitions' M4 supply via shapes
inside the SRAMs' supply pins. The level check is open because the
partition's run is open on its outline goal, and the top's outline goal
is open in the same way.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  drc          3 of 4 items passed
           fail rule/M4.W.3: 239 of 'M4 vertical width may not be an even integer multiple ...' [open: tool: ...]
   OPEN  levels       0 of 1 items passed
           fail uoc_way: build/signoff/uoc_way/report.json says OPEN [open: listed at the block's level]
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 1.0178e+05 (at most 95773) [open: revision 2.0 outline ...]
   SIGNOFF OPEN miyako_uoc (not signed off): 27 passed; open: drc, levels, goals

The mutant draw of the whole run caught 30 of 30 (1 proved equivalent)
and 20 of 20 in control logic, and the seed 2 draw of the clean-clone run
(section 6) 26 of 30 (2 proved equivalent, 1 set aside) and 20 of 20. Coverage of the RTL is 99.81% of lines and
99.80% of branches. Three whole runs before this one ended on the patch
script's faults of section 2: the first was stopped when a trial of the
frozen check showed the name that the netlist reader refused, the second
was stopped once its parasitics, power and IR checks had failed on the
register names, and the third failed only the electrical check, on the
slew.

The own checks on the patched top passed in the working build: the flow
gate in every mode (36 checks), the floorplan and chain checks (20), the
equivalence of both netlists with the RTL, and flat timing in every mode
at SS and FF. The netlist simulations (scan, capture, four-state and
BIST) and every bad input of the own checks passed in the clean-clone
run.

5. Production patterns
======================

Both pattern sets were generated on the patched top with the unchanged
partition (make dft-patterns, seeds and budgets unchanged). The figures
of test coverage, with DB counted as detected, are listed below against
the two runs before, with the figures that dft/misses.txt listed at the
RTL freeze for the targets that are missed.

==========================  ==========  ============  ============  ============  ========
Set, scope                  Freeze      top_mend_2_0  top_mend_2_1  top_mend_2_2  Target
==========================  ==========  ============  ============  ============  ========
stuck-at, flat              met         98.493%       98.420%       98.478%       98%
stuck-at, flat collapsed    met         98.258%       98.182%       98.245%       98%
stuck-at, top               97.872%     97.985%       97.785%       97.936%       98%
stuck-at, partitions        met         98.718%       98.697%       98.718%       98%
transition, flat            80.580%     80.868%       80.492%       80.857%       90%
transition, flat collapsed  75.407%     75.753%       75.300%       75.742%       90%
transition, top             78.316%     79.257%       78.001%       79.222%       90%
transition, partitions      81.583%     81.583%       81.583%       81.583%       90%
transition ND, all faults   1.42%       1.05%         1.48%         1.05%         1%
stuck-at patterns                       11,022        11,403        11,053
transition patterns                     26,599        26,102        26,599
==========================  ==========  ============  ============  ============  ========

Every fault of the netlist of run top_mend_2_0 keeps the class it had
there, in both sets: the top's stuck-at set detects 393,722 faults and
aborts 1,149 as before, and the transition set detects 317,407 at the top
and aborts 14,608 over the flat netlist as before. The patch's 32 cells
bring 208 faults to each set, none of them testable, since both sets
hold the TAP in reset: 200 AU (non-scan unknown) and 8 UD in the
stuck-at set, 176 AU and 32 UD in the transition set. They lower the
figures that count the top by the amounts in the table (0.049 points at
the top's stuck-at figure, 0.035 at its transition figure), so these
stay below those of run top_mend_2_0, and above those of run
top_mend_2_1 and of the freeze. The top's stuck-at set misses its target
by 257 faults (61 in run top_mend_2_0, 852 in run top_mend_2_1). The
stuck-at set has 31 patterns more than in run top_mend_2_0 after
compaction, and the transition set the same number.

The generator's fault check (make dft-check) passes the pattern check of
both sets (0 mismatches in 329,014,651 expected bits of the stuck-at set
and 790,841,468 of the transition set), and simulates the stuck-at set's
26,239 chain test classes again with no failure. Its fault check fails on
proofs undecided within 20,000 conflicts in its sample of 200 AU faults:
load_slew40638 A stuck at 0 (AU held_pin) in the stuck-at set, where run
top_mend_2_0 had none, and in the transition set load_slew54363 A slow to
rise (AU held_pin), u_core.u_region_table.entry_region[208] SE slow to
fall (AU launch) and rebuffer44136 A slow to rise (AU pi_launch), where
that run had two. The sample is drawn from the AU faults, to which the
TAP's new faults add 200 and 176, and no undecided proof of run
top_mend_2_0 is among these. make
dft-check stops after the stuck-at set's failure, so the transition set
was checked by the same two commands of the generator. The row dft_check
of signoff/pending lists these proofs.

The gate-level cross-check, the STIL files and the hand-off views ran in
the clean-clone run of section 6, on pattern and fault files byte-equal
to the working build's. The cross-check (make xcheck) matched every
expected bit of both sets in the simulation of the netlist, and every
sampled DT fault of the stuck-at set mismatched in the pattern that
detects it, with no UD fault mismatching. The STIL files take 119.30 ms
(stuck-at, 11,053 patterns) and 287.09 ms (transition, 26,599 patterns)
at 100 MHz shift, with 1,077 shift cycles a pattern. The hand-off check
passed (29 checks of the partition, 45 of the top, the STIL files read
back against the pattern files included), and the bad inputs of the
generator, the targets, the cross-check, the STIL reader and the
hand-off failed as required.

6. Test command
===============

The test command (README, section 3) ran from a clean clone of commit
046db0d with an empty build folder and an empty HOME, and passed its 29
steps in 6,767 s (113 minutes), its first 35 minutes beside the whole
sign-off run. The top's routed DEF and netlist and both fault files were
byte-equal to the working build's. The patterns took 3,727 s, the
cross-check 1,929 s and the hand-off 1,215 s. The later commits change
only documents, pictures, records and a comment of flow/miyako_uoc.mk.

7. Not run
==========

No attempt at the missed coverage targets was made, as none was asked
for. The stitch of the scan chains and the chain test's three-valued
simulation, which section 1 names as the cause of most of the stuck-at
loss, were left as they are, and the transition loss of run top_mend_2_1
was traced only as far as section 1 says. The proofs of the surviving
mutants (make mutant-proofs) were not run again, since the RTL and the
bench did not change, and ``make signoff`` was not run as one script;
its steps ran one by one in the working build. The make target
insertion-top still stops, since its rule passes no UOC_WAY_LIB; it is
in neither make ci nor make signoff, and the insertion delay above is
that of make flat.

Weaknesses of the mend:

- The patch script names its cells, nets and anchors and is written for
  this TAP. A change of the TAP's RTL or of the synthesis of its status
  logic needs the script changed or a new layout, and the reverse patch
  of the layout's sources fails once rtl/uoc_tap.sv no longer holds the
  mend as the patch has it.
- The patch is proved equal to rtl/ only with the stages of the synthesis
  of rtl/, which is not the synthesis that the layout comes from.
- The worst flat hold slack fell from +2.1 to +1.4 ps at FF, on the
  insert buffer's beat_uop[157] (func and bist modes).
  The path was not compared with that of run top_mend_2_0, and whether
  the router's moves of neighbouring wires caused it was not shown.
