.. ==========================================================================
.. plan.rst : MIYAKO-UOC design specification
.. ==========================================================================

================================
MIYAKO-UOC design specification
================================

1. Design overview
==================

MIYAKO-UOC is the micro-op cache of one core of a 96-core server die, in
ASAP7 at 1.05 GHz (952 ps). It holds 4,096 micro-ops in 64 sets of eight
ways, and each way line has eight 64-bit slots and two tag entries. A lookup
returns up to eight micro-ops in lane order six cycles after it is accepted.
Fills from legacy decode are collected into partial lines, which are
installed in a free or replaced way, or merged into the free slots of a way
of the same set, unless CTRL.MERGE_OFF turns merging off. What is seen at the
ports and registers is given in the MIYAKO-UOC interface specification.
This document describes revision 2.0.

The block has two levels. The way partition ``uoc_way`` holds one way of all
64 sets in six SRAMs and is hardened once, then placed WAYS times. The top
level ``miyako_uoc`` holds ``uoc_core`` (all core-clock logic of the top), the
APB registers, the TAP, the reset synchronizers and the synchronizers of
every clock crossing. Production test is full scan, a March C- BIST in every
partition and an IEEE 1149.1 TAP. In scan test each SRAM is replaced by a
one-cycle register (the test collar), and its address and enable nets are
observed by scan flops, so that the logic around the macros is tested by the
scan patterns and the macros themselves by the BIST.

Data flows west to east. The lookup and fill ports are on the west edge, the
micro-op port on the east edge. The request, the fill bus and the way select
chain enter each row of partitions from the west column, pass through the
partitions of the row on abutting pins and end in the east column, where the
row select joins the two rows.

The top parameter ``WAYS`` (default 8, accepted 5 to 8) sets the number of
partitions. The north row (row 0) holds ways 0 to NORTH-1 from west to east,
with NORTH = (WAYS+1)/2, and the south row (row 1) holds the rest. Sizes in
this document are for eight ways.

2. Units and sizes
==================

The units are listed below with the level that holds them.

=====================  ==========  ===============================================
Unit                   Level       Function
=====================  ==========  ===============================================
way read pipe          uoc_way     request register, SRAM read, match of both
                                   entries, rotation into lanes, way output
                                   register
way select stage       uoc_way     2:1 stage of the row's select chain and OR of
                                   the hit bits
way write pipe         uoc_way     fill bus register, alignment of a beat into
                                   slots, read-modify-write of one line, tag
                                   clear for the walker
way BIST               uoc_way     March C- controller and compare for the six
                                   macros, SRAM input muxes
SRAM test collar       uoc_way     one scan flop per read data bit and a read
                                   data mux in each SRAM wrapper
way test               uoc_way     scan flops on the SRAM address and enable
                                   nets, BIST select flop for scan test
feed-through           uoc_way     buffered request, fill bus and select chain
                                   from the west edge to the east edge
lookup port            uoc_core    region compare, request register per row,
                                   lookup_ready
SRAM scheduler         uoc_core    owner of each SRAM cycle
insertion buffer       uoc_core    three line entries in flops, the open line
                                   among them
compaction engine      uoc_core    F1 and F2, fill bus registers per row
set state              uoc_core    occupancy and 7-bit pseudo-LRU of 64 sets, in
                                   flops
region table           uoc_core    16 entries of address bits [63:29], in flops
invalidation walker    uoc_core    clears tags, set state and region table
row select             uoc_core    2:1 between the two chains, micro-op output
                                   register
event counters         uoc_core    hit, miss, fill and merge counters with
                                   snapshot
BIST sequencing        uoc_core    stops traffic, drives bist_start per row
APB registers          miyako_uoc  control, status and commands on pclk
TAP                    miyako_uoc  IEEE 1149.1 controller on tck
synchronizers          miyako_uoc  reset synchronizers, two-flop crossings, APB
                                   test clock mux
=====================  ==========  ===============================================

The size estimates of the first plan are given below. The measured sizes
and the outlines that follow from them are in section 10.2.

=============  ==========  ======  ===========  ================================
Level          Cells       Macros  Flops        Note
=============  ==========  ======  ===========  ================================
uoc_way        28,000      6       about 2,200  one way of 64 sets
miyako_uoc     35,000      0       about 7,800  set state alone is 3,520 bits
whole block    about       48      about        eight ways
               260,000             25,400
=============  ==========  ======  ===========  ================================

Revision 2.0 adds 641 flops and 624 read data muxes to each partition (624
collar flops, 16 observe flops and the BIST select flop), with seven clock
gates, and 18 scanned synchronizer flops to the top.

3. Memories and the tag entry
=============================

3.1 Macros
----------

Each partition holds six single-port SRAMs from the kit, each behind a
wrapper (``uoc_sram_64x256``, ``uoc_sram_64x28``) that also holds its test
collar (section 3.4), and behind the BIST input muxes. The kit ships no simulation model for them, so
the project writes one. The macros block M1 to M4 and have their pins on one
edge on M4. The access time of 218 ps comes from the kit's single-corner
abstract model, so every figure built on it is an estimate.

The six macros and the content of one row (one set) are listed below.

===============  ===============  ==============================  ==============
Role             Macro            Row content                     Size (um)
===============  ===============  ==============================  ==============
slot data 0, 1   fakeram7_64x256  slots 0 to 3 and 4 to 7, 64     33.25 x 46.80
                                  bits each
slot metadata    fakeram7_64x28   slots 0 to 3 and 4 to 7, end    14.63 x 6.00
0, 1                              mark and offset of each
tag entry 0, 1   fakeram7_64x28   one tag entry                   14.63 x 6.00
===============  ===============  ==============================  ==============

The macros have no write mask, so every line write is a read-modify-write of
all six macros in two SRAM cycles.

3.2 Tag entry
-------------

Each tag macro holds one 28-bit tag entry a set. Its fields are listed
below. The tag is {region index[3:0], address[28:12]}.

=========  =======  ========================================================
Bits       Field    Meaning
=========  =======  ========================================================
27         valid    entry holds a line
26:24      first    slot of the line's first micro-op
23:21      last     count minus one
20:17      region   index into the region table
16:0       address  address bits [28:12]
=========  =======  ========================================================

Slot metadata macro 0 holds slots 0 to 3 and macro 1 slots 4 to 7, each slot
as {end mark, offset[5:0]} in bits [7s+6:7s]. Slot data macro 0 holds slots
0 to 3 and macro 1 slots 4 to 7, 64 bits each.

3.3 Region table
----------------

Tags are exact. The region table holds address bits [63:29] of up to 16
regions in flops, and a tag names its region by index. Together with the set
(bits [11:6]) and the start offset (bits [5:0]) a hit therefore compares
every address bit of the key.

The lookup port compares lookup_addr[63:29] with the 16 entries ahead of the
request register, which holds the index and a tag-valid bit. A lookup whose
region is absent leaves the partitions' SRAMs idle and misses. Lines look up
their region, and take a new entry where needed, in F1 (section 5.2).

3.4 Test collar
---------------

Each SRAM wrapper instantiates ``uoc_sram_collar`` with the width of its
macro, and gains the inputs test_mode and scan_en. The collar holds one scan
flop per read data bit (``collar_q``), 624 a partition: 512 for the two slot
data macros, 56 for the two metadata macros and 56 for the two tag macros.
The wrapper's pins are listed below.

===========  ====  ===========  ==============================================
Pin          Dir   Bits         Function
===========  ====  ===========  ==============================================
clk          in    1            core clock
ce_in        in    1            chip enable, to the macro
we_in        in    1            write enable, to the macro
addr_in      in    6            row, to the macro
wd_in        in    256 or 28    write data, to the macro and the collar
rd_out       out   256 or 28    read data
test_mode    in    1            selects the collar's read data, enables its
                                clock gate
scan_en      in    1            test enable of the collar's clock gate
===========  ====  ===========  ==============================================

The collar flops load wd_in at every rising edge of their clock, with no
reset and no enable other than their clock gate. The read data is
``rd_out = test_mode ? collar_q : macro read data``, one mux level. The
collar's clock passes one clock gate per wrapper (``uoc_clock_gate``, enable
test_mode, test enable scan_en), so the collar flops load at every clk edge
in shift and capture and hold still in func and bist.

In test_mode the wrapper therefore behaves as a one-cycle register. After
each rising edge k of clk, rd_out equals the value that wd_in had at edge k,
whatever ce_in, we_in and addr_in were, so a register that samples the read
data at edge k+1 takes the write data of edge k. The macro still receives
every input and is still written and read in test_mode, but nothing sees its
read data. With test_mode low, rd_out is the macro's read data, unchanged,
and the collar is invisible at the wrapper's pins.

A combinational path from write data to read data is ruled out. The write
pipe's merge selects the read data into the write data, so such a path would
close a loop through every slot not in the beat, and it would join the write
and read halves of the pipeline into one cycle that cannot close at 952 ps.

3.5 SRAM input observation and BIST select
------------------------------------------

``uoc_way_test`` holds one scan flop per distinct address and enable net at
the macro pins, after the BIST muxes: slot_ce, slot_we, slot_addr[5:0],
tag_ce, tag_we and tag_addr[5:0], 16 flops. Each D pin is hung on its net at
the macro pins with no buffer in series and no logic between, because these
nets carry the partition's thinnest functional slack. The flops have no
functional load and are observed only by scan, so synthesis keeps them by
name. The write data bits need no flop of their own, since the collar
captures them.

The same module holds the flop ``bist_test_select``, which loads the
partition's bist_start pin at every edge of its clock. The BIST select
inside the partition is ``bist_select = test_mode ? bist_test_select :
bist_start``, and the March controller, its compare and the SRAM input muxes
use bist_select. In scan test the select is then a scan cell, so a pattern
can drive both legs of the SRAM input muxes and the BIST controller, while
in func and bist the pin drives the select as before.

The 17 flops of ``uoc_way_test`` take their clock through one clock gate
(enable test_mode, test enable scan_en), so they too hold still in func and
bist.

4. Lookup pipeline
==================

4.1 Edges
---------

A lookup is accepted at edge E0, when lookup_valid and lookup_ready are both
high. The register loaded at each edge is listed below. The neighbour samples
the response at E6, so the latency is six cycles with no spare stage.

====  ===================================  ===========  ==========================
Edge  Register                             Place        Work ahead of it
====  ===================================  ===========  ==========================
E0    request register, one copy per row   top, west    input path (430 ps input
                                           column       delay), region compare
E1    way request register                 partition,   request chain through up
                                           west edge    to three partitions
E2    SRAM read of all six macros          partition    request register to SRAM
                                                        pins
E3    line register, match of each entry   partition    SRAM read, tag and
                                                        start-offset compare
E4    way output register                  partition,   entry select, rotation
                                           east edge    into lanes, mask
E5    micro-op output register, hit bits   top, east    select chain through up
      of every way                         column       to three partitions, row
                                                        select
E6    response sampled by the neighbour    outside      output path (475 ps)
====  ===================================  ===========  ==========================

The two row copies of the request register are separate registers loaded
with the same value, because the rows are 140 um apart. uop_valid is a
valid bit carried through the core from E0 and loaded at E5. It is high in
the cycle after E5.

4.2 Match, entry priority and rotation
--------------------------------------

An entry matches when it is valid, the request's tag-valid bit is set, its
tag equals the request's tag and the offset stored in its first slot equals
the start offset. Both entries are compared ahead of E3.

Both entries of one way can match when a key is filled again and merged into
the way that already holds it. The way then takes entry 0, and the choice is
made before the rotation, so the first slot, the count and the lanes always
come from one entry. Lane i of the chosen entry is slot first + i (modulo
8), and mask bit i is set for i up to the entry's last field.

The way's hit bit (E4) is loaded every cycle, so a miss after a hit is not
reported as a hit. The lanes, mask, offsets and end marks of the output
register load only on a hit and hold otherwise.

4.3 Select chain and row select
-------------------------------

Each row is one select chain from west to east. A way's select stage passes
its own output register when its hit bit is set, else the line from the
west, and drives sel_hit_out as the OR of the two hits. The west-most way's
inputs are tied to zero. The east-most hit of a row therefore wins its row.

The row select in the east column takes the north chain when its hit is set,
else the south chain. uop_hit is the OR of both hits, and uop_mask is zero on
a miss. The resulting priority between ways is the one given in the
MIYAKO-UOC interface specification, section 5.2. The chain carries a single
hit bit and no count, so several matching ways need no extra logic.

The core registers the hit bits of all ways at E5 (the way_hit pins), picks
the winner with the same priority as the chains (north row first, then the
higher way number) and writes its pseudo-LRU path at E6. Only the winner is
made most recently used in the lookup's set, so the other copies of a key age
out.

The output register loads uop_data, uop_offset and uop_eoi every cycle from
the winning row, with no enable. Only uop_valid, uop_hit and uop_mask have a
reset, and only they are forced low by rst_hold.

4.4 Event counters
------------------

The counters run in core_clk and count at the edges listed below.

=======  ========================================================
Counter  Counted at
=======  ========================================================
hit      edge E8, three edges after the response is driven at E5
miss     edge E8, three edges after the response is driven at E5
fill     placement edge L of an installed line (section 5.2)
merge    placement edge L of a merged line
=======  ========================================================

A snapshot copies the four counters as of the edge that takes snap_req, and
snap_ack follows snap_req one edge later. The copy holds until the next
snapshot is taken. While the core domain is in reset no snapshot is taken,
and snap_ack holds until snap_req is low and then falls. The copy has no
reset, so a snapshot taken before the reset is still loaded by the APB
domain, and one requested during it is taken after it.

5. Fill pipeline and compaction
===============================

5.1 Lines
---------

Beats are accepted on the fill port and built into lines by the rules of the
MIYAKO-UOC interface specification, section 4.2. The open line is held in
one of the three entries of the insertion buffer. A line is closed at its
last end-of-instruction mark, so a stored line always begins and ends on
instruction boundaries. A beat whose last micro-op carries no end mark
closes the open line and, unless it carries fill_end, the port then
discards beats until one ends an instruction in its last lane or carries
fill_end. The instruction that continues into the next beat is therefore
dropped with it. Instructions that cross a beat, and so every instruction
of more than four micro-ops, are never cached.

After reset, a flush or a BIST run the port discards every beat up to and
including the next one with fill_end, whatever its end marks. The first beat
that is kept is then the first beat of a sequence, so no line starts inside
an instruction of a sequence that was cut. A beat accepted with CTRL.ENABLE
low is dropped with the open line, and the port discards through the next
fill_end unless that beat carries it.

A line closing at edge C is dropped when its key equals that of a closed line
not yet wholly on the fill bus, or of a line whose first beat was loaded on
the fill bus at C-1, C-2 or C-3. The last of these writes its SRAMs at C at
the latest. Two lines closing at one edge are compared with each other too.

The key compares are registered one cycle ahead, from the keys, the flight
keys and the beat address as they will be after the edge. A beat loaded at
the edge is compared straight from fill_addr. The line decisions and the
set of the next head line therefore start from flops, and they give the
same result in every cycle as compares of the present keys.

5.2 Replace or merge
--------------------

The scheduler lets the head line into F1 when it is the fills' turn (section
6). The edges of one line are listed below.

=========  ================================================================
Edge       Work
=========  ================================================================
F1 cycle   region lookup of the line, set state read with the bypass
G          F2 loaded with the line and its set state, a new region entry
           allocated (the lowest free one)
F2 cycle   merge or install decision, way and first slot
L = G+1    placement, with occupancy and pseudo-LRU written, fill bus
           registers loaded and the install or merge counted
A = L+1    first beat captured by the way (second beat at A+1)
A+1        SRAM read of the way
A+2        SRAM write of the way
=========  ================================================================

F2 chooses by the rule of the MIYAKO-UOC interface specification, section
4.4. A way holds exactly one entry when entry 0 is valid and entry 1 is not,
since entry 1 is never valid alone. A merged line becomes entry 1 of its way,
from the first free slot, and an installed line becomes entry 0, from slot
0, with entry 1 cleared.

A line aimed at the way of the last placement, made one edge before, waits
one cycle in F2. A line of five to eight micro-ops holds the fill bus for two
cycles and F2 takes no new line in between, so the next placement comes two
edges later and may go to the same way. Every way thus takes at most one line
in two cycles.

With no free region entry the line stays at the head of the buffer, the
walker empties the table and the cache (section 5.5), and the line is tried
again after the walk. The open line is kept as well.

5.3 Set state
-------------

The set state holds, for each of 64 sets, the occupancy of every way (used
slots, four bits, and the two entry valid bits) and seven pseudo-LRU bits,
3,520 flops at eight ways. The pseudo-LRU bits are listed below.

======  ===============================================================
Bits    Node
======  ===============================================================
0       root, between ways 0 to 3 and ways 4 to 7
1, 2    between the pairs of ways 0 to 3, and of ways 4 to 7
3 to 6  between the two ways of the pairs (0,1), (2,3), (4,5) and (6,7)
======  ===============================================================

A bit of 0 points the victim to the lower half. A way is made most recently
used by writing its three path bits to point away from it. With fewer than
eight ways the victim walk is steered away from the missing ways. Every bit
is 0 after reset and after a walk.

Each update writes only the fields it owns. A placement writes the chosen
way's occupancy and its three path bits, and a hit writes the winner's three
path bits at E6. Where a placement and a hit write the same bit of one set at
one edge, the placement wins. The set state read into F2 takes every update
written at the same edge, so back-to-back lines to one set and a hit just
before a line work.

A placement made at edge L is held in a pending register and written into
the storage at L+1, so the compaction decision does not drive the 64-row
write decode. Until then the read port forwards the pending placement over
the stored row, and the read shows at every edge what storage written at L
would show. A hit written at L+1 is newer than the pending placement and
wins the path bits that both write. A reset or a walk at L or at L+1 drops
the pending placement. The read select is registered decoded, as one of
eight for each half of the set number, in one copy for each way and one for
the pseudo-LRU bits. The set state then holds 3,679 flops, 105 more than
before: the 3,520 of the storage, the pending register and the read select.

5.4 Fill bus
------------

The fill bus carries one beat a cycle along both rows, from per-row registers
that are loaded with the same values. A beat holds the set, the slot of its
first micro-op, its count, four micro-ops with offsets and end marks and the
tag entry, and the way's fill_en selects the target. A line of up to four
micro-ops is one beat. A line of five to eight is two beats on consecutive
cycles, and the write merges both with the data read from the SRAMs. The
edges of the write in the partition are given in section 9.2.

5.5 Walker and flush
--------------------

The invalidation walker clears the region table and the whole set state at
the edge at which the walk starts. It then clears both tag entries of one set
in every way at once, one set a cycle, by tag-only beats with fill_en set to
every way, 64 beats in all. A walk starts one edge after F2 is empty and both
way_rst copies are low, and its first beat is loaded at the next edge. It
runs:

* after a core reset
* after a flush
* four cycles after the end of a BIST run
* when a line finds no free region entry

A flush is taken at the first edge with flush_req high and flush_ack low,
and flush_ack follows flush_req one edge later. The open line and the closed
lines are dropped at once, and a line already in F2 is completed before the
walk. A flush taken during a walk is covered by that walk, and one taken
during BIST by the walk that follows it. BUSY is high from the take until the
walk ends, and during every walk.

The readies are low from the edge at which a flush is taken, or a line
finds no free region entry, until the walk ends, and during every walk.
After a region walk the insertion buffer keeps its lines.

5.6 Compaction off
------------------

CTRL.MERGE_OFF turns compaction off (MIYAKO-UOC interface specification,
section 4.5). The bit is a register of the APB block, reset by presetn, and
reaches the core through a two-flop synchronizer (u_merge_off_sync) as
ENABLE does. It clears each way's merge candidate (f2_fits) as F2 is loaded,
in the two branches that load new candidates, where it arrives early. A line
that waits in F2 keeps its candidates. With no candidate F2 installs the
line in the lowest empty way or the victim, so nothing after the F2
registers changes and the decision loop (F2 through pick_way into the bypass
of the next row) gains no gate.

6. SRAM cycle scheduling
========================

Every lookup reads all six macros of every way, so one SRAM edge belongs to
one owner for the whole block. The owners, their priority and the rule by
which fills take a cycle from lookups are given in the MIYAKO-UOC interface
specification, section 5.4. The scheduler applies that rule with a
registered copy of lookup_valid from the cycle before, and it counts the
head line's wait per entry from the edge that closed it.

lookup_ready is a register loaded one edge ahead of the acceptance edge,
and a lookup accepted at E0 reads at E0+2. The SRAM edges of each operation
and the acceptance edges that it must keep free are listed below, for a beat
captured by the partition at edge A.

=========================  ============  =================  ====================
Operation                  Fill bus      SRAM edges         No lookup accepted
                           captured at                      at
=========================  ============  =================  ====================
lookup                     none          E0+2               none
line, one beat             A             A+1 read,          A-1, A
                                         A+2 write
line, two beats            A, A+1        A+1 read,          A-1, A
                                         A+2 write
walker beat                A             A+1 tag write      A-1
BIST                       none          every edge of      from the BIST
                                         the run            request on
=========================  ============  =================  ====================

The ready register loaded at an edge is therefore low when F2 holds a line
not yet placed or takes one at that edge. A line costs two lookup cycles,
and three when it waits a cycle for its way.

7. Clocks, resets and modes
===========================

7.1 Clocks
----------

The clocks are listed below with their SDC names. They are asynchronous to
each other in functional operation.

==========  ======  ===========================  ===============================
SDC clock   Port    Period                       Domain
==========  ======  ===========================  ===============================
core_clk    clk     0.952 ns, 10 ns in shift     uoc_core, the partitions, and
                                                 the APB flops in scan modes
apb_clk     pclk    10 ns                        APB registers
tck         tck     40 ns                        TAP
==========  ======  ===========================  ===============================

In test_mode the clock mux at the root of the APB tree selects core_clk, so
one scan clock shifts every scanned flop. apb_clk is not defined in shift
and capture.

7.2 Resets
----------

Each clock has its own active-low reset (rst_n, presetn, trst_n). The flops
of the design have synchronous resets, because ASAP7 has no scan flop with an
asynchronous one. rst_n and presetn are synchronized on both assertion and
release by two flops without reset. The second flop's output is the domain's
hold signal, which forces that domain's ready outputs low (and, for rst_n,
uop_valid, uop_hit and uop_mask). Because hold is a flop output, the ports
change only at a clock edge. A third flop gives the logic reset one cycle
later, so no port accepts a transfer while the logic behind it is in reset.

The edges of a core reset are listed below, for rst_n sampled low first at
edge k and high first at edge r.

==============  =========================================================
Edge            Effect
==============  =========================================================
k               first synchronizer flop set
k+1             rst_hold set, so lookup_ready, fill_ready, uop_valid,
                uop_hit and uop_mask are low
k+2             rst set
k+3             core registers reset, way_rst set in both rows
k+4             partition registers reset
r+1             rst_hold clear, readies follow their registers (low)
r+2             rst clear
r+3             way_rst clear
r+4             walk starts, region table and set state cleared
r+5 to r+68     tag-only beats loaded, one set an edge
r+68            lookup_ready loaded high, 66 edges after rst clears
==============  =========================================================

The logic reset is registered in ten copies, one for each unit of the core
(insertion buffer, set state, compaction, scheduler, walker, lookup port,
region table, counters, row select and the core's own flops). Every copy is
loaded from the second flop, so all units enter and leave reset at the
edges listed, and no single net reaches every flop of the core. In test_mode
each copy is bypassed from the pin.

Every register with a reset sees it for as many edges as rst_n was sampled
low, and the last partition register is reached four edges after the first
sample. The minimum length of each reset is given in the MIYAKO-UOC
interface specification, section 6.

trst_n is the TAP's asynchronous reset, since the TAP is not scanned and its
flops may use one. In test_mode the rst_n and presetn synchronizers are
bypassed and the resets come straight from the pins, so scan controls them.

The partitions receive way_rst, one registered copy of rst per row, and no
other reset. A reset of one domain alone behaves as given in the MIYAKO-UOC
interface specification, section 6.

7.3 Crossings
-------------

The APB and TAP domains cross to core_clk only at the top, and the
partitions have no crossing. The crossings are listed below.

================  ==========  ==========  ===============================  ===========================
Signal            From        To          Scheme                           Synchronizers
================  ==========  ==========  ===============================  ===========================
cfg_enable        apb_clk     core_clk    two-flop synchronizer, level     u_enable_sync
merge_off         apb_clk     core_clk    two-flop synchronizer, level     u_merge_off_sync
flush_req, ack    apb_clk     core_clk    four-phase handshake             u_flush_req_sync,
                                                                           u_flush_ack_sync
snap_req, ack     apb_clk     core_clk    four-phase handshake, counters   u_snap_req_sync,
                                          stable while snap_ack is high    u_snap_ack_sync
busy,             core_clk    apb_clk     two-flop synchronizer, level     u_busy_sync,
bist_active                                                                u_bist_active_sync
bist_run          tck         core_clk    two-flop synchronizer, level     u_bist_run_sync
bist_done,        core_clk    tck         two-flop synchronizer, level     g_bist_sync[w].u_done_sync,
bist_fail                                                                  g_bist_sync[w].u_fail_sync
================  ==========  ==========  ===============================  ===========================

In test_mode the APB domain runs on clk, so the first nine synchronizers of
the table run on clk and are scanned (section 13.1). The 16 BIST status
synchronizers run on tck and are not.

The partition sets fail of a way no later than its done and clears both at
the same clk edge, but their synchronizers can resolve a tck cycle apart in
either order. The TAP therefore shows done one tck cycle after its
synchronizer output rises and clears it as soon as that output falls, and
holds fail for one tck cycle after its output falls, so BIST_STATUS never
shows a way done without its fail.

7.4 Modes
---------

Timing is closed in four modes at both levels. The case analysis that
defines each is given below. At the partition level test_mode and bist_start
are the partition's pins.

=======  =========  ========  =========  =======  ==========  ==================
Mode     core_clk   apb_clk   test_mode  scan_en  bist_start  Purpose
=======  =========  ========  =========  =======  ==========  ==================
func     0.952 ns   10 ns     0          0        free        operation
shift    10 ns      none      1          1        free        scan load and
                                                              unload
capture  0.952 ns   none      1          0        free        launch-off-capture
                                                              at speed
bist     0.952 ns   10 ns     0          0        1           March test of all
                                                              macros
=======  =========  ========  =========  =======  ==========  ==================

tck runs at 40 ns in every mode. bist_start is the partition's pin, driven
directly from one register per row in uoc_core. In func and bist the BIST
select follows that pin (section 3.5), and in func it is left free, so both
legs of the SRAM input muxes and the select itself are timed at 952 ps. In
shift and capture the select is the scanned flop bist_test_select, and the
pin only feeds that flop. No mode holds bist_start at 0.

Every path that a pattern can exercise in a capture is timed in the capture
mode at 952 ps at SS, with hold at FF, because the transition patterns
launch and capture at speed. That includes the BIST controller and both legs
of the SRAM input muxes, the collar's read data into the read and write
pipes, the write data and the address and enable nets into the collar and
observe flops, and the synchronizers that are scanned. It also includes the
paths that end on the APB registers. The capture mode leaves presetn free,
as the stuck-at protocol does (section 13.5), so these paths are timed
like the others, setup at 952 ps at SS and hold at FF, with no multicycle
path.

func and bist hold test_mode at 0, which is part of their definition, not a
timing exception. The read data muxes then pass the macros, and the collar
leg of every mux is blocked by the case value. The same value would close
the collar and way test clock gates and leave the 641 flops behind them in
each partition (624 collar flops, 16 observe flops and bist_test_select)
without a clock, although they load the write data and the SRAM address
and enable nets. The func and bist constraints of both levels therefore
hold the enable pins of those seven gates at 1 by case analysis, and the
flat timing does the same in each partition. The value reaches only the
gates' enable pins, so it adds checks and removes none: the 641 flops are
timed at 952 ps like any other flop, no register is left unclocked, and no
endpoint is unconstrained in any mode (MIYAKO-UOC timing budgets, sections
7.1 and 7.3).

8. Partition interface
======================

8.1 Chain buses
---------------

The partition has no parameters, so the eight copies are identical. Its pins
lie on three edges. The west edge takes the request chain (``req_``), the
fill bus (``wr_``) and the select chain (``sel_``) as inputs named NAME_in,
and the east edge drives the same buses as NAME_out. The control edge faces
the middle channel.

The chain buses are listed below.

====================  =====  ====================================================
Bus                   Width  Function
====================  =====  ====================================================
req_valid             1      lookup in the top request register (E0)
req_set               6      set index
req_offset            6      start offset
req_tag               21     {region index[3:0], address[28:12]}
req_tag_valid         1      region found and cache enabled
wr_set                6      set index of the beat
wr_first              1      first beat of a line (starts the SRAM read)
wr_last               1      last beat of a line
wr_tag_only           1      walker beat, clears both tag entries of wr_set
wr_merge              1      0 install (entry 0), 1 merge (entry 1)
wr_slot               3      slot of the beat's micro-op 0
wr_count              3      micro-ops in the beat, 0 to 4
wr_uop                256    micro-ops
wr_offset             24     offsets
wr_eoi                4      end marks
wr_tag                28     tag entry to write
sel_hit               1      a way to the west hit
sel_mask              8      lane mask of that way
sel_data              512    lanes
sel_offset            48     lane offsets
sel_eoi               8      lane end marks
====================  =====  ====================================================

The ``req_`` and ``wr_`` buses pass from NAME_in to NAME_out through buffers
only. The select chain passes the way's own line when its hit register is
set, else the line from the west, and sel_hit_out is the OR of the two hits.
At the top the west-most way of a row takes the core's row buses, each way's
outputs feed the next way's inputs, and the east-most way's ``sel_*_out`` go
to the row select. The east-most way's ``req_*_out`` and ``wr_*_out`` are
left open.

8.2 Control pins
----------------

The control pins are listed below.

============  ====  ====  ==================================================
Pin           Dir   Bits  Function
============  ====  ====  ==================================================
clk           in    1     core clock
rst           in    1     synchronous reset, active high (way_rst of the row)
fill_en       in    1     the fill bus beat of this cycle is for this way
hit           out   1     hit register (E4)
bist_start    in    1     BIST select in func and bist, high for the whole
                          BIST run. Loaded into bist_test_select in test_mode.
bist_done     out   1     March C- finished
bist_fail     out   1     a read differed from the expected data
scan_in       in    8     scan chain inputs
scan_out      out   8     scan chain outputs
scan_en       in    1     scan shift enable, also the clock gates' test enable
test_mode     in    1     scan test: 0 in func and bist, 1 in shift and
                          capture. Selects the collars' read data and
                          bist_test_select, and enables the test clock gates.
============  ====  ====  ==================================================

The top drives every partition's test_mode from its own test_mode pin and
every partition's bist_start from the bist_start register of its row, with
no gate between. Both are static in operation. test_mode is a case constant
in every mode, so no timed path starts at it.

9. Partition timing
===================

9.1 Lookup
----------

Edges are counted from the edge at which the partition's input registers
load. The SRAM samples its pins at an edge and drives read data after it.

The lookup pipeline in the partition is listed below.

======  ===========================================  ========================
Edge    Register or SRAM operation                   Work ahead of it
======  ===========================================  ========================
E1      way request register (``req_*_in``)          request chain
E2      SRAM read of all six macros at req_set       address to SRAM pins
E3      line register, match of each entry           SRAM read, compare
E4      way output register (data only on a hit)     entry select, rotation
                                                     into lanes
======  ===========================================  ========================

The match, the entry priority and the rotation are given in section 4.2.

9.2 Fill
--------

The fill pipeline in the partition is listed below, for a beat captured at
edge A with fill_en high. The core loads the fill bus registers at A-1.

===========================  ================================================
Beat                         SRAM operations
===========================  ================================================
wr_tag_only                  edge A+1, write zero to both tag macros at wr_set
wr_first (line of 1 beat or  edge A+1, read all six macros at wr_set.
2 beats, the second beat     edge A+2, write all six macros, merging the read
captured at A+1)             data with the beats' micro-ops at their slots
===========================  ================================================

An install writes tag macro 0 with wr_tag and tag macro 1 with zero. A
merge writes tag macro 1 with wr_tag and tag macro 0 with its read value.
The top never drives fill_en to a way in a cycle in which the way's SRAMs
would be given to two operations, and never lets a lookup read at an edge
given to a fill (section 6). In test_mode the same SRAM operations take
place, but every read returns the collar's data (section 3.4).

10. Floorplan
=============

10.1 Arrangement
----------------

The partitions block M1 to M6, and the top's only layer above them (M7) is
vertical. Horizontal buses therefore cross the partitions and never run along
the channels. The partitions stand in two rows of four, and every channel
between them is plain and at most 12 um wide. The north row is placed R0 and
the south row MX, so every control edge faces the middle channel, which carries
only the clock, resets, scan, BIST and per-way control.

The columns are listed below.

============  =======  ===========================================================
Column        Width    Contents
============  =======  ===========================================================
west          26 um    lookup and fill ports, request and fill bus registers per
                       row, region table, insertion buffer, compaction engine, set
                       state, walker and counters, with APB, TAP and reset
                       synchronizers at its south end
east          17.5 um  row select and micro-op output register, at mid-height
============  =======  ===========================================================

With fewer than eight ways the north row holds NORTH partitions and the
south row the rest, and the floorplan is redone for the chosen WAYS.

The east column is 17.5 um wide because of the row select's vertical wires
(section 14.3). Its vertical run of up to about 137 um, from the far end of
an east-most partition's edge to the row select, lies inside the E4 to E5
cycle.

In a partition the two 64x256 macros stand against the edge away from the
control edge, with pins facing inward, and the four 64x28 macros beside
them. The read and write pipe registers sit between the macros and the west
and east edges, and the feed-through buses run on M5 and M6 over the macros.
The collar flops and read data muxes of each macro, and the observe flops of
its address and enable nets, are placed beside that macro's pin edge, so
that each D pin hangs on its net within a few microns of the macro pin and
each mux sits where the read data leaves the macro.

10.2 Sizes
----------

The outlines are derived from the synthesized netlists by the floorplan
scripts, partition first. The partition's core is sized for 63% utilization
of its cells and SRAMs at 1:1.5 (width to height), with the control edge on
the short side. The cell area counts every flop as a scan flop (SDFHx1 in
place of DFFHQNx1), a lockup latch at each of the eight chain outputs, and
the partition's spare cell groups (section 10.4). The SRAMs take
2 x 33.25 x 46.80 + 4 x 14.63 x 6.00 = 3,463 um2. The steps are listed
below.

============================  ==============================================
Step                          Rule
============================  ==============================================
core area                     (cell area + SRAM area) / 0.63
core width                    sqrt(core area / 1.5), rounded up to whole
                              sites of 0.054 um
core height                   1.5 x core width, rounded up to an even number
                              of rows of 0.27 um, so that the mirrored south
                              row keeps its row pattern
die                           core plus 1.08 um on each side (20 sites, 4
                              rows)
============================  ==============================================

The top follows from the partition's die. The partitions stand in two rows
of four, the north row R0 and the south row MX, and the channels between
them and the middle channel are plain and at most 12 um wide. The top's
outline is listed below in the same way.

============================  ==============================================
Item                          Rule
============================  ==============================================
die width                     west column 25.92 um + 4 partitions + 3
                              channels + east column 17.5 um. Each column of
                              partitions starts on a 0.432 um grid at most
                              12 um east of the one before.
die height                    0.54 + south strip 21.6 um + 2 partitions +
                              middle channel + 0.54 um, with the north row's
                              origin on the 64 nm M6 grid and the core height
                              a whole number of rows. The south row's origin
                              is where its mirrored M6 pins meet the tracks
                              and the middle channel is 12.000 um (section
                              14.1).
aspect                        about 3:2
============================  ==============================================

The estimate for revision 2.0 is listed below. It starts from the layout of
release 1.1, whose partition core (71.874 x 108.000 um) was sized by these
steps, so its cell and SRAM area was at most 0.63 x 7,762 = 4,890 um2. The
collar and the way test add 641 SDFHx1 (0.3645 um2), 624 AO22x1 (0.13122
um2) and seven ICGx1 (0.26244 um2), 317 um2 by the kit's Liberty areas, or
6.1% of the cells and SRAMs together. The estimate leaves out the buffers
of the test_mode fan-out to the 624 mux selects and the spare cells of the
partition.

============================  ==============================================
Item                          Estimate
============================  ==============================================
cells and SRAMs               4,890 + 317 = 5,207 um2
partition core                5,207 / 0.63 = 8,265 um2. 1,375 sites and
                              414 rows give 74.250 x 111.780 um.
partition die                 76.410 x 113.940 um
top die width                 25.920 + 4 x 76.410 + 3 x 11.718 + 17.500 =
                              384.214 um
top die height                north row at 148.096 um, core top at 262.170
                              um, so 262.710 um
top die                       384.214 x 262.710 um (1.46:1), 0.1009 mm2
============================  ==============================================

The first synthesis of revision 2.0 gives the measured cell area, and the
floorplan scripts give the outlines from it by the same steps. Those
outlines replace the estimate, and they join the limits as die_area_um2
goals at the revision's RTL freeze (section 15). The figures of the frozen
RTL are listed below, from its synthesis and the floorplan stages of both
levels (runs way_freeze_2_0 and top_freeze_2_0).

============================  ==============================================
Item                          Frozen RTL
============================  ==============================================
synthesized cells, flops      11,112 cells, 2,567 flops, 1,595.0 um2
cells with scan growth,       1,788.3 um2, with 4.4 um2 of spares
lockups and spares
SRAMs                         3,463.3 um2
partition core                74.574 x 112.320 um (1:1.51)
partition die                 76.734 x 114.480 um, 8,784.5 um2
top columns and channels      west 25.920 um, vertical channels 11.826 um,
                              middle channel 12.000 um, east 17.500 um
top die                       385.834 x 263.790 um (1.46:1), 101,779 um2
============================  ==============================================

The measured cells and SRAMs (5,251.6 um2) exceed the estimate by 45 um2,
mostly the test_mode fan-out and the inverters that synthesis adds behind
flops whose only output is inverted, which the estimate left out. A
partition taller than 110.16 um offers more M6 tracks on its west and east
edges than section 14.1 counts, so the chain pins fit with more room.

10.3 Pins and layers
--------------------

Lookup and fill ports are placed on the west edge, the micro-op port on the
east edge, and APB, TAP, scan, clk and rst_n on the south edge. The
partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power
only. The pin counts are derived in section 14.1.

10.4 Spare cells
----------------

Groups of spare cells are placed in both levels for later metal-only fixes.
One group is listed below. Its inputs are tied low by its own tie cell,
every cell is dont_touch, and the flop's clock is tied low, so it is no sink
of the clock tree.

=========================  =====  ==========================================
Cell                       Count  Use
=========================  =====  ==========================================
INVx2                      2      inversion, a multiplexer's select
NAND2x1, NOR2x1            2 + 2  two-level logic
AO22x1                     1      a multiplexer with one inverter
OAI21xp5                   1      a three-input term
BUFx4                      1      a long net
DFFHQNx1                   1      a register
TIELOx1                    1      ties the group's inputs
=========================  =====  ==========================================

A fix of the size of the CTRL.MERGE_OFF change (43 cells, 3 of them flops)
must find its cells within about 40 um of the logic that it changes, a wire
of under 10 ps on M4. The core is divided into bins of 20 x 20 um, and one
group goes into each of the bins of highest cell density among those that
hold logic, never into a bin that holds repeaters only or lies wholly under
a macro. Enough bins are taken that every logic cell is within two bins of
a group. At the top this gives 24 groups (264 cells) in the west column, the
west part of the south strip and the east column. In the partition the
groups stand in the logic between the macros and the west and east edges,
where the read and write pipes are. The spare cells count in each level's
utilization and cell count.

11. Clock tree
==============

The clk pin is on the south edge, below the centre vertical channel. A trunk
runs north through that channel to the middle channel (about 140 um), and a
balanced tree along the middle channel reaches each partition's clk pin, at
the centre of its control edge, and the two columns. The top's own flops are
balanced to the partitions' sinks.

The tree contains the 48 macro clock pins, eleven clock gates a partition
(two in the read pipe, two in the write pipe, one for each of the six
collars and one for the way test flops), the lockup latches and the APB
test clock mux.

The insertion delay at SS is capped at 650 ps from the clk pin to every flop
and macro pin, late derate included. The budget is listed below.

=================================================  ========
Part                                               Budget
=================================================  ========
clk pin to a partition's clk pin                   290 ps
partition clk pin to flop or macro pin, clock      300 ps
gates included
margin                                             29 ps
nominal sum                                        619 ps
late derate, 5% of the nominal sum                 31 ps
cap                                                650 ps
=================================================  ========

A clock gate adds 26 to 54 ps at SS, so the partition's 300 ps covers the
deepest gated flop. The collar and way test flops stand behind one gate, as
the pipe registers do, so they need no share of their own. The derate is taken on the margin as well, so the margin
is still there once the derate is applied.

12. Power
=========

M8 and M9 carry power only. The bumps stand on a 50 um grid with VDD and VSS
alternating in a checkerboard, and they are the top's only supply sources,
each modelled by its pad footprint on M9 (a 16 um square). The first bump
column stands over the middle of the west column (x = 12.96 um) and the
rows are centred on the die, so the die holds 8 x 5 bumps, 20 a rail.

The static IR-drop limit is 3% per rail at 1.25 times the hit-plus-fill
workload. Static drop is linear in current, so the limit at the workload's
own power is 3% / 1.25 = 2.4%. The drops of the two levels add at a
partition's cells, so the 2.4% is shared out as listed below (at 0.63 V).

==========================================  ======  =======
Share                                       Limit   Drop
==========================================  ======  =======
at 1.25 times the workload                  3.0%    18.9 mV
at the workload                             2.4%    15.1 mV
top, bumps to the partition's supply pins   2.0%    12.6 mV
partition, supply pins to its cells         0.4%    2.5 mV
==========================================  ======  =======

For the IR analysis each 64x256 counts 4 mW and each 64x28 1 mW. A
partition's macros then draw 12 mW, and all 48 draw 96 mW. These are
estimates from the kit's abstract model.

12.1 Currents
-------------

The currents of the workload that the top's grid carries are listed below,
from the first routed top's sign-off power (270 mW, 0.63 V).

=====================  =======  =======  =========================================
Region                 Power    Current  Feed
=====================  =======  =======  =========================================
one partition          32.0 mW  50.8 mA  M7 straps onto its M6 supply pins
eight partitions       256 mW   406 mA
west column            8.7 mW   13.9 mA  M7 straps, M2-M7 stacks onto the rails
south strip            3.5 mW   5.6 mA   as the west column
east column            1.5 mW   2.4 mA   as the west column
channels               0.5 mW   0.8 mA   as the west column
one bump               13.5 mW  21.4 mA  its own net's M9 straps under the pad
=====================  =======  =======  =========================================

12.2 Grid
---------

Each step of the path from a bump to a cell is sized for its share of the
current. The sheet resistances are the kit's (M7 to M9 0.401 ohm a square,
a V6 or V7 cut 8.2 ohm, a V8 cut 6.3 ohm).

==============  ===========================  =====================================
Step            Layout                       Resistance and drop
==============  ===========================  =====================================
bump to mesh    pad over 2 to 3 straps of    current enters along 16 um of each
                its net                      strap, about 9 um of equivalent radius
M9 and M8 mesh  2.0 um straps, 1.0 um        1.2 ohm a square for each net, so a
                apart, a pair every 6.0 um   bump's 21.4 mA spreads over its
                                             5,000 um2 with about 4 mV
                                             (I R / 2 pi (ln(40/9) - 1/2))
M8 to M7        via arrays at each crossing  2.0 x 0.544 um arrays of some 30
                                             cuts, about 0.3 ohm each
M7 straps       0.544 um, one a net every    0.74 ohm/um; over a partition about
                5.44 um                      14 straps a net share its 50.8 mA
M7 to M6 pins   V6 arrays at the             20 to 30 cuts each, about 280 a net
                partition's 0.288 um pins    over a partition, under 0.1 mV
M7 to rails     M2-M7 stacks, two columns,   the rail's farthest cell 2.72 um
                0.078 um cut pitch           from a strap
==============  ===========================  =====================================

The first routed top, with 1.6 um M8 and M9 straps at 6.4 um, M7 straps at
10.88 um a net and bumps centred on the die (7 x 5), read 2.46% (VSS) and
2.00% (VDD) in sign-off. Trial analyses of that layout with one change
each (runs/top_closure.rst, section 1) showed the mesh and the M7 pitch to
take most of the drop, and the west column to draw from a bump 38 um away.
The grid above takes all four changes.

13. Test
========

13.1 Scan
---------

Full scan uses 8 + 8 x WAYS chains (72 at eight ways). Chains 0 to 7 are the
top's, and chains 8 + 8w to 15 + 8w are the eight chains of way w. The
lengths are within 2% of one another at each level. Chains are stitched by
placement after the first global placement, with SDFHx1 flops, so the chain
inverts at each stage. Each clock gate's test enable is scan_en.

Every flop that runs on clk in test_mode is scanned. That includes the
collar flops, the observe flops and bist_test_select in each partition, the
two bist_start registers and the BIST result flops, and the nine
synchronizers that run on clk in test_mode (section 7.3): u_enable_sync,
u_merge_off_sync, u_flush_req_sync and u_snap_req_sync into the core,
u_flush_ack_sync, u_snap_ack_sync, u_busy_sync and u_bist_active_sync into
the APB domain, and u_bist_run_sync from the TAP. No chain may end on a
synchronizer's first stage. The flops that stay out of the chains are
listed below.

=========================  ================================================
Flops                      Reason
=========================  ================================================
TAP                        asynchronous reset on trst_n, and it controls
                           test. Held in Test-Logic-Reset by trst_n through
                           the scan test.
BIST status synchronizers  run on tck, which is held low in scan test
(g_bist_sync)
reset synchronizers        bypassed in test_mode, so the resets come from
                           rst_n and presetn directly
spare flops                clock tied low, no load
=========================  ================================================

A lockup latch is placed at every partition chain's output, and wherever a
top chain passes between the core tree and the APB test mux branch. In
test_mode the APB domain runs on core_clk, so one scan clock shifts and
captures every scanned flop.

13.2 BIST
---------

Each partition holds one BIST controller, which runs March C- on its six
macros at speed, all six in parallel with solid backgrounds. The March has
six elements and ten operations an address, so it takes 640 cycles at 64
rows. The elements are listed below with the value that the BIST drives on
every write data pin of the six macros.

=======  =========  ==========  ===============  ===============
Element  Addresses  Operations  Write data in    Write data in
                                the read cycle   the write cycle
=======  =========  ==========  ===============  ===============
0        up         w0                           0
1        up         r0, w1      0                1
2        up         r1, w0      1                0
3        down       r0, w1      0                1
4        down       r1, w0      1                0
5        up         r0
=======  =========  ==========  ===============  ===============

During the read of each two-operation element the BIST drives the
complement of the element's write value on the write data, so every write
follows a transition of the write data pins by one cycle (rising in
elements 1 and 3, falling in 2 and 4). A write data pin whose transition
arrives a cycle late then writes the old value, which the next element
reads and compares. Element 5 has no write, and its write data holds one
value through the element.

BIST runs with test_mode low, so the macros' own read data reaches the
compare. A run goes as follows:

1. The TAP sets BIST_CTRL.RUN, which reaches uoc_core as bist_run through a
   synchronizer. It is taken in normal operation, while draining and during
   a walk, which it stops.
2. At that edge the readies fall and the insertion buffer is dropped. The
   lookups and the line in F2 complete, and bist_start rises in both rows
   after eight consecutive cycles with F2 empty.
3. Each partition runs the March, then sets bist_done, and bist_fail if a
   read differed from the expected data.
4. The TAP reads done and fail of every way through synchronizers
   (BIST_STATUS).
5. Clearing RUN clears bist_start at the edge after bist_run is seen low.
   Four cycles later the walker clears every tag that the March wrote.

bist_active is high from the take until the walk starts. A RUN cleared
before bist_start rose leads straight to the walk. A RUN still set when the
core reset ends starts BIST after the eight quiet cycles, with no walk
before it. In test_mode the BIST select is bist_test_select, and a BIST run
would compare the collars' data, so its result is not defined there.

13.3 TAP
--------

The TAP follows IEEE 1149.1 on tck, with trst_n as its asynchronous reset.
Its instructions and registers are given in the MIYAKO-UOC interface
specification, section 8.2.

13.4 Fault models
-----------------

The production patterns are graded against two fault models on the final
netlists of both levels, read as one flat block: the top's netlist with the
partition's netlist in each of the eight instances. Faults are counted per
instance, so the eight partitions are eight sets of faults.

==========  ===========================================================
Model       Faults
==========  ===========================================================
stuck-at    stuck-at-0 and stuck-at-1 on every pin of every cell: inputs
            and outputs, tie cells, spare cells, clock tree cells, clock
            gates, lockup latches and the SRAM macros' pins
transition  slow-to-rise and slow-to-fall on the same pins, tested by
            launch-off-capture with two core_clk pulses 952 ps apart, as
            the capture mode is closed
==========  ===========================================================

A fault on a pin of the clock network (the tree, the APB test clock mux and
the clock gates' clock and output pins) stops the edge below it, whatever
its polarity, so the flops behind it hold their loaded value. Such a fault
is detected where one of them should capture another value.

The fault simulator models the shift as well as the capture: every shift
cycle of the load and unload is simulated with scan_en high. A fault that
acts only while shifting (a scan input pin, the shift path's buffers and
lockup latches, a scan enable pin stuck at 0, the first scan input of a
chain) is therefore graded by the patterns that shift through it, and the
chain test (section 13.5) is graded like any other pattern. A cell whose
scan enable is stuck at 0 takes its functional input in every shift cycle,
and each cell behind it on the chain carries the bits that it held, delayed
by the cells between them. The non-scan flops stay unknown there. The shift runs
at 100 MHz, and section 13.7 gives how the transition faults of the scan
path are counted.

13.5 Test protocol
------------------

Each pattern set starts with a chain test. It loads the repeating sequence
0, 0, 1, 1 into every chain and shifts it out again with scan_en high and no
capture pulse, and the unload must equal the load, inverted where the chain
inverts end to end. It shows every chain's continuity and both transitions
through every scan cell before any logic pattern runs, so a chain fault is
not taken for a logic fault.

Each logic pattern then loads every chain, holds the inputs, applies the
capture pulses and unloads the chains while the next pattern is loaded. The
pins are held as listed below. A pin marked free takes the value that the
pattern gives it, held from the end of the load to the end of the capture.

==================  ==============  ==================  ====================
Pin                 Shift           Stuck-at capture    Transition capture
==================  ==============  ==================  ====================
clk                 10 ns           one pulse at the    two pulses 952 ps
                                    shift rate          apart
test_mode           1               1                   1
scan_en             1               0                   0
pclk, tck           0               0                   0
trst_n              0               0                   0
tms, tdi            1, 0            1, 0                1, 0
scan_in             load data       0                   0
rst_n               free            1                   1
presetn             free            free                free
apb_psel            free            0                   0
apb_paddr           free            0                   0
lookup_valid,       free            free                launch: one value
lookup_addr,                                            to the launch pulse,
fill inputs                                             a second from it
other inputs        free            free                free
lookup_ready,       scan_out        measured before     measured between
fill_ready, uop     strobed         the pulse           the pulses
other outputs       scan_out        measured before     not measured
                    strobed         the pulse, except
                                    scan_out
==================  ==============  ==================  ====================

No pin or register holds the BIST select. In test_mode each partition's
select is its scanned flop bist_test_select, so a pattern sets it like any
other scan cell, and the bist_start registers at the top are scan cells
that the capture loads into it.

With test_mode high the APB branch runs on clk through the test clock mux,
so one clock shifts and captures every scanned flop, and both reset
synchronizers are bypassed, so rst_n and presetn reset their domains
directly. In the stuck-at capture presetn is free, so the APB registers
capture from their own paths and from the core. The capture mode leaves
presetn free in the same way, so the paths that end on the APB registers
are timed at 952 ps, with hold at FF, like every other path that a
pattern can exercise (section 7.4). Both sets hold rst_n high and apb_psel
and apb_paddr low, so no pattern launches a core reset edge or an APB
access. The core reset net reaches every register of both levels and
cannot do so within one period (a trial flat run of revision 2.0 read
-436 ps from rst_n in capture), and an APB access at speed would time the
port-to-port path from apb_penable to apb_pready against the test mode's
port budgets (-105 ps in the same run). The faults that only these inputs
reach stay AU with the cause held pin.

In the transition capture the lookup and fill inputs change at the launch
pulse. Each takes one value of the pattern from the end of the load to the
launch pulse and a second from the launch pulse to the end of the capture,
applied within its input budget after the launch edge (430 ps for lookup,
380 ps for fill). The lookup, fill and micro-op outputs are measured once,
after the launch pulse and before the capture pulse, within their output
budgets. The capture mode times these port paths at 952 ps with the same
budgets as func, so a transition that a port launches or that an output
shows is timed at speed. In the core's system the neighbours' scanned
flops on clk drive and capture these ports, and a tester that applies the
block's own patterns must change and strobe them at speed. The APB, TAP,
scan and reset pins have no budget at speed and are held or masked as in
the table. presetn is free and held through both pulses, so the APB
registers capture at speed from the core, on the paths that the capture
mode times (section 7.4).
trst_n holds the TAP in Test-Logic-Reset through the whole test, so its
flops hold their reset values and its BIST_CTRL.RUN output is 0. The
constraints of every mode define tck at 40 ns, so that the TAP's paths are
timed in each, but the tester holds it low through the scan patterns.

13.6 Unknown values
-------------------

The collar mux blocks the macros' read data in test_mode, and the
synchronizers on clk are scan cells, so neither is a source of unknown
values. The sources that remain in a capture are listed below.

=======================  ===================================================
Source                   Handling
=======================  ===================================================
SRAM macro outputs       unknown, since the load writes the macros at
                         random addresses. Blocked by the collar mux while
                         test_mode is high, so nothing observes them.
BIST status              unknown in the tck domain and never clocked, since
synchronizers            tck is held low. They feed only the TAP's
                         BIST_STATUS capture, which is held in reset.
TAP                      constant, held in reset by trst_n. Its outputs
                         (tdo, bist_run) are constant 0.
reset synchronizers      unknown, and not selected while test_mode is high
spare flops              unknown, with no load
lockup latches           not a source. Each passes the value of the scan
                         cell ahead of it.
=======================  ===================================================

Unknown values are simulated as such, so a pattern never relies on them,
and an expected bit that depends on one is masked in the unload.

13.7 Fault classes and coverage
-------------------------------

Every fault ends in one of the classes below, in the industry's usual
terms.

=====  ===================  ===================================================
Class  Name                 Meaning
=====  ===================  ===================================================
DT     detected             a pattern gives a known value at an observed
                            point that differs from the good machine's,
                            including the chain test and the faults of the
                            scan path (subclass chain)
DB     detected by BIST     a fault on a macro's own pin, or on a collar
                            mux's leg that test_mode holds, that the fault
                            simulation of the at-speed BIST run shows
                            detected (section 13.8)
PT     possibly detected    the faulty value is unknown where the good one is
                            known. No credit.
UD     undetectable         tied (the pin is tied to the stuck value),
                            blocked (only a gate with a tied controlling input
                            lies ahead), unused (no path to an observed point
                            or macro) or redundant (no input values detect it,
                            with every pin and unknown source free). Each is
                            proved, by structure or by the solver.
AU     ATPG-untestable      not detectable under the protocol. The cause is
                            found by solving again with one constraint
                            released: a held pin, scan_en held, an output
                            not measured, SRAM read data, a macro pin, a
                            collar mux's held leg, the TAP, or a clock pin
                            at speed.
ND     not detected         the solver's budget ran out, or the fault was not
                            targeted. An undecided proof is ND, never UD.
=====  ===================  ===================================================

Test coverage and fault coverage are:

* test coverage = (DT + DB) / (all - UD)
* fault coverage = (DT + DB) / all

Both are given for the uncollapsed faults and for the faults collapsed by
equivalence (a single-fanout net's driver and load, an input stuck at a
controlling value with the output that it forces, and the two sides of a
buffer or inverter), flat and for each level. A transition fault on a clock
pin is a delay of the clock tree, which launch-off-capture does not test,
so it is AU with the cause clock.

The chain test at the start of each set, with the shift modelled by the
fault simulator, detects the faults of the scan path in both fault models.
These are the scan inputs of the scan cells, the shift path between scan
cells, the lockup latches, and scan enable where the unload shows the
fault. A transition fault on the scan path is a value that arrives one
shift cycle late, which the chain test's 0, 0, 1, 1 sequence shows. These
faults are DT with the subclass chain. A transition fault on a scan enable
pin that only a capture could show stays AU with the cause scan_en held,
and it is counted like every other AU fault. No fault is classed UD because
the protocol holds scan_en.

13.8 Faults that only the BIST reaches
--------------------------------------

Scan cannot reach two groups of faults. The first is the macros' own pins,
2,604 stuck-at faults a partition (two 64x256 macros of 521 pins and four
64x28 macros of 65 pins, two faults a pin), 20,832 in the eight. The second
is the functional leg of each of the 624 collar muxes a partition, the pins
through which the macro's read data passes. The memory BIST drives both at
speed.

A fault of these two groups is DB only where a fault simulation of the
at-speed BIST run shows it detected, for stuck-at and for transition faults
separately. The run is the one of section 13.2 on the final netlist of the
partition, at 952 ps with test_mode low, with the macros simulated by the
project's SRAM model. A fault is detected when bist_done or bist_fail of its
way at the end of the run differs from the fault-free run. A transition
fault is simulated as its transition arriving one cycle late. Every other
fault of the two groups stays AU, with the cause macro pin or collar leg,
and is listed. No fault outside the two groups is credited to the BIST.

A fault whose BIST result is unknown is not detected. The read data mux is
one AO22 with the select and its inverse, and two of its faults are of this
kind, 1,248 stuck-at faults a partition. The test_mode input stuck at 1
makes the read data in bist the OR of the macro's data and the collar's,
and the collar flops are neither clocked nor reset in bist, so bist_fail
is unknown. The inverse select stuck at 1 does nothing in bist and lets the
macro's unknown data into a scan capture. Both stay AU with the cause SRAM
read data, and are listed. The collar's clock gate stays enabled by
test_mode alone, because the collar must hold still in func and bist.

The TAP's faults are AU with the cause TAP, and are listed. The production
procedure runs only the BIST through the TAP, and its functional sequence
(reset, IDCODE, BIST_CTRL written and read back, BIST_STATUS and BYPASS) is
not fault-simulated. The TAP's faults stay AU until a fault simulation of
that sequence, observed at tdo, credits them.

13.9 Targets
------------

The test targets are listed below. Each holds for the flat block, for the
top's own cells and for the partitions' cells.

==========================  ==========
Figure                      Target
==========================  ==========
stuck-at test coverage      98%
transition test coverage    90%
==========================  ==========

The transition target is at risk as the faults are counted. The transition
faults on clock pins (AU, cause clock), on scan enable pins where only a
capture could show them (AU, cause scan_en held) and, at the top, on the
APB and TAP outputs, which the transition capture does not measure, all
stay in the denominator. In a partition of about 107,500 faults (less UD, an estimate
from the release 1.2 counts and the new cells), the 5,134 clock pin faults
and about 320 on the clock gates, lockup latches and tree take about 5% of
the 10% that the target leaves, and the 5,134 scan enable pin faults hold
up to 4.8% more. A missed target is listed in dft/misses.txt, with its
figure and cause, from the first graded run of revision 2.0.

The pattern counts and the tester time per core are stated with the
results, at 100 MHz shift, where the top's chains set the load time. The
figures that revision 2.0 compares against are those of release 1.2
(section 17).

13.10 Pattern generation
------------------------

The patterns come from the project's own test generator and fault
simulator (dft/), since no ATPG tool is installed. It reads one flat model
of the final netlists (the top's netlist with the partition's in each
instance, the cells' functions from their Liberty views and the chains
traced from each scan_out back to its scan_in) and works as follows.

1. The good machine and the faults are simulated in three values, 64
   patterns a word, fault by fault through each fault's fanout cone, and a
   detected fault is dropped. The clock network is simulated as edges: a
   flop captures only when the edge passes every clock gate and the test
   clock mux ahead of it. The shift is simulated cycle by cycle (section
   13.4).
2. The chain test comes first. Random patterns follow, in blocks of 64 with
   the held pins at their values, until a block detects few new faults.
3. Each remaining fault's cone is encoded for the solver (Z3), with two
   rails for unknown values, so that a pattern found detects the fault
   whatever the unknown values are. Each solve has a budget of conflicts. A
   further fault joins a pattern when its cone reads none of the inputs
   that the pattern already sets, and the rest of each pattern is filled at
   random and simulated against every remaining fault.
4. A fault that the solver finds untestable under the protocol is solved
   again with the constraints released one at a time, in a fixed order,
   each release kept for the next. Its AU cause is the first release that
   makes it testable, shown by a simulated pattern or by the solver. One
   that stays untestable with every source free is UD redundant. An
   undecided solve leaves the fault ND.
5. The patterns are compacted by simulating them in reverse order and
   keeping those that detect a fault first. The chain test is kept.
6. The macro pin and collar leg faults that remain AU are graded by the
   fault simulation of the BIST run (section 13.8).

No step simulates the TAP's functional sequence, so the TAP's faults stay
AU with the cause TAP (section 13.8).

The generator runs with a fixed seed and thread count, and the same seed
and thread count give the same pattern and fault files.

13.11 Checks of the patterns
----------------------------

The generator checks its own results again: every expected bit of every
pattern against the good machine, every detected fault against its
pattern, and every UD fault by its proof. The gate-level simulator checks
them independently on the final netlists with the kit's cell models: every
pattern by parallel load, the chain test and a sample of patterns through
the 72 chains by serial load and unload, and a sample of faults of each
class (DB included), each injected into the netlist. The STIL files are read
back against the generator's files. Each check fails on a bad input in
tests/cases/.

14. Main sizes and margins
==========================

14.1 Pins
---------

The pin counts per edge are listed below, for eight ways. The partition's
chain pins are on the horizontal layer M6 alone, and the top's east and west
pins are on M4 and M6.

=================  ==============================================  =====  ========
Edge               Pins                                            Count  um a pin
=================  ==============================================  =====  ========
top west           lookup 66, fill 354                             420    0.65
top east           micro-ops                                       578    0.48
top south          APB 83, TAP 5, scan 146, clk and rst_n          236    1.8
partition west     req 35, wr 328, sel 577                         940    0.14
partition east     as west                                         940    0.14
partition control  clk, rst, fill_en, hit, BIST 3, scan 17,        25     3.0
                   test_mode
=================  ==============================================  =====  ========

The control edge's figure is for the 76.410 um edge of the estimate in
section 10.2. The partition's 110.16 um edge of release 1.1 offers 1,721 M6
tracks; clear of its M6 supply straps and of 2 um at each corner, 1,121 of
them take pins (the partition flow's pin stage prints the count), so the 940
chain pins fill 84% of the free slots. A taller edge only adds tracks.

One layer serves the chain pins because the south row is mirrored. With the
kit's track pattern (M4 at an offset of 12 nm on a 48 nm pitch, M6 at 16 nm
on 64 nm) a copy placed R0 has its pins on the top's tracks when its origin
is a multiple of the pitches, and a copy placed MX only when its origin is
2 x offset - height modulo each pitch. For M4 and M6 together the two
conditions differ by 8 nm modulo 16 nm, so no origin of a mirrored copy puts
both on track, and the top's router cannot reach pins off its tracks. On M6
alone the floorplan script finds the origin: the north row stands at a
multiple of 64 nm and the south row where its mirrored pins meet the tracks,
which with a 110.16 um partition leaves the middle channel at exactly
12.000 um.

14.2 Channels
-------------

Track counts follow the kit's pitches and are taken before rails and
straps. The tracks that a strip of each width offers are listed below.

=====  ==========  ======  =====  =====  =====
Layer  Direction   Pitch   6 um   12 um  16 um
=====  ==========  ======  =====  =====  =====
M2     horizontal  36 nm   166    333    444
M3     vertical    36 nm   166    333    444
M4     horizontal  48 nm   125    250    333
M5     vertical    48 nm   125    250    333
M6     horizontal  64 nm   93     187    250
M7     vertical    64 nm   93     187    250
=====  ==========  ======  =====  =====  =====

A 12 um channel therefore has 770 tracks in each direction. The use of each
channel is listed below.

==========  =========  ======  ==========================================  =====
Channel     Wires run  Tracks  Wires                                       Share
==========  =========  ======  ==========================================  =====
middle      along it   770     about 41 (fill_en, hit, bist_done and       5%
                               bist_fail of 8 ways, resets, bist_start,
                               scan_en, test_mode, clock)
vertical    along it   770     about 70 (scan of up to four ways)          9%
vertical    across it  4,776   940 chain wires, straight from pin to pin,  20%
                               on M4 and M6 over 131 um
==========  =========  ======  ==========================================  =====

14.3 East column
----------------

The row select takes both chains, 2 x 577 = 1,154 wires, which run
vertically from the east-most partitions' east edges to the row select at
mid-height. The 578 outputs run from there to pins spread along the east
edge. The densest horizontal cut, next to the row select, is crossed by one
chain's 577 wires and the 289 outputs of that half of the edge, 866 wires.
At 85% usable tracks that needs about 1,020 tracks.

A 6 um column offers 384 vertical tracks on M3, M5 and M7 (section 14.2),
and a 16 um column 1,027 before the share that global routing holds back
(a quarter on M3, 15% on M5 and M7) and the column's one VDD and one VSS
M7 strap; after them about 800 remain, short of the 866. At 16 um the
top's global route left one or two tracks of overflow at the row select,
so the column is 17.5 um (about 1,120 tracks, 880 after the held-back
share), and the die 11.5 um wider than with the 6 um column. Run record:
runs/top_routing.rst.

14.4 Path budgets
-----------------

The one-cycle paths that cross the floorplan are the request chain (E0 to
E1, about 385 um), the fill bus (A-1 to A, the same route), the select chain
(E4 to E5, about 450 um with the east column's vertical run) and the control
pins along the middle channel. Their lengths and budgets, and the partition
pin budgets that follow from them, are derived in the MIYAKO-UOC timing
budgets.

14.5 Scan chains
----------------

The chain budget is listed below for eight ways. The flop counts are those
of the release 1.1 layouts (1,926 scan flops a partition and 8,598 at the
top, runs way_route_m6 and eco_1_1) with the flops that revision 2.0 adds:
641 a partition and the 18 synchronizer flops at the top. They are redone
from the first stitched layout.

==========  =======  ======  ===========  ==============  ================
Level       Flops    Chains  Length       2% spread       Shift at 100 MHz
==========  =======  ======  ===========  ==============  ================
uoc_way     2,567    8       320 or 321   6 flops         3.2 us
miyako_uoc  8,616    8       1,077        21 flops        10.8 us
==========  =======  ======  ===========  ==============  ================

The top's chains are the longest, so they set the shift time of a pattern.
The block then holds 8,616 + 8 x 2,567 = 29,152 scan flops.

15. RTL freeze and outlines
===========================

Revision 2.0's RTL is frozen at commit b189c36, the last commit that
changes rtl/, after its first layouts of both levels had routed and its
test patterns had been graded on them. After freeze, an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
The outlines that the floorplan scripts give at freeze (section 10.2) join
the limits of both levels as die_area_um2 goals: 8,784.5 um2 for uoc_way
(76.734 x 114.480 um) and 101,779 um2 for miyako_uoc (385.834 x 263.790
um).

16. Earlier releases
====================

Releases 1.0, 1.1 and 1.2 are built from their own commits, which the
README names, and the repository's main builds revision 2.0 alone. Release
1.0 was the first hand-off. Release 1.1 added CTRL.MERGE_OFF as an ECO on
the routed top of release 1.0, and revision 2.0 takes that function into
its RTL (section 5.6). Release 1.2 added the production scan patterns of
release 1.1's layouts, with no change to the design.

17. Coverage baseline
=====================

Revision 2.0 is measured against the patterns of release 1.2, graded on the
final netlists of release 1.1 (run scan_patterns_1_2 in runs/runs.csv, record
runs/scan_patterns.rst). There the SRAM read data was unknown in every
capture, the SRAM inputs were observed nowhere, the BIST logic was held off
in test_mode and the clock-crossing synchronizers were not scanned. Its
figures are listed below, as test coverage over the uncollapsed faults, with
the tester time at 100 MHz shift and 1,075 shift cycles a pattern.

==========  ========  ==============  ==========  ==========  ===========
Set         Patterns  Flat (target)   Top         Partitions  Tester time
==========  ========  ==============  ==========  ==========  ===========
stuck-at    7,465     75.04% (98%)    95.42%      64.01%      80.42 ms
transition  5,798     40.51% (90%)    60.62%      29.42%      62.47 ms
==========  ========  ==============  ==========  ==========  ===========

Graded with every SRAM output free and every SRAM input observed, the same
stuck-at set gave 92.16% flat and 90.39% in the partitions, the upper bound
of a test-mode replacement of the macros before the BIST logic was freed.
