.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their fixes
.. ==========================================================================

=============================
MIYAKO-UOC design review
=============================

1. Reviews
==========

The plan was reviewed before design work, independently of its writing,
with only the requirements, the plan and the limits as input. Concrete
cases were worked through it, and the faults that they could show were
reported. A second review worked cases through the plan as changed by the
first, and its six cases (C1 to C6) changed it again. The RTL change after
freeze (release 1.2 specification, section 15.1) was read against the
specification independently of its writing. That reading showed no fault at
the block's ports and three minor points (R1 to R3). The release 1.1 change
(CTRL.MERGE_OFF, release 1.2 specification, section 16) was read against
the interface specification in the same way, before it was taken into the
layout. That reading showed no fault, four minor points in the
specification's wording (E1 to E4) and a weakness of the bench (E5). A
second draw of mutants (seed 2) of the release 1.1 design left five
survivors (E6 to E10). The production test of release 1.2 (release 1.2
specification, sections 13.4 to 13.8 and 17) and its test generator were
read against the specification in the same way (T1 to T11). Every finding
below is fixed in the MIYAKO-UOC design specification unless the table
gives the reason for no change.

Severity is serious where the failing case breaks a requirement or a limit,
moderate where it costs performance or leaves a path untimed, and minor
where it changes no behaviour.

2. Findings
===========

The findings are listed below with the test or run that covers each. The
bench runs named below also run on the final netlist of the top's closure
layout (top_close_3 in runs/runs.csv) in the sign-off command's gatesim
check, which passed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - B1
     - A 30 um logic spine between the rows carries about 950 horizontal
       wires. That is a channel wider than 12 um, and a 12 um channel has
       only 770 horizontal tracks. No horizontal bus can pass over the
       partitions, which block M1 to M6.
     - serious
     - Request, fill bus and select chain pass through the partitions on
       abutting pins. The row select sits in the east column, and the
       middle channel is plain and 12 um.
     - The top's global-route stage (at most 8 single tracks of overflow;
       3 in the final layout, top_close_3, all in the west column) and its
       detailed route, which allows no router marker (none in
       top_close_3), the sign-off routing check of top_close_3 (no
       marker, no open or short), and ``make check-layout-top`` on it
       (channels 12.00 um, columns 25.92 and 17.50 um, plain channels).
   * - B2
     - With 320 ps at the top and 280 ps in the partition, a flop behind a
       read-pipe clock gate (26 to 54 ps) reaches 657 to 687 ps with the 5%
       late derate, over the 650 ps cap.
     - serious
     - 290 ps to the partition clk pin, 300 ps inside with the gates, 31 ps
       of derate and 29 ps of margin.
     - ``make flat`` on the routed top (scripts/flat_timing.tcl): the
       insertion delay from the clk pin to every register and SRAM clock
       pin of both levels that core_clk reaches (23,940 in func and bist,
       24,084 in shift and capture), late derate included, is checked
       against 650 ps at SS in each mode, none left out. On the final
       layout (top_close_3) the latest is 404.9 ps in every mode
       (runs/top_closure.rst, section 5, and runs/flat_checks.rst).
   * - O1
     - Under a lookup every cycle a buffered line is not written until the
       buffer fills. The window misses again and is installed a second and
       third time.
     - serious
     - The walker owns SRAM cycles first, then fills (buffer full, head
       line waited eight cycles, or no lookup in the cycle before), then
       lookups. A line whose key is buffered or in flight is dropped.
     - Bench run stream (bursts that fill the buffer under a lookup every
       cycle, a key refilled while its first line waits), on the RTL and,
       in the sign-off gatesim check, on the final netlist of top_close_3.
   * - M1
     - The walk had no SRAM cycles. The first lookup after reset reads its
       set before the walk reaches it, so uop_hit is X from a four-state
       start. A flush under a lookup stream never finishes.
     - serious
     - The walker is the first owner, starts once the partitions leave
       reset and clears one set a cycle. The readies stay low until it
       ends. At a flush the writes past F2 complete and the buffer is
       dropped.
     - Bench runs reset_core (lookups waiting through rst_n and taken at the
       first ready edge), stream (flush under a lookup stream) and
       reset_start (no unknown control output from a random start), on the
       RTL and on the final netlist of top_close_3 (sign-off gatesim), and
       the four-state run of that netlist (make fourstate-netlist).
   * - M2, O3
     - Counters in apb_clk behind a synchronizer read at most 95 after
       1,000 back-to-back hits.
     - serious
     - The counters run in core_clk. APB reads a snapshot taken through a
       four-phase handshake.
     - Bench run placement (counters after back-to-back hits and
       fills), on the RTL and on the final netlist of top_close_3.
   * - M3
     - rst_n falls 0.3 ns after edge k, the registered lookup_ready stays
       high until k+1, and a lookup accepted at k+1 is lost in reset.
     - serious
     - The synchronizer output forces the readies low at once. Extended by
       C5.
     - Bench runs reset_core, reset_apb and reset_together (each reset at
       several points of a cycle in mid-traffic), on the RTL and on the
       final netlist of top_close_3.
   * - O2
     - A fill that read the set state before a hit's update wrote the whole
       row back. The next fill evicted the line that was hit one cycle
       earlier.
     - moderate
     - Updates write only the chosen way's occupancy and its three
       pseudo-LRU path bits. The F2 bypass covers hit updates.
     - Bench runs placement (back-to-back lines into one set, replacement in
       exact pseudo-LRU order) and random.
   * - O4, M4
     - With the east-most way winning, a false hit on an aliased tag
       refreshed the aliased way, and every later lookup returned the wrong
       line again.
     - moderate
     - First fixed by returning a miss on several matches. That fix is
       replaced by C1 (no aliases) and C2.
     - As for C1 and C2.
   * - M5
     - The BIST select was constant in every mode. Its switch at 1.05 GHz,
       fanning out to about 650 mux selects a partition, was never timed.
     - moderate
     - bist_start is free in func, 1 in bist and 0 in shift and capture.
     - ``make signoff`` (setup and hold in func at both corners, both
       levels).
   * - B3
     - Sign-off lets the synthesized netlist hold 1.5 times the cell limit,
       and the limit is twice the estimate, so three times the estimate
       passes.
     - moderate
     - None. The limit is a ceiling against synthesis settings, which alone
       move the count by half. The trial synthesis record and the outline
       frozen with the RTL bound the real size.
     - ``make synth-way`` and ``make synth-top``, with the trial synthesis
       run record.
   * - B4
     - With each rail's bumps on a 50 um checkerboard, the top's drop is
       1.4% to 2.9% at 0.87 W/mm2 before data switching, against a share of
       1.7%. A partition needs about 0.2%.
     - moderate
     - 2.0% at the top and 0.4% in the partition. Each bump is modelled by
       its pad footprint on M9.
     - ``make signoff`` (static IR drop at both levels).
   * - C1
     - Tags were a 21-bit fold of address bits [63:12]. Two windows with
       equal folds, set and start offset share one tag, so a lookup of one
       returns the micro-ops of the other, while a hit must match the key
       exactly.
     - serious
     - Tags are exact. A 16-entry region table in flops holds bits [63:29],
       and a tag holds the region index and bits [28:12]. A line with no
       free region entry empties the table and the cache by a walk.
     - Bench run placement (another offset, page or region never hits, a
       seventeenth region walks, an absent region misses).
   * - C2
     - A key filled again after its first line was written matches in two
       ways. Returning a miss on several matches keeps a hot window missing
       until both copies age out, and each miss fills another copy.
     - serious
     - One copy is returned by fixed priority (entry 0, north row, then the
       higher way). Only that way is refreshed, so the others age out. The
       chain carries a hit bit instead of a saturating count.
     - Bench run placement (several copies of one key, only the way that
       answered refreshed, the other copies aged out).
   * - C3
     - A line closed at a beat boundary can end inside an instruction, and
       a fill sequence cut by a reset resumes mid-instruction. A later hit
       then returns part of an instruction.
     - serious
     - A line closes at its last end-of-instruction mark. Instructions that
       cross a beat or exceed four micro-ops are not cached. After reset,
       flush or BIST the port discards through the next fill_end.
     - Bench runs placement (an instruction across two beats, an instruction
       of six micro-ops, discarding through fill_end) and random.
   * - C4
     - Both entries of one way match when a key is merged into the way that
       holds it. With no order inside the way, the rotation can take the
       first slot of one entry and the count of the other.
     - serious
     - Entry 0 wins over entry 1, chosen before the rotation.
     - Bench run placement (a second copy of a key merged into the way that
       holds the first, entry 0 returned).
   * - C5
     - With asynchronous assertion, rst_n falling just before an edge lowers
       the readies through gates, so the neighbour and the cache can sample
       different values and one side counts a transfer that the other
       drops. uop_valid was not forced low, and no minimum reset length was
       given.
     - serious
     - Assertion is synchronized like release. Readies and uop_valid fall
       from the synchronizer's output flop, and the logic resets one cycle
       later. Minimum lengths are specified.
     - Bench runs reset_core, reset_apb, reset_tap (each reset alone, in
       mid-traffic and in each cycle of a crossing), reset_start and
       reset_together (minimum lengths from a random start).
   * - C6
     - The 6 um east column has 384 vertical tracks on M3, M5 and M7, and
       the row select's 1,150 vertical wires need about 1,020.
     - serious
     - The east column is 16 um (1,027 tracks) and the die 10 um wider. The
       vertical run of up to 137 um is counted in the E4 to E5 budget. At
       16 um the routed top still overflowed by up to 2 tracks at the row
       select, so the column is now 17.5 um (runs/top_routing.rst).
     - The top's global-route stage (no overflow in the east column in the
       final layout, top_close_3), E4 to E5 timing in the flat timing of
       that layout (``make flat``, setup met in every mode at SS) and
       ``make check-layout-top`` (east column 17.50 um).
   * - R1
     - A beat held in the fill register (beat_load low) kept its window and
       key compares ORed with new_target, which is always 0 then, because
       a beat is held only while no entry is free.
     - minor
     - The term is removed, so no logic is left that can never act.
     - Bench runs of the sign-off function checks (all ten tests). The
       review also ran the old and new RTL in lockstep on the same inputs
       for about 11 million cycles with no difference at the ports; that
       harness is not kept in the repository.
   * - R2
     - The set state drops a pending placement on clear as well as on
       reset, but a walk never starts at the edge of a placement, so the
       clear term cannot act at the capture edge.
     - minor
     - No change: the guard costs one gate input, and a walk at the edge
       after a placement (which happens) is covered by the storage's clear
       taking priority over the pending write.
     - Bench run placement and the assertion that the forwarded read
       equals the old storage (read_matches_reference).
   * - R3
     - The specification gave the set state's added flops as 159; the
       read select already had 54, so the growth is 105.
     - minor
     - Reworded: the set state holds 3,679 flops, 105 more than before.
     - Register count of the synthesized netlist.
   * - E1
     - Release 1.1, CTRL.MERGE_OFF. The interface said "while it is set, no
       line merges", but a line placed at C+2 after the write (C+5 if it
       waited) still merges by the table of section 4.5, so a testbench
       keyed to the register's value would flag it.
     - minor
     - Reworded: lines placed from the edge of the table on are never
       merged.
     - Bench runs placement and random (the write swept against a line
       that would merge, judged by edge).
   * - E2
     - "MERGE_COUNT holds its value" could be read as FILL_COUNT's value,
       and MERGE_COUNT is a snapshot copy that rst_n alone does not clear.
     - minor
     - Reworded: the merge counter does not advance; FILL_COUNT counts
       every line.
     - Bench run workload with the bit set (MERGE_COUNT 312 before and
       after, FILL_COUNT 376 to 792).
   * - E3
     - "The fill port is the same with the bit set or clear" is not true
       cycle for cycle: a 3 then 2 micro-op line to one set waits a cycle
       to merge with the bit clear and is installed without the wait with
       it set, so fill_ready can rise a cycle earlier.
     - minor
     - Reworded: the port's rules are the same, its timing can differ by
       that cycle.
     - Bench run stream with the bit set and clear.
   * - E4
     - Edge C is counted at the registers; at the pins the clk tree is up to
       300 ps later than the pclk tree, so a line placed at C+2 counted from
       the pins can already see the new value. Zero-delay simulation cannot
       show it.
     - minor
     - Stated in section 4.5: edges are those at the registers, and a pclk
       edge up to 300 ps ahead at the pins can be taken by the next clk
       edge.
     - No timed simulation is run; the statement rests on the insertion
       figures of the flat timing.
   * - E5
     - The bench's sweep of the write against a waiting line pins only 15
       of its 26 lines to one value, because it cannot tell which lines
       waited. A cycle-exact assertion in the compaction checks (placed at
       L, decided by the synchronizer output at L-2, or L-3 after a wait)
       would judge every line.
     - none
     - Not added: the assertion would change the RTL's check code in the
       patch; listed as a weakness of the bench. The review ran it in a
       copy of the RTL on eight bench runs with no error, and it caught an
       edge moved by one.
     - The review's own run, not kept in the repository.
   * - E6
     - Mutant 14 of the second draw (seed 2). Bit 27 of region table entry 4
       reads as 0 in the fill-side compare, so a second line of a region with
       address bit 56 set takes another entry, and a full table walks. The
       bench's regions all had their upper bits clear.
     - none
     - Test added. Sixteen regions fill the table, with bits 63 to 33 set in
       one pass and clear in the other, and a second line of each must hit
       with no walk.
     - Bench run placement, which catches mutant 14 (seed 2 draw: 26 of 30,
       the sign-off's draw 30 of 30).
   * - E7
     - Mutant 27 of the second draw. merge_way[1] is read as 0 when the used
       count of a merged line is formed, so a merge into way 2, 3, 6 or 7
       stores the count of way 0, 1, 4 or 5.
     - none
     - No change. A merged way holds two entries, and its used count is not
       read again until the way is installed anew, so no output changes.
     - Induction proof of the set state and the compaction engine against
       the mutant from a start of zeros, each output compared where its
       reader takes it (make proof-compaction-27).
   * - E8
     - Mutant 29 of the second draw. head_room[3] is stuck at 0, which differs
       only for a head line of no micro-ops.
     - none
     - No change. The insertion buffer never grants an empty line, and F2
       candidates loaded without a grant are not read.
     - Proof that a granted line holds one to eight micro-ops
       (make proof-insert-buffer), then the induction of E7 on this mutant
       (make proof-compaction-29).
   * - E9
     - Mutant 24 of the second draw. clk is inverted at pin A1 of the APB clock
       mux, so in test_mode the APB registers take the falling edge of clk.
     - none
     - Fixed in release 1.2. With test_mode low the mux output does not
       depend on A1, which a proof shows. In test_mode the bench's APB
       master drives at 30% of the cycle and samples at the falling edge,
       so every transfer ends with the same data and wait cycles as with
       the rising edge; what changes is that the APB registers change half
       a cycle earlier, and the core domain sees a CTRL write one clk edge
       earlier. The interface specification gave no edge for ENABLE, and
       in test_mode its edge C (section 4.5) was read from pclk, which does
       not run there. A sweep of MERGE_OFF writes in test_mode did not
       catch the mutant, since the reference model bounds a line's
       placement edge only to a window of several cycles (see E5); it was
       not kept. Section 4.5 now says that in test_mode edge C is the clk
       edge after the one that ends the write, and section 8.1 gives the
       edges at which lookups see a new ENABLE: the old value up to C+2,
       either value at C+3, the new value from C+4 on, which is what the
       design does (it changes at C+3). A probe in the bench looks up a
       cached key at every edge while ENABLE is written to 0 and back to 1,
       and judges each response by its edge; it runs at the end of the
       capture run (test_mode) and of the placement run, where six writes
       end 0.07 to 0.73 ns before their edge C. Mutant 24 answers with the
       new value from C+2 and fails it.
     - Bench run capture, which catches mutant 24 (seed 2 draw, see the
       release 1.2 record, section 11); the proof of the mux against the
       mutant with test_mode low (make proof-clock-mux) stays in.
   * - E10
     - Mutant 11 of the second draw. The SNAPSHOT request forgets that it was
       taken before the write ends. When FLUSH and SNAPSHOT are written just
       after a FLUSH, the flush of the write waits for the acknowledge of
       the one before, so the snapshot is taken again after the walk, the
       write waits longer, and the copies count the lookups answered after
       the walk.
     - none
     - Fixed in release 1.2. The interface specification left the edge of
       the snapshot free within the write; section 8.1 now states that the
       core domain takes SNAPSHOT once for each write, by the fourth clk
       edge after the pclk edge that ends the first access cycle, and that
       a FLUSH in the same write does not hold it back, which is what the
       design does. The bench's APB master can now run two transfers back
       to back, and a test writes FLUSH and then FLUSH with SNAPSHOT that
       way, with lookups waiting behind the walk: the copies must hold the
       counts from before the walk. The design passes with 4 wait cycles
       and 23 lookups answered before the write ends; the mutant takes 9
       wait cycles and its copies read 781 misses for 739.
     - Bench run registers, which catches mutant 11 (seed 2 draw, see the
       release 1.2 record).
   * - T1
     - Release 1.2 test generator. A transition fault that only the
       launch-off-capture launch blocks (the unit model's and_cone A
       slow-to-fall, whose stuck-at-1 is detected) is classed UD redundant,
       since the proof keeps the second frame's state equal to the first
       frame's capture, so transition coverage would leave it out of the
       denominator.
     - moderate
     - Open in the generator. The release run's transition set holds no UD
       redundant fault, since its classification budget ends before the
       proof step, so its figures are not affected.
     - Generator unit check on the unit model (transition set).
   * - T2
     - A protocol line that names no input (hold scan_enable) was only a
       note, so a misspelled held pin left scan_en free in the capture and
       raised the unit model's coverage from 71.43% to 76.47%.
     - serious
     - Fixed: a protocol line that matches no pin stops the generator.
     - make dft-engine-test, bad input tests/cases/dft_protocol_misspelled.sed.
   * - T3
     - The gate-level fault check passed when a fault classed UD mismatched
       in simulation, listing it only as a finding.
     - moderate
     - Fixed: a UD fault that mismatches with the unknown sources left
       unknown fails the check. An AU fault that mismatches stays a finding
       (see T6). No bad input yet shows the new failure.
     - make xcheck (30 UD and AU faults of each set against 200 patterns).
   * - T4
     - The specification said that an AU cause is found with one constraint
       released, while the generator releases them in a fixed order and
       keeps each release, and it has causes the specification did not
       list (outputs not measured, inputs changed between pulses, clock).
       Transition faults on clock pins are AU without a solve.
     - minor
     - Reworded: the release 1.2 specification, section 17.1, gives the
       order and the rule, and it and the record state the rule for clock
       pins.
     - Record of the pattern run, section 2.
   * - T5
     - With the SRAM read data unknown and the SRAM inputs unobserved, the
       flat stuck-at test coverage is 75.04% against the 98% target.
     - serious
     - Open: both targets missed and listed (dft/misses.txt), causes and
       costed fixes in the release 1.2 specification, section 17.3, for the
       next release. With the SRAMs as ideal points the stuck-at coverage
       would be 92.16%.
     - make dft-targets (fails), make dft-targets-listed, make dft-ideal.
   * - T6
     - The shift is not modelled. Stuck-at-0 on the SE pin of all 24,006
       scan flops and the faults on each chain's first scan input are AU
       held_pin although the unload would show most of them, and no chain
       test pattern is written. The gate-level check also found 2 of 3
       sampled slow-to-rise faults on flop clock pins detected when injected
       as a lost capture edge, which the generator keeps AU by rule.
     - minor
     - Open: both lower the coverage figures, never raise them, and are
       listed in the record, section 7.
     - make xcheck (finding lines of the transition sample).
   * - T7
     - The scan path class (DT chain, 111,080 faults) was not described,
       and its check shares the generator's code.
     - minor
     - Described in the release 1.2 specification, section 17.1. The
       gate-level check shifts the load of each sampled chain fault through
       the chains with the fault present (48 chain faults, each
       mismatching).
     - make xcheck.
   * - T8
     - The generator's fault check proves DT and UD faults again, but not
       the AU causes, ND or PT faults.
     - minor
     - Open. The gate-level check runs a sample of AU faults, which
       mismatched nowhere but at two clock pins (T6).
     - make dft-check, make xcheck.
   * - T9
     - The chapter cited the integration notes' pin states, whose table has
       tck at 40 ns in shift and capture, and the integration notes gave the
       release 1.0 chain lengths.
     - minor
     - Reworded: section 13.5 states that the constraints time tck while the
       tester holds it low, and the integration notes give the release 1.1
       chains (six of 1,075 flops at the top).
     - Test model of the final netlists (make dft-models).
   * - T10
     - The target check compared figures rounded to two decimals, ended in a
       traceback on a missing file, and had no bad input.
     - minor
     - Fixed: figures are computed from the class counts and held to the
       printed ones, a missing file fails with a message, and a listed miss
       at another figure fails.
     - make dft-targets-bad.
   * - T11
     - The generator classes an unconnected SRAM input pin as UD redundant
       rather than unused, and one expression of the fault writer has two
       equal branches.
     - minor
     - Open. Neither changes a class count beyond the UD subclass.
     - Reading of dft/atpg_faults.cpp.

3. Review of revision 2.0
=========================

The specification of revision 2.0 (the MIYAKO-UOC design specification,
interface specification, timing budgets and integration notes) was read in
full against the requirements before its RTL was written, independently of
its writing. Its figures were checked against the release 1.1 layouts, the
release 1.2 pattern record and the kit's Liberty areas. The review worked
cases through the collar, the observe flops, the BIST select, the scanned
synchronizers, the test protocol, the fault classes, the outlines, the
pins, the clock tree and the chains. The new RTL, constraints and flow
scripts of revision 2.0 were not read, so no case was run on them.

Rows D1 to D5 are the faults of the first version of the test chapter, with
the fix that the specification now carries. Rows S1 to S8 are the faults
found in the specification as it was first written, each with what was done
about it. Fault counts for revision 2.0 are estimates built from the
release 1.2 record (95,816 uncollapsed faults a partition, about 403,000 at
the top) and the new cells, and every timing figure through the SRAMs rests
on their abstract model.

The findings are listed below with the test or run that covers each. The
runs of revision 2.0 that the last column names are recorded in
runs/way_trial_2_0.rst, runs/top_trial_2_0.rst, runs/tests_2_0.rst and
runs/trial_grading_2_0.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - D1
     - With test_mode high, the BIST select low and a slot outside the
       line mask, the write pipe's merge passes the read data into the
       write data, and the combinational bypass passed the write data back
       to the read data. That made 596 non-inverting loops a way, holding
       an unknown value in every mode. The test generator stops on such a
       loop, and the timer breaks each one at an arc of its own choosing.
     - serious
     - The bypass is replaced by a registered test collar, one scan flop
       per read data bit that loads the write data and drives the read
       data in test mode (MIYAKO-UOC design specification, section 3.4).
     - Loop check of the timer on the synthesized and routed partition in
       every mode, the test generator's model build of the flat netlists,
       and the scan capture simulation of the partition netlist (a read
       after each write returns the collar's data).
   * - D2
     - A transition pattern launching the write pipe's beat lane at the
       first pulse reached the metadata macro's write data at about 859 ps
       (routed slack of the macro inputs +12.7 ps), and the bypass added
       the read half, about 467 ps, on the way to match_e3. The path read
       about -480 ps in capture.
     - serious
     - The collar ends the write half at its flop and starts the read half
       there, so each half is one cycle (MIYAKO-UOC design specification,
       section 3.4, and MIYAKO-UOC timing budgets, sections 7.1 and 7.2).
     - Setup at SS and hold at FF in capture at both levels in sign-off,
       and the flat timing of the routed top in capture.
   * - D3
     - Both capture constraint files set bist_start to 0, so a pattern
       that drove the BIST logic exercised paths that no mode timed, and
       the case value of the shift mode was false.
     - serious
     - In test mode each partition takes its BIST select from the scanned
       flop bist_test_select, and no mode holds bist_start at 0
       (MIYAKO-UOC design specification, sections 3.5, 7.4 and 13.5,
       timing budgets, section 7.4).
     - Constraint check that the shift and capture files of both levels
       hold no value on bist_start, sign-off timing in capture, and the
       pattern run, in which the BIST controller's faults leave the
       held-pin class.
   * - D4
     - The macros' own pins (20,832 faults, 2.7% of the partitions') and
       the bypass muxes' legs that test_mode holds (about 25,000 faults)
       cannot be reached by scan, which capped the partitions near 94%
       stuck-at. The transition faults on clock pins, untestable by rule,
       took most of the 10% transition allowance.
     - serious
     - A fault of the macros' pins or of the collar muxes' held legs is DB
       only where a fault simulation of the at-speed BIST run shows it
       detected, and stays AU and listed otherwise. The targets stay
       (MIYAKO-UOC design specification, sections 13.7 and 13.8). S2 to S4
       show that the counting still falls short.
     - Fault simulation of the BIST run on the partition's final netlist
       (stuck-at and transition), the target check of the pattern run, and
       the gate-level fault check with DB faults in its sample.
   * - D5
     - A buffer, three XOR2 levels and a flop's setup on macro input nets
       with +12.7 ps of slack read about -137 ps in func, bist and capture
       alike, since the observe tree had no test_mode gate.
     - serious
     - One scan flop per distinct address and enable net (16 a
       partition), its D pin on the net at the macro pins with no buffer
       in series. The collar flops observe the write data (MIYAKO-UOC
       design specification, section 3.5, timing budgets, section 7.3).
     - Setup at SS on the macro input endpoints of the partition in func,
       bist and capture, in sign-off and in the flat timing.
   * - S1
     - func and bist hold test_mode and scan_en at 0, so both enables of
       the seven new clock gates of a partition are case constants and
       the gated clocks are constant. The timer passes no edge through a
       gate whose enable is held, as the routed top showed in shift
       (14,616 clock pins read no arrival, record "Top level, closure
       runs", section 5). The 641 collar and way test flops of each
       partition are then unclocked in func and bist. The flow gate reads
       func and counts their D pins as unconstrained endpoints, so CI
       fails, and the flat insertion-delay check fails on 5,128 unreached
       clock pins. Section 7.4 assumes that the clock passes the gates.
     - serious
     - Fixed: section 7.4 and the integration notes, section 8.3. The
       func and bist constraints of both levels, and the flat timing in
       each partition, hold the enable pins of the seven collar and way
       test clock gates at 1 by case analysis. The value reaches only those
       pins, so it adds checks and removes none: the 641 flops are timed at
       952 ps in every mode, and no register is unclocked.
     - Flow gate of both levels in every mode (no unconstrained endpoint),
       sign-off's constrained and exceptions checks of the partition, and
       the flat insertion-delay check in every mode.
   * - S2
     - Transition coverage as the faults are counted. A partition holds
       about 108,900 uncollapsed faults (about 107,500 less UD). Its 2,567
       scan flops give 5,134 faults on clock pins and about 320 on the
       gates, latches and tree, AU by rule (section 13.7), and 5,134 on
       scan input pins, which section 13.4 credits only where a capture
       launches and captures through them. With scan_en held at 0 no
       capture does. That is 9.8% of the partition, 11.0% with the faults
       of S3, over the 10% allowance before any pattern runs. Scan enable
       pins add 4.8% under the same rule. At the top the clock and scan
       input pins of 8,616 flops (34,464 faults) and the 7,506 output
       faults that the transition capture does not measure are 10.4%.
     - serious
     - Fixed: sections 13.4, 13.7 and 13.9, with another class than the
       UD blocked that was proposed. The chain test at the start of each
       set, with the shift modelled by the fault simulator, detects the
       faults of the scan path (scan inputs, the shift path between scan
       cells, the lockup latches, and scan enable where the unload shows
       it) in both fault models, since a transition fault there is a value
       one shift cycle late that the 0011 sequence shows. These faults are
       DT with the subclass chain. A transition fault on a scan enable pin
       that only a capture could show stays AU with the cause scan_en
       held, and is counted. No fault is moved to UD. Section 13.9 states
       that the transition target is at risk as the faults are counted,
       and a miss is listed in dft/misses.txt from the first graded run.
     - Target check of the first graded run of revision 2.0, with the
       class counts printed by pin kind (clock, scan input, scan enable)
       for each level.
   * - S3
     - The March drives the solid value element[0] on every write data
       pin, and it changes only at an element's first edge. The first
       write of each element comes two edges later (idle then write in
       element 0, read then write in elements 1 to 4), so a transition
       that arrives one cycle late still meets every write and no read
       differs. The 624 write data pins of a partition give 1,248
       transition faults (9,984 in all) that section 13.8 leaves to the
       BIST and that stay AU.
     - moderate
     - Fixed: section 13.2, which now lists the March elements 0 to 5 with
       the write data of each cycle. During the read of each two-operation
       element the BIST drives the complement of the element's write value
       on the write data, so every write follows a transition of the write
       data pins by one cycle (rising in elements 1 and 3, falling in 2 and
       4). Element 5 keeps its value. The BIST controller's RTL drives the
       complement (write_bit in uoc_way_bist).
     - Transition fault simulation of the BIST run on the partition's
       final netlist, every write data pin fault detected, and the BIST
       simulation of the netlists still reading 0x00FF.
   * - S4
     - The read data mux is one AO22 with the select and its inverse. Its
       test_mode input stuck at 1, which section 13.8 gives to the BIST,
       makes the read data the OR of the collar and the macro in bist. The
       collar flops are not clocked in bist and have no reset, so the
       collar value is unknown in the BIST fault simulation and bist_fail
       is never known to differ. The inverse select stuck at 1 lets the
       macro's unknown data into a scan capture (PT only) and does nothing
       in bist, and it lies in neither group. These are 1,248 stuck-at
       faults a partition, about 1.2% against the 2% allowance.
     - moderate
     - Fixed: section 13.8, in part. A fault whose BIST result is unknown
       is not detected. The test_mode input stuck at 1 and the inverse
       select stuck at 1 of every read data mux stay AU with the cause SRAM
       read data, and are listed. The proposed change of section 3.4 is not
       taken: the collar's clock gate stays enabled by test_mode alone,
       because the collar must hold still in func and bist.
     - Stuck-at fault simulation of the BIST run on the partition's final
       netlist, in which neither select fault stuck at 1 of a read data
       mux is credited, and the gate-level fault check with collar select
       faults in its sample.
   * - S5
     - The stuck-at capture leaves presetn and apb_paddr free and serves
       as the APB patterns (section 13.5). A pattern with presetn, snap_req
       and snap_ack high loads the four counter copies (128 flops on the
       APB branch) from snap_hit to snap_merge in core_clk at the capture
       edge, on two branches of the tree (383.8 to 388.3 ps against 354.2
       to 404.9 ps at SS on release 1.1). No mode checks the hold of these
       paths. Capture holds presetn at 0, so the copies' D pins are
       constant, shift blocks them by scan_en, and func has no hold check
       from core_clk to apb_clk.
     - moderate
     - Fixed: sections 7.4 and 13.5 and the integration notes, sections
       4.1 and 4.2, without the proposed multicycle path. The capture mode
       leaves presetn free, as the stuck-at protocol does, so the paths
       that end on the APB registers are timed in capture at 952 ps at SS,
       with hold at FF, like every other path that a pattern can exercise.
     - Sign-off setup at SS and hold at FF in capture at the top, with the
       APB registers counted as timed endpoints, and a stuck-at pattern
       simulation of the top netlist with FF delays in which the counter
       copies load.
   * - S6
     - The collar and way test add 641 SDFHx1 (0.3645 um2), 624 AO22x1
       (0.13122 um2) and seven ICGx1 (0.26244 um2), 317 um2 by the kit's
       areas rather than 290, or 6.1% of the cells and SRAMs. The estimate
       then gives a partition die of 76.410 x 113.940 um, channels of
       11.718 um and a top of 384.214 x 262.710 um (1.46:1), not 76.248 x
       113.400 and 384.052 x 261.630 um. The test_mode fan-out to 624 mux
       selects is not counted either.
     - minor
     - Fixed: section 10.2 gives 317 um2 and the outlines above, and notes
       that the estimate leaves out the test_mode fan-out buffers. Section
       14.1 takes the 76.410 um control edge. The measured outline of the
       first synthesis replaces the estimate.
     - The floorplan script's outline on the first synthesis of revision
       2.0 and the layout check of utilization and aspect.
   * - S7
     - Section 13.8 counts a TAP fault as DT where a fault simulation of
       the TAP's functional sequence (reset, IDCODE, BIST_CTRL, BIST_STATUS
       and BYPASS) shows it at tdo. The production procedure (integration
       notes, section 11.1) runs only BIST through the TAP and the two
       scan sets, no hand-off file holds IDCODE or BYPASS, and no step of
       section 13.10 simulates the sequence (2,084 faults in release 1.2).
     - minor
     - Fixed: sections 13.8 and 13.10. The TAP's faults stay AU with the
       cause TAP, and are listed, until a fault simulation of its
       functional sequence credits them. The proposed pattern file and
       procedure step are not added.
     - Class counts of the first graded run, with every TAP fault AU and
       cause TAP.
   * - S8
     - The integration notes, section 8.2, list the partition's 390 ps
       input budget for rst, fill_en and bist_start without test_mode,
       which the timing budgets, section 5, give.
     - minor
     - Fixed: the integration notes, section 8.2, add test_mode to that
       row.
     - Reading of the two tables against the partition's constraints.
