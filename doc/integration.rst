.. ==========================================================================
.. integration.rst : MIYAKO-UOC notes for chip integration
.. ==========================================================================

============================
MIYAKO-UOC integration notes
============================

1. The block at a glance
========================

MIYAKO-UOC is the micro-op cache of one core of the server die, in ASAP7 at
1.05 GHz (952 ps). It holds 4,096 micro-ops in 64 sets of eight ways, takes
lookups from the fetch unit and fills from legacy decode, and returns up to
eight micro-ops a cycle six cycles after a lookup is accepted. Every core
carries one hard copy. Control is APB on its own clock, and test is full
scan, memory BIST on every SRAM and an IEEE 1149.1 TAP. The ports and
registers are specified in the MIYAKO-UOC interface specification. These
notes are for revision 2.0, which reads VERSION as 0x0000_0200.

The block has two levels. The way partition uoc_way holds one way of all 64
sets in six SRAMs and is hardened once. The top level miyako_uoc places it
eight times in two rows of four and holds the lookup and fill ports, the
way select, the insertion buffer, the compaction engine, the set state, the
APB registers, the TAP and the synchronizers. The north row (ways 0 to 3)
is placed R0 and the south row (ways 4 to 7) MX, so every partition's
control edge faces the middle channel. The logic of the top stands in a
west column of 25.92 um, with the row select in an east column of 17.5 um.

The outlines of both levels, as the floorplan scripts make them, and their
contents in the final layouts (runs way_route_m6 and top_close_3) are listed
below.

==========  ======  ===================  ===================  ===========  ======  ======  ===========
Level       Copies  Die (um)             Core (um)            Utilization  Cells   Scan    SRAMs
                                                                                   flops
==========  ======  ===================  ===================  ===========  ======  ======  ===========
uoc_way     8       74.034 x 110.160     71.874 x 108.000     67.5%        8,678   1,926   6
miyako_uoc  1       375.358 x 255.150    374.490 x 254.070    26.6%        38,881  8,597   48, in the
                                                                                           partitions
==========  ======  ===================  ===================  ===========  ======  ======  ===========

Cells are synthesized cells. The top's utilization is that of its core
outside the partitions, as the layout check measured it on top_close_3 in
the release run. These are the layouts of release 1.1. Revision 2.0 adds a
test collar to every SRAM of the partition, and the outlines of both levels
are derived again from its first synthesis (MIYAKO-UOC design specification,
section 10.2). Until its layouts are routed, every measured figure in these
notes is that of release 1.1, named by its run. The partitions are placed with their
origins on the top's M6 tracks, the north row at y = 144.320 um and the
south row at y = 22.160 um, from x = 25.920 um.

The partitions route on M1 to M6 and block M1 to M6 over their whole
outline. The top routes on M1 to M7, so M7 is its only layer above the
partitions. M8 and M9 carry power only. The top's west and east pins are on
M4 and M6, and its south pins on M5 and M7.

2. Clocks and their pins
========================

The block has three clocks, each on its own pin and asynchronous to the
others in functional operation. They are listed below with their SDC names
and the registers that each reaches.

======  ==========  ===============  ====================================================
Pin     SDC clock   Period           Registers reached
======  ==========  ===============  ====================================================
clk     core_clk    952 ps, 10 ns    uoc_core, every register of the partitions, the 48
                    in shift         SRAM clock pins, the four clock gates of each
                                     partition, the lockup latches, the core reset
                                     synchronizer and the synchronizers into the core
                                     domain. Behind seven further gates a partition,
                                     which open only in test_mode, the collar and
                                     test flops. In test_mode also the APB branch.
pclk    apb_clk     10 ns            APB registers, the APB reset synchronizer and the
                                     synchronizers of the acknowledges and status into
                                     the APB domain. Defined in func and bist only.
tck     tck         40 ns, every     TAP, and the synchronizers of every way's BIST done
                    mode             and fail bits
======  ==========  ===============  ====================================================

The clk pin is on M5 at the south edge, below the centre vertical channel,
where the trunk of the clock tree starts, and rst_n stands 1.92 um east of
it. pclk, tck and the other APB and TAP pins are on the south edge under the
west column.

The APB branch is fed by a clock mux at its root (u_apb_clock_mux). The kit
has no MUX2, so it is an AO22 gate with an inverted select. With test_mode
low it passes pclk, and with test_mode high it passes clk, so one scan
clock shifts and captures every scanned flop. pclk must be held low in scan
test. The mux has no glitch protection, so test_mode is a static pin and
must not change while either clock runs. Behind the mux the APB flops are
clocked about 54 ps after the core branch at SS (run top_route_3, record
"Top level, routing runs", section 5).

The TAP loads its instruction, the RUN bit and tdo on the falling edge of
tck. Every crossing between the three clocks ends on a two-flop
synchronizer or on a register that a synchronized handshake enables, as
listed in the MIYAKO-UOC design specification, section 7.3. The clock tree
figures are given in section 8.3.

3. Resets
=========

Each clock domain has its own active-low reset. The flops have synchronous
resets, because ASAP7 has no scan flop with an asynchronous one. rst_n and
presetn each pass a synchronizer three flops deep without reset, so
assertion and release are both aligned to the domain's clock. The second
flop is the domain's hold, which forces its ready outputs low (for rst_n
also uop_valid, uop_hit and uop_mask), and the third gives the logic reset
one cycle later. In the core's synchronizer the third stage has ten flops,
one for each unit that it resets. No port therefore accepts a transfer while
the logic behind it is in reset. trst_n resets the TAP asynchronously.

The resets, their minimum lengths and the effect of each alone are listed
below, from the MIYAKO-UOC interface specification, section 6.

========  ===========  =========  =================  ========================================
Reset     Domain       Minimum    Synchronizer       Effect of this reset alone
========  ===========  =========  =================  ========================================
rst_n     clk          8 cycles   u_core_reset_sync  drops lookups and fills in flight and the
                                                     insertion buffer, clears the cache state
                                                     and the counters, then walks
presetn   pclk         4 cycles   u_apb_reset_sync   sets the APB registers, including the
                                                     counter copies, to their reset values
trst_n    tck          2 cycles   none               TAP to Test-Logic-Reset, instruction
                                                     IDCODE, BIST RUN cleared
========  ===========  =========  =================  ========================================

At power-up, presetn and trst_n must be applied no later than rst_n is
released, because the core domain takes the APB and TAP requests through
its synchronizers from its first cycle out of reset. trst_n must be released
while TMS is high, so that the controller stays in Test-Logic-Reset. After
power-up each reset can be applied alone while the other domains run.

rst_n and presetn take effect at the second edge of their clock after they
are asserted, and their release is seen at the second edge after they rise.
The partitions receive one registered copy of the core reset per row, so
the last partition register is reset four edges after rst_n is first
sampled low. After the release of rst_n the walker clears every set, and
lookup_ready rises within 80 cycles. A write to CMD with FLUSH or SNAPSHOT
set that meets a core reset waits and completes after it, and a BIST RUN
still set when the core reset ends starts a new BIST run.

In test_mode both synchronizers are bypassed, and the domain's hold and
logic reset follow the inverted pin directly, so the tester drives the
resets from rst_n and presetn between patterns. The TAP and its reset are
never bypassed or scanned.

4. Operating and test modes
===========================

4.1 Pin states
--------------

Timing is closed in four modes, each with its own constraint file at both
levels. Shift runs at 100 MHz. Capture is launch-off-capture at the
functional clock, 952 ps. The pin states that the tester or the core holds
in each mode, as the case analysis of the constraints sets them, are listed
below. A pin marked free is not set by the mode.

==================  ===========  ===========  ===========  ===========
Pin                 func         shift        capture      bist
==================  ===========  ===========  ===========  ===========
clk                 952 ps       10 ns        952 ps       952 ps
pclk                10 ns        held 0       held 0       10 ns
tck                 40 ns        40 ns        40 ns        40 ns
test_mode           0            1            1            0
scan_en             0            1            0            0
rst_n               free         free         held 1       free
presetn             free         free         free         free
apb_psel            free         free         held 0       free
apb_paddr           free         free         held 0       free
bist_start, each    free         free         free         1
way (internal)
==================  ===========  ===========  ===========  ===========

bist_start is not a pin of the block. It is a pin of each partition, driven
directly from one register per row in uoc_core, and it rises when
BIST_CTRL.RUN is set through the TAP (section 5). With test_mode low it is
the partition's BIST select. With test_mode high each partition takes its
select from a scanned flop that loads the pin, so scan patterns drive the
BIST controller and both legs of the SRAM input muxes, and the capture and
shift constraints hold no BIST value. In func the select is left free, so
both legs of the SRAM input muxes and the select itself are timed at speed.
Each partition's test_mode pin is driven from the block's test_mode pin.
In capture the tester holds rst_n high and apb_psel and apb_paddr low from
the end of the load to the end of the capture pulse, in both pattern sets,
so no pattern launches a reset edge or an APB access. In
functional operation and in bist, rst_n and presetn are high except during
a reset.

4.2 Registers that capture
--------------------------

The registers that capture in each mode are listed below.

===============  ============================================================
Mode             Registers that capture
===============  ============================================================
func             every register, each on its own clock
shift            every scanned flop, as a shift register. The TAP, the reset
                 synchronizers and the BIST status synchronizers on tck are
                 not scanned. The nine synchronizers on clk are.
capture          every core_clk register of the top and the partitions,
                 including the SRAM collars, which replace the SRAMs' read
                 data by the write data of the edge before, and the observe
                 flops of the SRAM address and enable nets. The SRAMs are
                 still written. presetn is free in both pattern sets, and
                 no APB access starts.
APB patterns     the APB registers, which capture with presetn free and clk
                 passed by the test clock mux, at the shift rate in the
                 stuck-at patterns and at speed in the transition patterns
bist             the BIST controllers and SRAMs of all partitions, while the
                 core holds its readies low
===============  ============================================================

The APB patterns have no constraint mode of their own. The capture mode
leaves presetn free, as the stuck-at patterns do, so the paths that end on
the APB registers from the core are timed in capture at 952 ps at SS,
with hold at FF, like every other path that a pattern can exercise. No
multicycle path is set on them. The mux branch of the tree is timed in
shift and capture. With apb_psel and apb_paddr held low in capture, no
access starts and apb_prdata reads the constant VERSION word.

4.3 Scan chains
---------------

Full scan uses 72 chains, eight at the top and eight in each partition.
Chain i runs from scan_in[i] to scan_out[i]. Chains 0 to 7 are the top's,
and chains 8 + 8w to 15 + 8w are those of way w. The chains are ordered by
placement and use SDFHx flops, whose output is inverted, so a chain inverts
once a stage and a chain of odd length inverts end to end. Every chain ends
on a lockup latch that is open while clk is low, so scan_out changes after
the falling edge and is strobed against it. scan_en also drives the test
enable of every clock gate.

Revision 2.0 adds 641 scan flops to each partition and scans the 18
synchronizer flops on clk at the top, so its chains are estimated at 320 or
321 flops in a partition and 1,077 at the top (MIYAKO-UOC design
specification, section 14.5). The stitched layouts give the exact lengths.
The lengths and the end-to-end parity that the scan shift simulation of the
final netlists of release 1.1 measured (make scan-sim-top on the netlists of runs
way_route_m6 and top_close_3) are listed below.

==========================  =======  ===============  ==========
Chains                      Block    Length (flops)   Parity
==========================  =======  ===============  ==========
0 to 4                      top      1,075            inverted
5 to 7                      top      1,074            true
8 + 8w and 12 + 8w          way w    240              true
the other six of way w      way w    241              inverted
==========================  =======  ===============  ==========

Release 1.1 added the MERGE_OFF register to the APB end of chain 5, so
chains 0 to 5 of its top hold 1,075 flops and chains 6 and 7 hold 1,074
(24,006 scanned flops in all), as the test model of the final netlists
traces them (runs/scan_patterns.rst). The spread is 0.09% at the top and 0.41% in the partitions, against 2%. The
top's chains are the longest, so a full load takes 1,075 shift cycles,
10.75 us at 100 MHz. Chain 5 ends on the scanned flops of the APB branch,
behind a second lockup latch at the change from the core branch.

5. TAP
======

5.1 Instructions and registers
------------------------------

The TAP follows IEEE 1149.1 on tck, with trst_n as its asynchronous reset.
The instruction register has four bits and captures 0b0001. Data registers
shift least significant bit first. tdo changes on the falling edge of tck
and is driven low outside Shift-IR and Shift-DR, because the port has no
output enable. The instructions are listed below, from the MIYAKO-UOC
interface specification, section 8.2.

=========  ============  ====  ================================================
Code       Instruction   Bits  Data register
=========  ============  ====  ================================================
0x1        IDCODE        32    0x00000001, selected after Test-Logic-Reset
0x8        BIST_CTRL     1     RUN, captures its current value
0x9        BIST_STATUS   16    done and fail of every way
0xF and    BYPASS        1     captures 0
the rest
=========  ============  ====  ================================================

The IDCODE word has only its mandatory bit 0 set. It carries no version,
part number or manufacturer code, and every copy on the die returns the
same word.

The BIST_STATUS word is listed below.

======  =====  ==============================================================
Bits    Field  Meaning
======  =====  ==============================================================
7:0     done   bit w set when way w has finished its March test
15:8    fail   bit 8 + w set when a read of way w differed from the expected
               data
======  =====  ==============================================================

Both bits stay set until RUN is cleared or rst_n is asserted. Done is
shown one tck cycle after it rises and clears at once, while fail is held
for one tck cycle after it clears, so a way never shows done without its
fail.

5.2 BIST through the TAP
------------------------

BIST runs with the functional clocks and resets (test_mode low). A run goes
as follows:

1. Reset the TAP (trst_n, or TMS high) and go to Run-Test/Idle.
2. Load BIST_CTRL and shift a 1 through Update-DR. RUN reaches the core
   through a two-flop synchronizer. At that edge lookup_ready and
   fill_ready fall and the insertion buffer is dropped.
3. Wait in Run-Test/Idle. Once the lookups in flight and the line in F2
   have completed, bist_start rises in both rows after eight quiet cycles,
   and every way runs March C- on its six macros in parallel with solid
   backgrounds, 640 cycles at 64 rows. With no traffic a run takes about
   650 core cycles (0.62 us) from RUN, and done reaches the TAP three tck
   cycles (120 ns) later, so 25 tck cycles (1 us) cover it.
4. Load BIST_STATUS and shift 16 bits, repeating until bits 7:0 are all
   set. A passing block reads 0x00FF.
5. Load BIST_CTRL and shift a 0. The capture in the same scan reads RUN as
   1. bist_start falls, done and fail clear, and four cycles later the
   walker clears every tag that the March wrote. lookup_ready returns at
   the end of the walk.

A set fail bit names the failing way. The fail bit ORs the compare of all
six macros of the way, so neither the failing macro nor its address is
reported. Test-Logic-Reset and trst_n clear RUN.

The BIST simulation of the final netlists (make bist-netlist on the
netlists of runs way_route_m6 and top_close_3) read IDCODE 0x00000001, read
BIST_STATUS as 0x00FF at its first read 1.56 us after RUN was set, and saw
lookup_ready return after RUN was cleared.

6. APB
======

The APB slave runs on pclk, or on clk in test_mode. Its fields, reset
values and the handling of writes to CMD are given in the MIYAKO-UOC
interface specification, section 8.1, and the ordering of a flush against
traffic in sections 5 and 7. The registers are listed below by name and
offset.

=======  ============  ====
Offset   Register      Type
=======  ============  ====
0x000    VERSION       RO
0x004    CTRL          RW
0x008    CMD           WO
0x00C    STATUS        RO
0x010    HIT_COUNT     RO
0x014    MISS_COUNT    RO
0x018    FILL_COUNT    RO
0x01C    MERGE_COUNT   RO
=======  ============  ====

VERSION reads 0x0000_0200 (revision 2.0). CTRL bit 1, MERGE_OFF (reset 0),
turns compaction off. While it is set every line is installed and
MERGE_COUNT holds. The bit reaches the core through a synchronizer, and the
clk edge from which a placed line sees a write is given in section 4.5 of
the MIYAKO-UOC interface specification. Software that sets it needs no
flush, and it can set and clear it in traffic.

Every access but a write to CMD with FLUSH or SNAPSHOT set ends in its first
access cycle. A write to CMD with FLUSH or SNAPSHOT set holds apb_pready low
until the core domain has taken the command, which lasts through a core
reset. An unmapped address, or a write to a read-only register, ends with
apb_pslverr high and has no effect.

7. Power
========

7.1 Supplies and bumps
----------------------

The block has one supply pair, VDD and VSS, in one voltage domain, and its
figures are at SS, 0.63 V. Each partition brings VDD and VSS out as M6
pins, 40 shapes a net, which the top's M7 straps contact. The top's grid has
M1 and M2 rails, M7 straps 0.544 um wide every 5.44 um for each net over the
partitions and every 10.88 um in the columns and channels, and an M8 and M9
mesh of 2.0 um straps, a pair every 6.0 um. The MIYAKO-UOC design
specification, section 12, derives the grid.

The bumps are the block's only supply sources. They stand on a 50 um grid,
eight columns by five rows, with VDD and VSS alternating in a checkerboard
and VDD at the south-west corner. The first column stands over the middle
of the west column, so the first bump is at (12.960, 27.575) um, and the
rows are centred on the die. Each pad is 16 um wide. That gives 20 VDD and
20 VSS bumps. The file signoff/miyako_uoc.bumps.toml holds them as IR
sources, each bump modelled by its pad footprint: points 2 um apart along
its own net's M9 straps under the pad (416 VDD and 440 VSS points). The
power grid stage of the top's flow writes the file, and make check-bumps
holds the committed copy equal to the built one. A chip that places the
block must put its bump grid on the same 50 um pitch with this phase.

7.2 Currents
------------

The power of each level on the sustained workload (bench run
test=workload, func, SS) and the current that it draws at 0.63 V are
listed below. The top's figure counts each partition with the 32.0 mW of
its own run.

==========================  ========  ========  ==============================
Item                        Power     Current   Run
==========================  ========  ========  ==============================
one partition               32.0 mW   50.8 mA   way_route_m6, whole sign-off
top's own cells             14.1 mW   22.4 mA   top_close_3, whole sign-off
whole block                 270.1 mW  428.8 mA  top_close_3, whole sign-off
whole block, 1.25 x         337.6 mW  535.9 mA  derived
==========================  ========  ========  ==============================

On average each of the 20 VDD bumps and each of the 20 VSS bumps carries
21.4 mA at the workload. The SRAMs draw 30.0 of a partition's 32.0 mW, and
their power rests on the kit's abstract model, so every figure here is an
estimate. The activity comes from a simulation without cell delays, so
glitch power is left out.

7.3 IR drop
-----------

The static IR-drop limit is 3% per rail at 1.25 times the workload, which
is 2.4% at the workload itself. Because the drops of the two levels add at
a partition's cells, the 2.4% is shared out as 2.0% for the top (bumps to
the partitions' supply pins) and 0.4% for the partition (supply pins to its
cells), as derived in the MIYAKO-UOC design specification, section 12.
The figures of the closure layout are listed below.

==========  ====  ======  ================  =====================================  ==============
Level       Rail  Limit   Measured          Worst point                            Run
==========  ====  ======  ================  =====================================  ==============
uoc_way     VDD   0.4%    0.30%, 1.91 mV    g_bank[0].u_tag SRAM                   way_route_m6
uoc_way     VSS   0.4%    0.38%, 2.41 mV    g_bank[1].u_meta SRAM                  way_route_m6
miyako_uoc  VDD   2.0%    1.23%, 7.78 mV    g_way[1].u_way at (148.9, 199.0) um    top_close_3
miyako_uoc  VSS   2.0%    1.32%, 8.33 mV    g_way[2].u_way at (234.9, 198.6) um    top_close_3
==========  ====  ======  ================  =====================================  ==============

The figures are static drops of the whole sign-off runs at 270.1 mW and
rest on the SRAM power estimates. The worst figures of both levels add to
1.70% on VSS and 1.53% on VDD, within the 2.4% share, although their worst
points need not coincide. The map of the top's VSS drop
(doc/images/miyako_uoc_ir_vss.png, drawn by scripts/ir_map.py from the
sign-off run's voltages) shows the partitions of the third column as the
worst loads, each read at one point.

8. Timing views and port budgets
================================

8.1 Hand-off views
------------------

make handoff builds the views below into build/handoff, with a manifest
that lists every file.

===========  ==============================================================
View         Content
===========  ==============================================================
GDS          routed and filled top, merged with the partitions' GDS
LEF          abstract of miyako_uoc
Liberty      timing models at SS, TT and FF
netlist      routed netlist of both levels
SPEF         parasitics of both levels, one file per corner
SDC          one file per mode (func, shift, capture, bist) and corner,
             named LEVEL_MODE_CORNER.sdc, for both levels
===========  ==============================================================

The kit has one set of extraction rules, so the SPEF of the three corners
carry the same parasitics (80.80 pF of wire capacitance at the top in
each, in the sign-off of top_close_3). The SRAMs have a timing view of one
corner only, which every corner reads, so all timing through the SRAMs is
an estimate. The partition's constraints double the derate on the SRAM
cells (0.90 early, 1.10 late) for that reason.

Each SDC holds the constraints of one mode as the timer reads them on the
final layout at one corner (scripts/handoff_sdc.tcl, run by OpenROAD on the
final DEF and the hand-off SPEF). The sign-off constraints refer every port
delay to a register near the mean clock arrival, through a procedure that
the sign-off command provides. In the hand-off SDC each port delay is a
number instead: an input delay is its budget plus the mean arrival of its
clock at the registers of that level, in that mode and at that corner
(section 8.3), and an output delay is its budget less that mean. The
delays then count from the clock's edge at the clock pin, with the clock
propagated. A file therefore sources no other file, reads no environment
variable and calls no procedure beyond SDC, and the view check of make
handoff fails on one that does. The comments of the sign-off files that
stand right above a constraint are carried along with it.

A bound that ignores clock latency does not count the reference register's
arrival at an output, so where it ends on an output with such a delay it
is lowered by the mean. That holds for the partition's select feed-through
(820 ps becomes 614.9 ps at SS), and at the top for a crossing bound from
apb_clk to core_clk, which gets a second, lowered bound to the core_clk
outputs that its paths reach. The partition's chain feed-through bound,
which its constraints derive from the arrival at the chain inputs, is
derived from the delays as written. These bounds give the same slack as
the sign-off constraints.

The reference register of the sign-off form adds its own derated arrival
rather than the mean, so the register paths at the ports differ between
the two forms. The worst slack of those paths in func mode at SS on the
final layouts is listed below for both forms. The hand-off SDC gives the
inputs more slack and the outputs less, by the gap between that register's
late arrival and the mean (18.7 ps in the partition). The worst setup
slack of each level in these sessions (+6.2 ps and +15.5 ps) is the same
in both.

==========  ====================  ============  ============
Level       Paths                 Sign-off SDC  Hand-off SDC
==========  ====================  ============  ============
uoc_way     inputs, setup         10.6 ps       29.4 ps
uoc_way     inputs, hold          33.0 ps       51.7 ps
uoc_way     outputs, setup        31.2 ps       12.5 ps
uoc_way     outputs, hold         86.7 ps       70.0 ps
miyako_uoc  core_clk inputs,      17.5 ps       42.3 ps
            setup
miyako_uoc  core_clk inputs,      67.1 ps       91.9 ps
            hold
miyako_uoc  core_clk outputs,     71.7 ps       41.6 ps
            setup
miyako_uoc  core_clk outputs,     116.4 ps      107.9 ps
            hold
==========  ====================  ============  ============

The partition's Liberty views were written from its routed database in one
session per corner, so that no view takes another corner's delays. They
are written with the functional constraints, with no driving cell on the
ports, because a driver on clk would add its delay to every arc, and
without derates. The top's 5% derates then act on the model's delay arcs,
but not on its setup and hold values. Its LEF abstract blocks M1
to M6 over the whole outline and leaves out the implant obstructions,
which the GDS carries. The views of miyako_uoc are written in the same way,
from the functional constraints, and its abstract blocks M1 to M7.

The partition's views time the fill and request chains through the
partitions within 3 ps of flat timing, but they leave out the derate of
the paths inside the capturing partition. A view folds the partition's
internal clock path (185 ps at SS from clk through the write pipe's clock
gate) and its internal data path into the setup and hold values of its
input pins, where no derate reaches them. On the worst fill bus path
(u_core.u_compaction.wr_uop[409] through ways 4 to 6 into way 7) the top
reads +15.7 ps with the views and flat timing +3.8 ps, at SS in func mode
on the layouts of release 1.0. The contributions are listed below.

=============================================  ==========
Contribution                                   Slack (ps)
=============================================  ==========
Internal clock path, early derate              +9.3
Internal data path, late derate                +5.1
Setup tables and flop setup                    +0.4
Lumped pin load and output slew of the view    -3.7
Feed-through arcs                              +0.9
Total, views against flat                      +11.9
=============================================  ==========

The first two rows are in the project's hands. Views written with the
partition's derates kept put them into the 5,968 setup and 5,968 hold
tables alone and leave every delay arc as it is, so the top still derates
each delay once. In a trial session such a view read the worst path at
+1.3 ps and the top's worst setup at func SS at -0.3 ps, so the top would
need a repair round with them. Release 1.1 is an ECO that keeps the
partition's GDS, LEF and views of release 1.0, so it keeps these views,
and flat timing is the figure that counts for paths that end in a
partition. The last two rows are inherent in a Liberty model and leave the
views on the pessimistic side.

8.2 Port budgets
----------------

The top's budgets are the specification's, and those of the modes that it
leaves open are stated in the sign-off configuration. They are listed
below. Every minimum delay is 0, every input is driven by
BUFx2_ASAP7_75t_R, and every output drives 5 fF.

=============================  ========  ==================  ==================  ==================
Ports                          Clock     Input delay         Output delay        Modes
=============================  ========  ==================  ==================  ==================
lookup_valid, lookup_addr,     core_clk  430 ps              430 ps              all
lookup_ready
fill_*                         core_clk  380 ps              380 ps              all
uop_*                          core_clk                      475 ps              all
apb_*                          apb_clk   4 ns                4 ns                func, bist
apb_*                          core_clk  40% of the period   40% of the period   shift, capture
tms, tdi, tdo                  tck       16 ns               16 ns               all
scan_in, scan_out              core_clk  40% of the period   40%, falling edge   all
=============================  ========  ==================  ==================  ==================

The budgets count from the mean clock arrival at the registers, so the
clock tree takes no share of them. The asynchronous resets are bounded by a
maximum delay from their pins with no hold check: rst_n by one core_clk
period, presetn by one period of the clock of the APB registers (10 ns, or
952 ps in test_mode), and trst_n by 16 ns.

The partition's budgets are derived for the worst position in its row in
the MIYAKO-UOC timing budgets, section 5. They are listed below for
reference, since the partition has no pin at the top's boundary.

=======================  ============  ============  ===========================
Pins                     Input delay   Output delay  Feed-through bound
=======================  ============  ============  ===========================
req_*_in, wr_*_in        670 ps                      140 ps to req_*_out and
                                                     wr_*_out
sel_*_in                                             150 ps to sel_*_out
sel_*_out                              670 ps
rst, fill_en,            390 ps
bist_start, test_mode
hit, bist_done,                        380 ps
bist_fail
scan_in, scan_out        40%           40%, falling
=======================  ============  ============  ===========================

8.3 Clock insertion delay
-------------------------

The fetch and rename neighbours balance their trees against the block's
clock, so the insertion delay from the clk pin is capped at 650 ps at SS,
late derate included. The flat timing of both routed levels measures the
insertion delay of each clock from its pin to every register and SRAM clock
pin that the clock reaches in the mode. Of the 24,170 such pins of both
levels, none is left unreached and none is reached by two clocks in any
mode. The figures by clock are listed below for the layouts of release 1.0
(run top_close_3).

==========  =====  ==============  ======  ================  =========  ================  =========
Clock       Pin    Modes           Pins    Late SS (ps)      Spread SS  Late FF (ps)      Spread FF
==========  =====  ==============  ======  ================  =========  ================  =========
core_clk    clk    func, bist      23,940  354.2 to 404.9    50.7       212.6 to 246.4    33.8
core_clk    clk    shift, capture  24,084  354.2 to 404.9    50.7       212.6 to 246.4    33.8
apb_clk     pclk   func, bist      144     109.0 to 113.5    4.5        60.1 to 63.3      3.2
tck         tck    all             86      179.4 to 186.3    6.9        108.6 to 115.3    6.7
==========  =====  ==============  ======  ================  =========  ================  =========

In func and bist the APB registers and their synchronizers (144 pins) are
clocked from pclk through the test clock mux, so they are not part of the
clk tree. The release 1.0 flat report counted them under clk and printed
an earliest arrival of 109.0 ps and a spread of 295.9 ps in those modes.
Those figures mix two asynchronous clocks and must not be used; the flat
report now counts each pin under the clocks that reach it
(runs/flat_checks.rst). In shift and
capture the mux passes clk, and the APB registers join core_clk at 383.8
to 388.3 ps. The fetch and rename neighbours balance against core_clk
alone, whose range is the same in every mode: 354.2 to 404.9 ps at SS and
212.6 to 246.4 ps at FF. The APB master balances against apb_clk in func
and bist, and the JTAG chain against tck in every mode. The falling-edge
TAP registers count from the falling edge of tck. The layout of release
1.1 adds two core_clk flops and one APB flop on existing clock leaves, and
its flat run reads the same core_clk range at SS (24,087 pins in shift and
capture).

The latest pin is the clock pin of an SRAM (g_way[3].u_way,
g_bank[1].u_data). These figures rest on the SRAMs' one-corner model and
are estimates.

In revision 2.0 each partition holds 641 flops behind clock gates that
test_mode closes in func and bist (the 624 collar flops, the 16 observe
flops and bist_test_select). The constraints of those modes hold the
gates' enables at 1, so the flops' clock pins are reached and counted in
every mode, 5,128 pins at eight ways.

The mean clock arrival at the top's port registers, from which the port
budgets count, is listed below from the clocks check of the whole sign-off
of run top_close_3, in func mode.

==========  =========  =========  =========  ===============================
Clock       SS         TT         FF         Port registers and skew at SS
==========  =========  =========  =========  ===============================
core_clk    358.2 ps   270.1 ps   219.7 ps   1,028 registers, 9.6 ps skew
                                             (limit 47.6 ps)
apb_clk     103.4 ps   74.4 ps    57.9 ps    139 registers, 1.1 ps skew
tck         170.6 ps   128.1 ps   103.9 ps   9 registers, 2.2 ps skew
==========  =========  =========  =========  ===============================

The hand-off SDCs (section 8.1) take the mean arrival at every register of
the level instead, macros and clock gates left out, as the sign-off
command's procedure measures it. The figures that make handoff measured on
the final layouts are listed below. In shift the partition's mean leaves
out the registers behind its clock gates, through which the timer passes
no edge while their test enable is held high, and at the top the APB
registers join core_clk in shift and capture.

==========  ========  ======================  ========  ========  ========
Level       Clock     Modes                   SS        TT        FF
==========  ========  ======================  ========  ========  ========
uoc_way     core_clk  func, capture, bist     205.1 ps  149.5 ps  118.2 ps
uoc_way     core_clk  shift                   212.8 ps  156.4 ps  124.8 ps
miyako_uoc  core_clk  func, bist              354.9 ps  266.9 ps  216.6 ps
miyako_uoc  core_clk  shift, capture          355.0 ps  267.0 ps  216.7 ps
miyako_uoc  apb_clk   func, bist              103.0 ps  74.0 ps   57.6 ps
miyako_uoc  tck       all                     170.2 ps  127.5 ps  103.3 ps
==========  ========  ======================  ========  ========  ========

The flat run sets scan_en free only to measure the insertion delay. Its
slack in shift mode is still computed with the test enable of the
partitions' clock gates held at 1, so the timer passes no edge through those
gates, and the clock pins behind them are not timed in shift by the flat run
(14,616 pins, counted on top_route_6, which has the same partition). The
sign-off command times them.

9. Pin order
============

Every pin of both levels stands where a committed pin order file puts it.
The file of the top level is flow/miyako_uoc/pin_order.csv and that of the
partition uoc_way is flow/uoc_way/pin_order.csv. The pins stage of each
level places every port from its file and stops if a port has no row or a
row names no port, and the layout check holds the routed DEF to the same
file. The tables of this section give the order and positions of the
release 1.1 layouts. Revision 2.0 keeps the order rules, derives the
outlines again, and adds test_mode to the partition's control group (nine
control pins, 25 on the control edge), so its files give new positions.
The file holds every pin and rules wherever a table and the file seem to
differ.

9.1 Conventions
---------------

Positions are in um from the south-west corner of the die and give the
centre of the pin along its edge: y on the west and east edges, x on the
south edge. No level has pins on its north edge. Every pin is a single
rectangle on one layer that touches the die edge, with the sizes below.

=======  ==========================  =================
Layer    Width along the edge (nm)   Depth (nm)
=======  ==========================  =================
M4       24                          84
M5       24                          84
M6       32                          70
M7       32                          70
=======  ==========================  =================

A pin stands on a routing track of its layer. The tracks used are listed
below.

=======  ===========  ==========  ==============
Layer    Direction    Offset      Pitch
=======  ===========  ==========  ==============
M4       horizontal   0.012 um    0.048 um
M5       vertical     0.012 um    0.048 um
M6       horizontal   0.016 um    0.064 um
M7       vertical     0.016 um    0.064 um
=======  ===========  ==========  ==============

The rows of a pin order file have the columns listed below. Lines that
start with # are comments.

==========  ================================================================
Column      Content
==========  ================================================================
port        port name, one row for each bit
edge        west, east or south
layer       metal layer of the pin
group       interface group of the port (sections 9.2.1 and 9.3.1)
order       index of the pin within its group on its edge, counted from the
            south end (west and east edges) or the west end (south edge)
position    centre of the pin along the edge, um, three decimals
==========  ================================================================

9.2 Top level miyako_uoc
------------------------

The die is 375.358 x 255.150 um. The partitions stand in two rows of four,
the north row at y = 144.320 um unmirrored and the south row at
y = 22.160 um mirrored about the x axis. The west column (25.92 um wide)
holds the lookup port and the insertion buffer, and the east column holds
the row select.

9.2.1 Groups
~~~~~~~~~~~~

The groups of the top level, their neighbors and their edges are listed
below.

==========  ======================  ======  ========  =====  ===================
Group       Neighbor                Edge    Layers    Pins   Span (um)
==========  ======================  ======  ========  =====  ===================
lookup      fetch                   west    M4, M6    66     26.652 to 95.312
fill        fetch (legacy decode)   west    M4, M6    354    101.484 to 237.008
uop         micro-op queue          east    M6        578    64.976 to 211.600
apb         APB master              south   M5, M7    83     2.028 to 17.808
tap         JTAG chain              south   M5, M7    5      25.644 to 25.872
scan        chip scan               south   M5, M7    146    26.700 to 356.844
clock       clock and reset         south   M5        2      190.908 to 192.828
==========  ======================  ======  ========  =====  ===================

9.2.2 Fetch pins on the west edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each group on the west edge is one run of pins from south to north, bus
after bus, every bus in ascending bit order. Pins alternate between M4 and
M6 along the run, starting on M4, so each layer carries every second pin
at twice the run's pitch. The lookup run has a pitch of 1.056 um and the
fill run 0.384 um. Twice either pitch is a whole number of tracks on both
layers, so every pin of one layer in a run has the same offset from its
nominal place, and the M6 pins stand 20 nm (lookup) or 28 nm (fill) off
the midpoint between their M4 neighbors. The west edge has no supply strap
on M4 or M6. The nearest supply metal on these layers is the via stack
landings of the M7 straps, 1.55 um inside the edge.

The runs of the west edge are listed below, south to north. A bus split
over two layers has one line for each layer.

==============  =====  ===========  ======================  ========  ========  ========
Bus             Layer  Bits         Order in group          First     Last      Pitch
==============  =====  ===========  ======================  ========  ========  ========
lookup_addr     M4     0, 2 .. 62   0 .. 62                 26.652    92.124    2.112
lookup_addr     M6     1, 3 .. 63   1 .. 63                 27.728    93.200    2.112
lookup_valid    M4     one          64                      94.236    94.236
lookup_ready    M6     one          65                      95.312    95.312
fill_addr       M4     0, 2 .. 62   0 .. 62                 101.484   125.292   0.768
fill_addr       M6     1, 3 .. 63   1 .. 63                 101.840   125.648   0.768
fill_valid      M4     one          64                      126.060   126.060
fill_ready      M6     one          65                      126.416   126.416
fill_end        M4     one          66                      126.828   126.828
fill_count      M6     0, 2         67, 69                  127.184   127.952   0.768
fill_count      M4     1            68                      127.596   127.596
fill_eoi        M4     0, 2         70, 72                  128.364   129.132   0.768
fill_eoi        M6     1, 3         71, 73                  128.720   129.488   0.768
fill_offset     M4     0, 2 .. 22   74 .. 96                129.900   138.348   0.768
fill_offset     M6     1, 3 .. 23   75 .. 97                130.256   138.704   0.768
fill_uop        M4     0, 2 .. 254  98 .. 352               139.116   236.652   0.768
fill_uop        M6     1, 3 .. 255  99 .. 353               139.472   237.008   0.768
==============  =====  ===========  ======================  ========  ========  ========

9.2.3 Micro-op pins on the east edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every micro-op pin is on M6 at the height of the select pin that drives
it on one of the two east-most partitions. Even bits come from the north
row, odd bits from the south row, so the row select of a bit sits level
with its pin. For a partition select pin at height y in the partition
(section 9.3.2), the top pin stands at 144.320 + y for an even bit and at
132.320 - y for an odd bit, because the south row is mirrored. uop_hit
pairs with the north row's sel_hit_out and uop_valid with the south
row's.

The runs of the east edge are listed below. Even bits rise from south to
north, and odd bits fall. The pitch inside a run is one or two M6 tracks,
with gaps at the partition's M6 straps, as in section 9.3.2.

============  ============  =============  ==========================  ==========================
Bus           Bits          Partition      Southmost pin               Northmost pin
============  ============  =============  ==========================  ==========================
uop_data      0, 2 .. 510   north-east     bit 0 at 153.360            bit 510 at 211.600
uop_data      1, 3 .. 511   south-east     bit 511 at 64.976           bit 1 at 123.216
uop_offset    0, 2 .. 46    north-east     bit 0 at 146.576            bit 46 at 150.992
uop_offset    1, 3 .. 47    south-east     bit 47 at 125.584           bit 1 at 130.000
uop_mask      0, 2 .. 6     north-east     bit 0 at 152.016            bit 6 at 152.464
uop_mask      1, 3 .. 7     south-east     bit 7 at 124.048            bit 1 at 124.560
uop_eoi       0, 2 .. 6     north-east     bit 0 at 152.720            bit 6 at 153.168
uop_eoi       1, 3 .. 7     south-east     bit 7 at 123.408            bit 1 at 123.856
uop_hit       one           north-east     152.656
uop_valid     one           south-east     123.984
============  ============  =============  ==========================  ==========================

9.2.4 South edge
~~~~~~~~~~~~~~~~

The south edge carries the APB, TAP, scan, clock and reset pins. Their
positions are kept from the layout that the scan chains were stitched on
and are not regular, so the file gives each one. The pins of the top's own
chains (scan_in and scan_out 0 to 7) stand under the first and last flops
of those chains, and the 64 chains of the partitions reach their own pins
through the netlist.
The spans by bus are listed below.

=================  ========  ==========================
Bus                Layers    Span (um)
=================  ========  ==========================
apb_pwdata         M5, M7    2.028 to 25.616
apb_prdata         M5, M7    6.672 to 14.028
apb_paddr          M5, M7    13.548 to 14.316
APB controls       M5, M7    14.352 to 16.016
presetn, pclk      M7        16.272, 17.808
TAP                M5, M7    25.644 to 25.872
scan_in            M5, M7    26.700 to 341.964
scan_out           M5, M7    26.988 to 356.844
test_mode          M7        39.696
clk, rst_n         M5        190.908, 192.828
scan_en            M5        321.324
=================  ========  ==========================

9.3 Partition uoc_way
---------------------

The partition is 74.034 x 110.160 um and is placed eight times. Its pins
are signed off, so its pin order file reproduces the sign-off layout pin
for pin.

9.3.1 Groups
~~~~~~~~~~~~

The groups of the partition are listed below. The chain buses enter on the
west edge as NAME_in and leave on the east edge as NAME_out at the same
height, so that the partitions of a row meet pin to pin across the 12 um
channel. The west-most partition of a row takes its inputs from the west
column and the east-most hands its select outputs to the east column.

=========  ===========================  ==============  ======  ========  =================
Group      Neighbor                     Edges           Layer   Pins      Span (um)
=========  ===========================  ==============  ======  ========  =================
req        lookup chain, way to way     west and east   M6      35 x 2    103.696 to 108.112
wr         fill chain, way to way       west and east   M6      328 x 2   67.408 to 103.632
sel        select chain, way to way     west and east   M6      577 x 2   2.256 to 67.344
control    top level                    south           M5      8         34.188 to 40.812
scan       top level                    south           M5      16        3.276 to 58.284
=========  ===========================  ==============  ======  ========  =================

9.3.2 Chain buses
~~~~~~~~~~~~~~~~~

The chain pins use M6 alone, on M6 tracks clear of the partition's M6
straps and at least 2 um from the corners. The 940 bits of each edge are
spread evenly over the 1,121 free tracks, so neighboring pins are one or
two tracks apart (0.064 or 0.128 um), with a wider step across each strap.
From south to north the order is the select chain, the fill chain and the
request chain, every bus in ascending bit order. The buses are listed
below, south to north, and each span holds on both edges.

================  ========  ==========  ==========
Bus               Bits      First       Last
================  ========  ==========  ==========
sel_offset        48        2.256       6.736
sel_mask          8         7.696       8.272
sel_hit           one       8.336       8.336
sel_eoi           8         8.400       8.912
sel_data          512       9.040       67.344
wr_uop            256       67.408      95.568
wr_tag_only       one       95.696      95.696
wr_tag            28        95.760      99.536
wr_slot           3         99.600      99.792
wr_set            6         99.856      100.240
wr_offset         24        100.304     102.864
wr_merge          one       102.992     102.992
wr_last           one       103.056     103.056
wr_first          one       103.120     103.120
wr_eoi            4         103.184     103.440
wr_count          3         103.504     103.632
req_valid         one       103.696     103.696
req_tag_valid     one       103.824     103.824
req_tag           21        103.888     106.320
req_set           6         106.384     107.664
req_offset        6         107.728     108.112
================  ========  ==========  ==========

9.3.3 Control edge
~~~~~~~~~~~~~~~~~~

The control and scan pins are on M5 on the south edge, on every second M5
track clear of the M5 straps. clk stands at the centre of the edge below
the clock tree's entry, and the other control pins alternate east and
west of it, 0.96 um apart. The pins of scan chain i stand under the i-th
eighth of the core, scan_in a quarter and scan_out three quarters of the
way across it. The control pins of the release 1.1 layout are listed below, west to east.
Revision 2.0 adds test_mode to the control group, so the partition has one
pin more on its control edge, and its pin order file gives the positions of
all nine on the new outline.

============  ==========
Port          Position
============  ==========
rst           34.188
fill_en       35.052
bist_fail     36.012
clk           36.972
bist_done     37.932
bist_start    38.892
hit           39.852
scan_en       40.812
============  ==========

9.4 Files and checks
--------------------

Each file is written by a script that states its inputs in the file's
header. The partition's file comes from the tracks and straps of its grid
stage (make pin-order-way) and must reproduce the signed-off pins. The top
level's file comes from its floorplan (make pin-order-top). Its west edge
follows the runs of section 9.2.2 and its east edge the partition's select
pins, and its south edge rows are carried over from the file itself. A
changed file is committed like any other input, and the pins stage reruns
when it changes.

The layout check (make check-layout-way and make check-layout-top) holds
every pin of the routed DEF to the edge and layer of its row and to its
position within 1 nm. It fails on any pin off its row, on a pin without a
row and on a row without a pin. The top level's scan stitching connects
its chains to the pins where the file puts them and moves none.

10. Spare cells
===============

Both levels carry groups of spare cells for later metal-only fixes, spread
over their logic by cell density (MIYAKO-UOC design specification, section
10.4). In the release 1.1 top the 24 groups stand 13 in the west column, 6
in the west part of the south strip and 5 in the east column. The
partition's groups stand in its logic beside the macros, and their count
follows from its placed layout. Each group, named spare_N_*, holds
the cells below, with every input tied low by the group's own tie cell
(spare_N_tie on net spare_N_low). They are dont_touch, and the flop's clock
is tied low, so it is no sink of the clock tree.

=========================  =====
Cell                       Count
=========================  =====
INVx2_ASAP7_75t_R          2
NAND2x1_ASAP7_75t_R        2
NOR2x1_ASAP7_75t_R         2
AO22x1_ASAP7_75t_R         1
OAI21xp5_ASAP7_75t_R       1
BUFx4_ASAP7_75t_R          1
DFFHQNx1_ASAP7_75t_R       1
TIELOx1_ASAP7_75t_R        1
=========================  =====

A metal-only fix takes a spare's inputs off the tie net and connects them
and its output in the metal layers. The 264 spare cells count in the top's
utilization and cell count.

11. Production test
===================

11.1 Procedure
--------------

A core is tested in three steps, each from its own files of the hand-off.

1. Memory BIST through the TAP, with the functional clocks and test_mode
   low, as section 5.2 gives it. A passing block reads BIST_STATUS as
   0x00FF. The BIST also tests the SRAM pins and the collar muxes' legs
   that scan cannot reach.
2. Stuck-at patterns (patterns/miyako_uoc_stuck_at.stil.gz).
3. Transition patterns (patterns/miyako_uoc_transition.stil.gz).

Each pattern set starts with its chain test, which shifts the repeating
sequence 0011 through all 72 chains and back out with scan_en high and no
capture pulse. A core that fails the chain test has a broken chain, and
the logic patterns that follow would only repeat that failure.

The scan steps hold test_mode high and trst_n low through the whole test,
and pclk and tck low, so the TAP stays in Test-Logic-Reset and one clock
(clk) shifts and captures every scanned flop. No pin holds the BIST select,
since each partition takes it from a scan cell. Each pattern shifts its
load in at 100 MHz with scan_en high while the previous pattern's response
is shifted out, sets the inputs that it forces, lowers scan_en and applies
the capture pulses. A stuck-at pattern measures the outputs before one
capture pulse at the shift rate, with presetn free and rst_n high. A transition
pattern applies two clk pulses 952 ps apart (launch and capture), with
rst_n high and presetn free. It changes the lookup and fill inputs at the
launch pulse, within their input budgets, and measures lookup_ready,
fill_ready and the uop outputs between the pulses, within their output
budgets. In the core's system the neighbours' scanned flops on clk drive
and capture these ports at speed, and a tester that applies the block's
own patterns must do the same. Both sets hold apb_psel and apb_paddr low.
The
pin states of both sets are those of the MIYAKO-UOC design specification,
section 13.5, and the files' procedures and timing tables state them for
the tester.

11.2 Pattern files
------------------

Each STIL file (IEEE 1450) holds the signals, the 72 scan chains with their
lengths, cells and inversions, the shift and capture timing, the
load_unload and capture procedures, the chain test, and every pattern's
load, forced inputs, measured outputs and expected unload. An expected bit
that depends on an unknown value is X. Chains shorter than the top's are
padded at the start of the load, so every chain ends its shift on the same
cycle. The manifest of the hand-off lists both files with their sha256,
and the view check reads them back against the pattern generator's files.

The patterns are generated for the final netlists of one layout and are
valid for that layout only.

11.3 Coverage and tester time
-----------------------------

The targets are 98% stuck-at and 90% transition test coverage, flat and at
each level. Test coverage counts the faults that only the BIST reaches as
detected where a fault simulation of the BIST run shows them detected, as
the MIYAKO-UOC design specification, sections 13.7 and 13.8, defines it.
The figures that revision 2.0 is compared with are those of release 1.2
(run scan_patterns_1_2, record runs/scan_patterns.rst), listed below as
test coverage over the uncollapsed faults.

==========  ========  ==============  ==========  ==========  =========
Set         Patterns  Test coverage   Top         Partitions  Tester
                      (target)                                time
==========  ========  ==============  ==========  ==========  =========
stuck-at    7,465     75.04% (98%)    95.42%      64.01%      80.42 ms
transition  5,798     40.51% (90%)    60.62%      29.42%      62.47 ms
==========  ========  ==============  ==========  ==========  =========

The tester time is that of 1,075 shift cycles a pattern at 100 MHz, which
the top's chains set. In revision 2.0 the top's chains are estimated at
1,077 flops, so a pattern takes about the same time, and the pattern count
sets the tester time.

12. Known limits
================

The block is not signed off. The partition's whole sign-off run
(way_route_m6) ends in SIGNOFF PASS. The whole sign-off of the release 1.1
top (eco_1_1) passed 29 checks and left DRC rule M4.W.3 open, as that of
release 1.0 (top_close_3) did. Setup (+18.1 ps) and hold (+15.3 ps) pass
over all modes and corners, and the IR drop passes (section 7.3). The known
limits are listed
below with their figures and the run that gave each.

=====================  ==============================================  ==========================
Item                   Figure                                          Run
=====================  ==============================================  ==========================
size                   8,678 synthesized cells a partition against     way_route_m6 and
                       the planned 28,000, 38,881 at the top, about    top_close_3, record
                       108,305 in all (38,881 + 8 x 8,678) against     "Trial synthesis"
                       about 260,000. WAYS is 8, the largest
                       accepted value.
DRC rule M4.W.3        837 markers at the top in the windows drawn,    top_close_3, open
                       all M4 shapes of the partitions' supply vias    ('tool:' row), record
                       inside the SRAMs' M4 supply pins, which the     "Top level, closure
                       deck leaves empty at the top. In the            runs", sections 6 and 8
                       partition's own run DRC passes. make
                       drc-markers-top stands in and passes on all
                       837 markers.
DRC coverage           the deck ran on 198 of the top's 988 windows    top_close_3 and
                       and on 36 of the partition's 96                 way_route_m6, sign-off
                                                                       reports
setup margin           +18.1 ps at the top in sign-off and +3.1 ps in  eco_1_1, record "Release
                       flat timing at SS (func, capture and bist) on   1.1 ECO run"; top_close_3,
                       release 1.1; +16.6 and +3.7 ps on release 1.0.  records "Top level,
                       The worst flat path runs on the fill bus from   closure runs", sections 2
                       the compaction engine to way 7 through three    and 7, and "Flat timing
                       partitions' feed-throughs, and the              checks"
                       partitions' timing views leave out about 12 ps
                       of derate on it (section 8.1).
SRAM models            one-corner abstract timing and estimated        all runs
                       power, so the timing through the SRAMs, the
                       insertion delay, the power and the IR drop are
                       estimates
BIST diagnosis         one fail bit a way, no failing macro or         RTL of the BIST
                       address, solid backgrounds only                 controller
IDCODE                 0x00000001, the same in every copy              RTL of the TAP
scan coverage          release 1.2: stuck-at test coverage 75.04%      scan_patterns_1_2, record
                       against 98%, transition 40.51% against 90%      "Production scan patterns,
                       (section 11.3). Revision 2.0's patterns are     release 1.2"
                       graded once its layouts are routed. The TAP's
                       faults stay AU until its functional sequence
                       is fault-simulated.
=====================  ==============================================  ==========================

The glitch power is not measured, and the flat timing does not time the
clock pins behind the partitions' clock gates in shift (section 8.3).
