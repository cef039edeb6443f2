.. ==========================================================================
.. design_review.rst : findings of the plan reviews and their fixes
.. ==========================================================================

=============================
MIYAKO-UOC design review
=============================

1. Reviews
==========

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements, the plan and the limits. They worked
concrete cases through it and reported the faults they could show. A second
review worked cases through the plan as changed by the first, and its six
cases (C1 to C6) changed it again. The RTL change after freeze
(MIYAKO-UOC design specification, section 15.1) was read against the
specification by a reviewer who had no part in it, who found no fault at
the block's ports and three minor points (R1 to R3). The release 1.1
change (CTRL.MERGE_OFF, MIYAKO-UOC design specification, section 16) was
read against the interface specification in the same way, before it was
taken into the layout; the reviewer found no fault and four minor points
in the specification's wording (E1 to E4), and a weakness of the bench
(E5). Every finding below
is fixed in the MIYAKO-UOC design specification unless the table gives the
reason for no change.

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

