.. ==========================================================================
.. budgets.rst : port and chain timing budgets of both levels
.. ==========================================================================

============================
MIYAKO-UOC timing budgets
============================

The top level's port budgets are the specification's. The partition's are
derived here from the top's pipeline and floorplan, so that one partition
constraint file holds for every position of every copy in its row. All
figures are at SS, 0.63 V, 100 C, with the 952 ps core clock, 30 ps of setup
uncertainty and the 5% late derate. Budgets count from the mean clock arrival
at the registers, so the clock tree takes no share of them.

1. Delay figures
================

The figures below were timed in OpenSTA on the kit's slow libraries, with
the kit's wire resistance and capacitance for M5 and M6. Each includes the
5% derate and is rounded up.

========================================  ==========  ============================================
Item                                      Budget      Basis
========================================  ==========  ============================================
launch: register and bus driver           150 ps      DFFHQNx1 clock to QN 96 ps, BUFx6f 41 ps
capture: flop setup and input buffer      60 ps       DFFHQNx1 setup 29 ps, BUFx4 input buffer
bus wire, RVT repeaters                   0.8 ps/um   BUFx6f every 100 um on M5, 0.72 ps/um timed
bus wire, LVT repeaters                   0.7 ps/um   BUFx8 every 150 um on M5, 0.62 ps/um timed
control wire, LVT repeaters               0.55 ps/um  BUFx12f every 150 um on M5, 0.50 ps/um timed
request or fill feed-through, one         140 ps      RVT BUFx4 at both edges, 87 um on M6, into
partition                                             the channel and the next input: 132 ps timed
select feed-through, one partition        150 ps      LVT BUFx4 at both edges and AO22x2 at mid
                                                      width, 87 um on M6: 140 ps timed
channel between partitions                10 ps       12 um
========================================  ==========  ============================================

The chain buses are about 950 bits a row and use RVT repeaters, except the
select chain, which uses low-threshold cells because E4 to E5 is the
tightest lookup stage. The few control nets in the middle channel get LVT
BUFx12f repeaters.

2. Request chain and fill bus
=============================

The request register (E0) and the fill bus registers (A-1) of each row sit
in the west column. Both buses cross up to three partitions to the
east-most partition of the row, which loads them at E1 or A. The path is
about 385 um: 88 um in the west column, then three partitions and three
channels. The budget is listed below.

========================================  ========
Segment                                   Budget
========================================  ========
launch in the west column                  150 ps
west column to partition 0 (88 um)          70 ps
feed-through of partitions 0, 1 and 2      420 ps
channels 0-1, 1-2 and 2-3                   30 ps
arrival at partition 3's west pins         670 ps
left for partition 3, pin to register      252 ps
========================================  ========

A nearer partition receives the buses earlier, so 670 ps is the input
delay of req_*_in and wr_*_in at every position. The feed-through from
NAME_in to NAME_out is bounded by its own 140 ps.

3. Select chain
===============

The way output register (E4) of the west-most partition launches the
longest select path. Its line crosses the three partitions to the east,
then the east column to the row select at mid-height and the micro-op
output register (E5). The path is about 450 um. The budget after partition
0's east pins is listed below.

========================================  ========
Segment                                   Budget
========================================  ========
channels 0-1, 1-2 and 2-3                   30 ps
feed-through of partitions 1, 2 and 3      450 ps
east column, 153 um of LVT bus wire        107 ps
row select, 2:1                             50 ps
E5 setup                                    30 ps
remaining after partition 0's east pins    670 ps
left for partition 0, E4 to its pins       252 ps
========================================  ========

So 670 ps is the output delay of sel_*_out, and the feed-through from
sel_*_in to sel_*_out is bounded by 150 ps. The select inputs feed no
register, so they carry no input delay.

The partition has 252 ps from its E4 register to the east pins, through
the select of 577 mux bits and its own 2:1 stage. E4 to E5 is therefore
the tightest cycle of the lookup, and the trial synthesis record gives how
far the RTL is from it.

4. Control pins
===============

The control pins cross the middle channel between the core's registers in
the west column and the farthest partition's control edge, up to about
420 um. The budgets are listed below.

======================================  ==============================================  ========
Pins                                    Derivation                                      Budget
======================================  ==============================================  ========
rst, fill_en, bist_start (inputs)       launch 150 ps, 420 um of control wire 231 ps    390 ps
hit, bist_done, bist_fail (outputs)     420 um of control wire 231 ps, receiving logic  380 ps
                                        and setup in the core 150 ps
======================================  ==============================================  ========

bist_done and bist_fail end on tck synchronizers at the top, which bound
their crossing separately. They keep the core_clk budget so that the
partition closes them like the other control outputs.

5. Partition constraints
========================

The values that the partition's constraints use in every mode are listed
below. Scan pins take 40% of the period of the mode's core_clk, which is
4 ns while shifting, and scan_out is strobed against the falling edge
because every chain ends on a lockup latch that is open while clk is low.

==========================  ============  ============  ===========================
Pins                        Input delay   Output delay  Feed-through bound
==========================  ============  ============  ===========================
req_*_in, wr_*_in           670 ps                      670 + 140 ps to req_*_out
                                                        and wr_*_out
sel_*_in                                                150 + 670 ps to sel_*_out
sel_*_out                                 670 ps
rst, fill_en, bist_start    390 ps
hit, bist_done, bist_fail                 380 ps
scan_in, scan_out           40%           40%, falling
==========================  ============  ============  ===========================

A feed-through bound counts from the input delay and to the output delay
of its ends, so each bound is written as that sum. Minimum delays are 0
throughout, which leaves the partition to meet hold at its pins alone.

6. Top-level ports and crossings
================================

The top-level budgets are listed below. Those marked as the specification's
apply in the modes that it names. The others cover the modes that it leaves
open.

==================================  ===================  ====================================
Ports                               Budget               Modes
==================================  ===================  ====================================
lookup_valid, lookup_addr,          430 ps               func, capture, bist (specification);
lookup_ready                                             shift
fill_*                              380 ps               func, capture, bist (specification);
                                                         shift
uop_*                               475 ps               func, capture, bist (specification);
                                                         shift
apb_*                               4 ns on apb_clk      func, bist (specification)
apb_*                               40% of core_clk      shift, capture, where core_clk clocks
                                                         the APB registers
tms, tdi, tdo                       16 ns (40% of tck)   all (specification)
scan_in, scan_out                   40% of core_clk      all; scan_out against the falling edge
==================================  ===================  ====================================

Every crossing between core_clk, apb_clk and tck ends on a two-flop
synchronizer or on a register that a synchronized handshake enables. Each
is bounded by one core_clk period with its clock latency left out, and has
no hold check. The asynchronous resets are bounded in the same way: rst_n
by one core_clk period, presetn by one period of the clock of the APB
registers, and trst_n by the TAP pin budget.
