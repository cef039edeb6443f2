.. ==========================================================================
.. interface.rst : ports, registers and ordering rules of MIYAKO-UOC
.. ==========================================================================

=====================================
MIYAKO-UOC interface specification
=====================================

MIYAKO-UOC is the micro-op cache of one core. It holds 4,096 micro-ops in 64
sets of eight ways, each way line holding eight 64-bit micro-op slots and two
tag entries. This document gives everything that is seen at the ports and
registers, with the numbers that a testbench needs, for revision 2.0. The
implementation is described in the MIYAKO-UOC design specification.

1. Terms
========

The following terms are used throughout.

=================  =========================================================
Term               Meaning
=================  =========================================================
window             64-byte aligned block of instruction bytes, address [63:6]
offset             byte offset of an instruction inside its window, [5:0]
key                window address and start offset of a line, [63:0]
set                address bits [11:6]
region             address bits [63:29]
line               up to eight micro-ops of whole instructions, in program
                   order, starting at the key
entry              a line as stored: tag, first slot, count
edge               rising edge of clk; edge E0 is the edge at which a
                   transfer is accepted
=================  =========================================================

2. Ports
========

The top-level ports are listed below by interface. All ports of the lookup,
fill and micro-op interfaces are sampled and driven on the rising edge of
clk. A transfer on a valid/ready interface is accepted at an edge at which
both valid and ready are high.

==================  =====  ======  ===========================================
Port                Dir    Width   Function
==================  =====  ======  ===========================================
clk                 in     1       core clock, 1.05 GHz
rst_n               in     1       core reset, active low
lookup_valid        in     1       lookup request
lookup_ready        out    1       lookup can be accepted
lookup_addr         in     64      window address and start offset
uop_valid           out    1       lookup response, one cycle
uop_hit             out    1       response carries a line
uop_mask            out    8       lanes that hold a micro-op
uop_data            out    512     lane i in bits [64i+63:64i]
uop_offset          out    48      lane i offset in bits [6i+5:6i]
uop_eoi             out    8       lane i ends an instruction
fill_valid          in     1       fill beat
fill_ready          out    1       fill beat can be accepted
fill_addr           in     64      window address and offset of the beat's
                                   first micro-op
fill_uop            in     256     micro-op i in bits [64i+63:64i]
fill_offset         in     24      offset of micro-op i in bits [6i+5:6i]
fill_eoi            in     4       micro-op i ends an instruction
fill_count          in     3       micro-ops in the beat, 0 to 4
fill_end            in     1       last beat of a fill sequence
pclk                in     1       APB clock, 100 MHz
presetn             in     1       APB reset, active low
apb_paddr           in     12      byte address
apb_psel            in     1       APB select
apb_penable         in     1       APB enable
apb_pwrite          in     1       write
apb_pwdata          in     32      write data
apb_prdata          out    32      read data
apb_pready          out    1       transfer completes
apb_pslverr         out    1       transfer error
tck                 in     1       test clock, 25 MHz
trst_n              in     1       test reset, active low
tms                 in     1       test mode select
tdi                 in     1       test data in
tdo                 out    1       test data out, changes on the falling edge
scan_in             in     72      scan chain inputs (8 + 8 x WAYS)
scan_out            out    72      scan chain outputs
scan_en             in     1       scan shift enable
test_mode           in     1       scan test mode, static: 0 in operation
                                   and BIST, 1 in scan shift and capture
==================  =====  ======  ===========================================

In functional operation test_mode and scan_en are low. What the block does
with test_mode high is given in section 9. Every control output
(lookup_ready, fill_ready, uop_valid, uop_hit, uop_mask, apb_pready,
apb_pslverr, tdo) has a known value from the first edge after its reset is
applied.

3. Lookup
=========

3.1 Normal operation
--------------------

A lookup is accepted at edge E0. Its response is driven after edge E5 and
sampled by the fetch unit at edge E6, so the latency is exactly six cycles
and one response is given for every accepted lookup, in order. A lookup can
be accepted at every edge, so a stream of hits delivers eight micro-ops per
cycle.

The response has uop_valid high for one cycle. On a hit, uop_hit is high,
uop_mask has one bit set for each micro-op of the line (bits 0 to count-1),
and lane i carries the line's micro-op i with its offset and end mark. On a
miss uop_hit and uop_mask are zero. Lanes that uop_mask does not mark carry
no defined value. While uop_valid is low, uop_hit and uop_mask are zero.

A lookup hits when an entry is valid in its set and its key equals
lookup_addr exactly. The micro-op port has no ready: the fetch unit issues a
lookup only when it can take the response.

3.2 lookup_ready
----------------

lookup_ready is driven from a register. It is low:

- while the core domain is in reset, and from the second edge after rst_n
  falls;
- from the edge at which a flush is taken, or a line finds no free region
  entry, until the walk ends;
- during the walk after a reset or a BIST run;
- while BIST is active, and from the edge at which a BIST request is taken;
- in a cycle whose lookup would read the SRAMs at an edge given to a fill
  write (section 5.4).

From the release of rst_n, lookup_ready rises within 80 cycles.

4. Fill
=======

4.1 Beats and sequences
-----------------------

Legacy decode sends the micro-ops of a window as a fill sequence of beats.
A beat carries fill_count micro-ops (0 to 4) in lanes 0 to fill_count-1,
each with its offset and end-of-instruction mark. The last beat of a
sequence has fill_end set. fill_addr[63:6] is the window of the beat and
fill_addr[5:0] is the offset of lane 0, which must equal fill_offset[5:0].

4.2 Lines
---------

The insertion buffer builds lines from the beats of a sequence. A line
starts at a beat boundary and holds whole instructions only. Each accepted
beat is handled as follows, in order:

1. If the port is discarding, the beat is dropped. Discarding that rule 4
   started ends after a beat with fill_end or a beat whose last micro-op
   (lane fill_count-1) ends an instruction. Discarding after a reset, a
   flush, a BIST run or a beat taken with CTRL.ENABLE low ends only after a
   beat with fill_end.
2. The committed part of the beat is its lanes up to and including the last
   lane with an end mark. If the window differs from the open line's, or the
   open line cannot take the committed part (more than eight micro-ops in
   all), the open line is closed first and the beat opens a new line, whose
   key is fill_addr.
3. The committed part is appended to the open line.
4. If the beat's last micro-op has no end mark, the instruction continues in
   the next beat: the open line is closed and, unless the beat carries
   fill_end, the port discards (rule 1).
   Instructions that cross beats are therefore not cached, nor are
   instructions of more than four micro-ops.
5. A beat with fill_end closes the open line.

A beat with no committed micro-op opens no line, and its window and size
close nothing; only rules 4 and 5 act on it. A line that closes empty is
dropped. A beat taken while CTRL.ENABLE is low is dropped with the open
line, and the port discards through the next fill_end. Lines already closed
are still written.

A closed line is dropped when a line of the same key is closed and not yet
on the fill bus, or was placed in the last three cycles (in flight to the
SRAMs), or closes at the same edge, where the line that the beat opened is
dropped. Otherwise it is written within 32 cycles of the edge at which the
beat that closed it was accepted, whatever the lookup traffic, unless a
walk or BIST intervenes. Accepted beats pass an input register, so a line
closes one edge after that beat. After a reset, a flush or a BIST run the
port discards up to and including the next beat with fill_end.

4.3 fill_ready
--------------

fill_ready is driven from a register. It is low while the core domain is in
reset (from the second edge after rst_n falls), from the edge at which a
flush is taken, or a line finds no free region entry, until the walk ends,
while any other walk or BIST runs, and while the insertion buffer has no
free entry for a new line. The entry of the open line does not count as
free. It does not depend on fill_valid in the same cycle.

4.4 Placement of a line
-----------------------

The compaction engine places one line per cycle. A line of count n merges
into a way of its set that holds exactly one entry and at least n free
slots (the lowest such way). Otherwise it is installed in the lowest way of
the set that holds no entry, else in the pseudo-LRU victim, whose entries
are dropped. An installed line starts at slot 0 and a merged line starts at
the first free slot. A line is never placed in the way that the line before
it was placed in, in the cycle before: it then waits one cycle. Each way
therefore takes at most one line every two cycles. Once CTRL.MERGE_OFF is
set, no line merges, from the edge that section 4.5 gives.

The pseudo-LRU state of a set is a 7-bit tree. A hit and a placed line make
their way the most recently used one.

4.5 Compaction off
------------------

CTRL.MERGE_OFF turns compaction off. Lines placed from the
edge given below on are never merged. Each is installed in the lowest way
of its set that holds no entry, else in the pseudo-LRU victim, and starts
at slot 0. FILL_COUNT counts every such line, and the merge counter does
not advance. A line is still never placed in the way that the line before
it was placed in, in the cycle before, so each way still takes at most one
line every two cycles. Lookups, the pseudo-LRU updates and the rules of the
fill port are the same with the bit set or clear. The timing of the fill
port is not: a line that would have merged behind the line before it, and
waited a cycle for that way, is now installed in another way without the
wait, so its buffer entry, and fill_ready, can free a cycle earlier.

The bit reaches the core domain as a level through a two-stage synchronizer,
as ENABLE does. Let edge C be the first rising edge of clk after the rising
edge of pclk at which the write to CTRL completes. The value that a line
sees depends on the clk edge at which it is placed, which is also the edge
at which it is counted, as given in the following table.

================  ==========================================================
Line placed at    Value of MERGE_OFF that decides the line
================  ==========================================================
edge C+2 or       the old value
earlier
edge C+3          the new value, or the old value when the pclk edge falls
                  within the setup and hold window of the first
                  synchronizer stage
edge C+4 or       the new value
later
================  ==========================================================

The edges are those at the registers. At the block's pins the clk tree is up
to 300 ps later than the pclk tree (MIYAKO-UOC integration notes, section
8.3), so a clk edge that reaches the clk pin up to that much before a pclk
edge reaches the pclk pin can still take that pclk edge, and is then edge C.
In test_mode the APB registers take the rising edge of clk in place of pclk
(MIYAKO-UOC integration notes, section 2), so the write completes at a clk
edge and edge C is the clk edge after that one. The shift and capture modes
time the paths from the APB registers into the synchronizers on the one clock,
hold included, so the first synchronizer stage cannot take the new value at
the edge of the write itself. A line that waits one cycle behind the line
placed before it (section 4.4) keeps what it saw at the edge before, so for
such a line each row of the table applies one edge later (C+3, C+4 and C+5).
Lines that are in the insertion buffer, or still being built, when the write
completes are decided by this rule at the edge at which each is placed, so
some of them can merge and some be installed. A line is never partly merged. A
line of more than four micro-ops is written in two beats that follow one
decision.

presetn clears MERGE_OFF at the fourth rising edge of pclk after presetn
is asserted, and compaction resumes by the same table, with C the first clk
edge after that pclk edge. rst_n alone leaves MERGE_OFF unchanged and does
not reset the synchronizer, so the first line placed after the core domain
leaves reset is decided by the value in CTRL.

5. Ordering
===========

5.1 One set, one way
--------------------

Where requests meet on one set or way, the outcome is as follows.

==========================================  ===================================
Case                                        Outcome
==========================================  ===================================
lookup and fill write on one set            order free: the lookup returns the
                                            set before or after the write
lookup accepted 32 cycles or more after     sees the line, unless a later line
the line closed                             or walk removed it
two lines for one set                       placed in the order they closed;
                                            the second sees the first
merge into the line installed just before   waits one cycle, then merges
two lines of one key in the buffer          the second is dropped
line of a key already cached                installed again; the copies are
                                            all valid (5.2)
flush during traffic                        section 7
BIST during traffic                         section 8
==========================================  ===================================

5.2 Several matching entries
----------------------------

Several entries can match one lookup when a key is filled again after its
first line was written. Exactly one is returned as a hit, chosen by fixed
priority: entry 0 over entry 1 within a way; between ways, the north row
(ways 0 to 3) over the south row (ways 4 to 7), and within a row the higher
way number. Only the chosen way is made most recently used, so the other
copies age out.

5.3 Exact keys
--------------

Tags are exact. A region table of 16 entries holds address bits [63:29] of
the regions in use, and each tag holds the region's index and address bits
[28:12]. A line whose region is not in the table takes a free entry, or, if
none is free, empties the table and the cache by a walk (section 7) before
it is placed. Lines in the insertion buffer are kept across that walk. A
lookup whose region is not in the table misses.

5.4 SRAM cycles
---------------

Each SRAM cycle is given to the walker, to fills or to lookups, in that
order. Fills take it when the insertion buffer is full, when the oldest
closed line has waited eight cycles, or when lookup_valid was low in the
cycle before. A line write holds its way for two SRAM cycles and holds every
lookup off for those cycles. With lookup_valid high at every edge, a line
closed by the beat accepted at edge B is placed at edge B+11, so no lookup
is accepted at B+11 and B+12.

6. Resets
=========

Each clock domain has its own active-low reset. For rst_n and presetn,
assertion and release are both synchronized, so every effect of the reset
is aligned to its own clock. trst_n resets the TAP asynchronously, as
IEEE 1149.1 defines it, and is released while TMS is high, so that the
controller stays in Test-Logic-Reset.

========  ===========  =========  ============================================
Reset     Domain       Minimum    Effect of this reset alone
========  ===========  =========  ============================================
rst_n     clk          8 cycles   drops lookups and fills in flight and the
                                  insertion buffer, clears the cache state,
                                  the counters and BIST done and fail of
                                  every way, then walks
presetn   pclk         4 cycles   sets the APB registers, including the
                                  counter copies, to their reset values
trst_n    tck          2 cycles   TAP to Test-Logic-Reset, instruction
                                  IDCODE, BIST RUN cleared
========  ===========  =========  ============================================

At power-up, presetn and trst_n must be applied no later than rst_n is
released, because the core domain takes the APB and TAP requests through
its synchronizers from its first cycle out of reset.

rst_n or presetn takes effect at the second edge of its clock after it is
asserted. From that edge the ready outputs of its domain, and for rst_n
uop_valid, are low, so no transfer is accepted while the logic behind the
port is in reset. A lookup whose response would be sampled after that edge
gets none. Release is seen at the second edge after the reset rises. The
other domains continue: a write to CMD with FLUSH or SNAPSHOT set waits
while the core domain is in reset and completes after it; a TAP BIST RUN
that is set when the core domain leaves reset starts a new BIST run.

The counter registers read over APB are copies held in the APB domain, so
rst_n alone leaves them until the next SNAPSHOT. A SNAPSHOT taken before
rst_n takes effect keeps its copy, and one not yet taken is taken after the
reset. A command that presetn meets may still be carried out by the core
domain.

7. Flush and walk
=================

A flush is requested by writing CMD.FLUSH. Lookups and line writes already
accepted complete. The insertion buffer and the open line are dropped, and
the invalidation walk clears both tag entries of every set in every way, one
set a cycle, with the occupancy, pseudo-LRU state and the region table.
Readies are low from the edge at which the flush is taken until the walk
ends.

8. Registers
============

8.1 APB
-------

The APB registers are listed below. Every access but a write to CMD with
FLUSH or SNAPSHOT set ends in its first access cycle. An access to another
address, or a write to a read-only register, ends with apb_pslverr high and
has no effect. A read of CMD returns 0.

=======  ============  ====  =======  =======================================
Offset   Name          Type  Reset    Fields
=======  ============  ====  =======  =======================================
0x000    VERSION       RO    0x0200   revision 2.0 (0x0000_0200)
0x004    CTRL          RW    0x1      bit 0 ENABLE, bit 1 MERGE_OFF,
                                      bits 31:2 read 0
0x008    CMD           WO    0x0      bit 0 FLUSH, bit 1 SNAPSHOT
0x00C    STATUS        RO    0x0      bit 0 BUSY, bit 1 BIST_ACTIVE
0x010    HIT_COUNT     RO    0x0      snapshot of lookups that hit
0x014    MISS_COUNT    RO    0x0      snapshot of lookups that missed
0x018    FILL_COUNT    RO    0x0      snapshot of lines installed
0x01C    MERGE_COUNT   RO    0x0      snapshot of lines merged
=======  ============  ====  =======  =======================================

With CTRL.ENABLE low every lookup misses and every beat is accepted and
dropped. ENABLE reaches the core domain through a two-stage synchronizer, as
MERGE_OFF does, with edge C as section 4.5 defines it. A lookup accepted at
edge C+2 or earlier is answered with the old value of ENABLE, one accepted at
edge C+3 with the new value, or with the old one when the pclk edge falls
within the setup and hold window of the first synchronizer stage, and one
accepted at edge C+4 or later with the new value. A beat accepted at edge C+1
or earlier is handled with the old value of ENABLE, one accepted at C+2 with
the new value, or with the old one when the pclk edge falls within the setup
and hold window of the first synchronizer stage, and one accepted at C+3 or
later with the new value. A write to CMD with FLUSH or SNAPSHOT set holds
apb_pready low until the core domain has taken the command. The core domain
takes each of the two commands of a write on its own, and the write ends once
both are taken. It takes SNAPSHOT once for each write that sets it, by the
fourth rising edge of clk after the edge of the APB registers' clock that ends
the write's first access cycle, unless the core domain is in reset or the
SNAPSHOT of the write before is still being acknowledged. A FLUSH in the same
write does not hold the snapshot back, even while the FLUSH of the write
before is still being acknowledged or a walk runs. SNAPSHOT copies the four
counters in one cycle. The counters are 32 bits wide, wrap, and count in the
core domain. A response is counted three cycles after it is given, and a line
when it is placed, so a snapshot taken at edge T covers the responses given up
to edge T-4. BUSY is high while a flush is pending or the walk runs.

8.2 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which
captures 0b0001. The instructions are listed below. Unlisted codes select
BYPASS.

=======  ============  ====  ================================================
Code     Name          Bits  Data register
=======  ============  ====  ================================================
0x1      IDCODE        32    0x00000001, selected after Test-Logic-Reset
0x8      BIST_CTRL     1     RUN; captures its current value
0x9      BIST_STATUS   16    bit w done and bit 8 + w fail of way w,
                             0 for ways that are not built
0xF      BYPASS        1     captures 0
=======  ============  ====  ================================================

Setting RUN stops traffic (readies low), and every way then runs a March C-
test on its six SRAMs. Done and fail of a way stay set until RUN is
cleared or rst_n is asserted, and BIST_STATUS never shows a way done
without its fail while they clear. Clearing RUN ends BIST and starts the
walk.

9. Test mode
============

With test_mode high the block is a scan test object, not a cache. scan_en
selects shifting (high) or capture (low), and one clock, clk, shifts and
captures every scanned register. test_mode must not change while a clock
runs. The table below gives what holds at the ports and registers with
test_mode high and scan_en low.

=========================  ===================================================
Item                       Behaviour with test_mode high
=========================  ===================================================
APB registers              clocked by the rising edge of clk in place of
                           pclk, so apb_prdata, apb_pready and apb_pslverr
                           change only after a rising edge of clk. Accesses,
                           reset values and the rules of
                           sections 4.5 and 8.1 hold, with edge C as section
                           4.5 defines it in test_mode.
resets                     rst_n and presetn bypass their synchronizers.
                           While a pin is low its domain's readies are low,
                           and its registers reset at every clk edge (the
                           partitions' one edge later). No
                           port accepts a transfer while its domain is in
                           reset.
TAP                        as in operation, on tck and trst_n
lookup port                one response, uop_valid high for one cycle, six
                           cycles after each accepted lookup, with uop_hit
                           and uop_mask zero while uop_valid is low. Whether
                           a response hits, and its mask and lanes, are not
                           specified, because every SRAM read returns the
                           test collar's data.
fill port                  beats are accepted by the rules of section 4. The
                           ways that lines are placed in, and so the timing
                           of the readies after a placement, are not
                           specified, because the pseudo-LRU state follows
                           the hits.
counters                   HIT_COUNT and MISS_COUNT follow the responses and
                           are not specified. FILL_COUNT and MERGE_COUNT are
                           not specified.
BIST                       a run started through the TAP has no specified
                           result. BIST is run with test_mode low. With no
                           run started since trst_n rose, every way's done
                           and fail bits in the BIST status read 0.
=========================  ===================================================

Because responses are not specified in test_mode, the ENABLE and MERGE_OFF
edges of sections 4.5 and 8.1 can be checked there only at the core side of
their synchronizers (the value that the core domain takes at each edge),
not at the lookup port. Everything in sections 3 to 8 holds with test_mode
low, whatever test_mode did before, once each domain has been reset.

