.. ==========================================================================
.. plan.rst : MIYAKO-UOC design specification
.. ==========================================================================

==============================
MIYAKO-UOC design specification
==============================

(Draft: partition interface and pipelines. The full specification follows.)

1. Partition interface (uoc_way)
================================

The partition has no parameters, so the eight copies are identical. Its
pins lie on three edges. The west edge takes the request chain (req_), the
fill bus (wr_) and the select chain (sel_) as inputs named NAME_in, and the
east edge drives the same buses as NAME_out. The control edge faces the
middle channel.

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
wr_tag_only           1      walker beat: clear both tag entries of wr_set
wr_merge              1      0: install (entry 0), 1: merge (entry 1)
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

The req_ and wr_ buses pass from NAME_in to NAME_out through buffers only.
The select chain passes the way's own line when its hit register is set,
else the line from the west, and sel_hit_out is the OR of the two hits.

The control pins are listed below.

============  ====  ====  ==================================================
Pin           Dir   Bits  Function
============  ====  ====  ==================================================
clk           in    1     core clock
rst           in    1     synchronous reset, active high, from a top register
fill_en       in    1     the fill bus beat of this cycle is for this way
hit           out   1     hit register (E4)
bist_start    in    1     BIST select: high for the whole BIST run
bist_done     out   1     March C- finished
bist_fail     out   1     a read differed from the expected data
scan_in       in    8     scan chain inputs
scan_out      out   8     scan chain outputs
scan_en       in    1     scan shift enable, also the clock gates' test enable
============  ====  ====  ==================================================

2. Tag entry
============

The 28-bit tag entry is {valid, first slot[2:0], count minus one[2:0],
tag[20:0]}, with valid in bit 27. Slot metadata macro 0 holds slots 0 to 3
and macro 1 slots 4 to 7, each slot as {end mark, offset[5:0]} in bits
[7s+6:7s]. Slot data macro 0 holds slots 0 to 3 and macro 1 slots 4 to 7,
64 bits each.

3. Partition timing
===================

Edges are counted from the edge at which the partition's input registers
load. The SRAM samples its pins at an edge and drives read data after it.

The lookup pipeline in the partition is listed below.

======  ===========================================  ========================
Edge    Register or SRAM operation                   Work ahead of it
======  ===========================================  ========================
E1      way request register (req_*_in)              request chain
E2      SRAM read of all six macros at req_set       address to SRAM pins
E3      line register: match of each entry           SRAM read, compare
E4      way output register (data only on a hit)     rotation into lanes
======  ===========================================  ========================

An entry matches when it is valid, req_tag_valid is set, its tag equals
req_tag and the offset of its first slot equals req_offset. Entry 0 wins
over entry 1. Lane i of the hit entry is slot first + i, and mask bit i is
set for i below the count.

The fill pipeline in the partition is listed below, for a beat captured at
edge A with fill_en high.

===========================  ================================================
Beat                         SRAM operations
===========================  ================================================
wr_tag_only                  edge A+1: write zero to both tag macros at wr_set
wr_first (line of 1 beat or  edge A+1: read all six macros at wr_set;
2 beats, the second beat     edge A+2: write all six macros, merging the read
captured at A+1)             data with the beats' micro-ops at their slots
===========================  ================================================

An install writes tag macro 0 with wr_tag and tag macro 1 with zero. A
merge writes tag macro 1 with wr_tag and tag macro 0 with its read value.
The top never drives fill_en to a way in a cycle in which the way's SRAMs
would be given to two operations, and never lets a lookup read at an edge
given to a fill.
