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
rst, fill_en, bist_start, test_mode     launch 150 ps, 420 um of control wire 231 ps    390 ps
(inputs)
hit, bist_done, bist_fail (outputs)     420 um of control wire 231 ps, receiving logic  380 ps
                                        and setup in the core 150 ps
======================================  ==============================================  ========

bist_done and bist_fail end on tck synchronizers at the top, which bound
their crossing separately. They keep the core_clk budget so that the
partition closes them like the other control outputs. bist_start is timed
in every mode, since no mode holds it, and in capture it ends on the flop
bist_test_select (section 7.4). test_mode is a case constant in every mode,
so its budget constrains the pin without timing any path.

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
rst, fill_en, bist_start,   390 ps
test_mode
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

7. Test paths in capture
========================

The capture mode times every path that a pattern can exercise at 952 ps at
SS, with hold at FF, and it holds neither test_mode's logic nor the BIST
select off. The test logic of the partition (MIYAKO-UOC design
specification, sections 3.4 and 3.5) adds the paths below. The figures are
those of the kit's SS libraries and the SRAMs' abstract model, without
derate.

========================================  ===========  ======================================
Item                                      Figure       Basis
========================================  ===========  ======================================
SRAM input setup and hold                 50 ps each   abstract model, every input pin
SRAM input pin load                       5 fF         abstract model
SRAM access, clock to read data           218 ps       abstract model
SDFHx1 setup, D pin                       at most      clock slews 10 to 40 ps, data slews
                                          45 ps        10 to 80 ps
SDFHx1 hold, D pin                        under 25 ps  the same slews
SDFHx1 D pin load                         0.51 fF
SDFHx1 clock to QN                        90 to 115    rising, into 2.88 fF, clock slews up
                                          ps           to 80 ps
read data mux                             about 20 ps  one AO22 level
========================================  ===========  ======================================

Every figure that rests on the SRAMs' abstract model is an estimate.

7.1 Write data into the collar
------------------------------

A collar flop's D pin hangs on the macro's write data net, beside the macro
pin, so its arrival is that of the macro pin plus a few microns of wire. Its
setup of at most 45 ps is shorter than the macro's 50 ps, so in capture
the collar meets setup wherever the macro pin on the same net does. Its
hold of under 25 ps is below the macro's 50 ps, so hold at the collar is
met wherever it is met at the macro pin. The cost
is the load: 0.51 fF on a net that drives one 5 fF macro pin, 10% more pin
load. The worst setup slack at the macro inputs was +12.7 ps at SS in func on
the release 1.1 partition (four endpoints under 20 ps), so the placement
must keep each collar flop within a few microns of its macro pin, and the
repair may upsize the drivers of those nets.

7.2 Collar read data into the read and write pipes
--------------------------------------------------

In capture the read data comes from the collar flop through the read data
mux. Clock to QN and the mux take about 110 to 135 ps, against 218 ps of
SRAM access and the same mux in func, so the collar leg arrives about 100 ps
earlier than the macro leg on every path that starts at the read data: the
tag and offset compare into the line register (E3), the merge of the write
pipe into the write data at A+2, and the BIST compare. These paths need no
budget of their own. In func the mux adds about 20 ps to the macro leg. The
worst setup slack of the paths from the SRAM read data was +123.2 ps at SS
in func on the release 1.1 partition (+197.2 ps in capture), so about
+100 ps remains.

The merge closes a path from a collar flop through the mux and the write
pipe's merge into the write data, and so into the collar flops again. It
passes at least the mux and the merge's select, so its hold at FF is met
without delay cells at the collar's own skew, which is small because the
flops of one collar share one clock gate.

7.3 Observe flops on the address and enable nets
------------------------------------------------

Each observe flop's D pin hangs on its net next to one of the net's macro
pins, with no buffer in series. slot_ce, slot_we and slot_addr drive four
macro pins each (20 fF) and the tag nets two (10 fF), so the flop adds 2.5%
or 5% of pin load. As for the collar, the flop's setup and hold are shorter
than the macro's, so it captures in time wherever its nearest macro pin
does, and its arrival is at most that of the latest macro pin of the net
plus the wire of a few microns. These nets carry the partition's thinnest
functional slack, which is why no logic is placed between them and the
flops.

7.4 BIST select flop
--------------------

bist_test_select loads the bist_start pin. With the pin's 390 ps input
delay, 30 ps of setup uncertainty and 45 ps of setup, 487 ps remain for the
wire from the pin to the flop, which is placed near the control edge.

Its output drives the BIST select mux, and that mux drives the March
controller and the SRAM input muxes, about 650 mux selects a partition. In
func the same fan-out starts at the pin and has 952 - 30 - 390 = 532 ps. In
capture it starts at the flop and has 952 - 30 - 115 = 807 ps, so the flop
leg closes wherever the pin leg does. The select mux adds one level, about
20 ps, to the pin's path in func and bist.

7.5 Top level
-------------

The top's bist_start registers drive the partitions' pins with no gate
between, in capture as in func, on the control pin budget of section 4. The
nine synchronizers that run on clk in test_mode are scan cells, and in shift
and capture their first stage takes a path from a register of the same
clock. Each stage stands next to the one before, so these paths meet setup
with room. Their hold is timed at FF like any other. In func and bist they
remain crossings, bounded as section 6 gives.

