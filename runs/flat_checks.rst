.. ==========================================================================
.. flat_checks.rst : record of two faults of the flat timing check
.. ==========================================================================

====================
Flat timing checks
====================

The flat timing of the release layouts (top_close_3 with way_route_m6 in
runs/runs.csv) was run again after two faults of the flat check itself
were mended. The netlists and parasitics are those of release 1.0, and
both levels' layouts are unchanged. Each section gives the fault, the fix
and the figures before and after.

1. Couplings on the partition's port nodes
==========================================

``read_spef -path`` drops every coupling capacitor whose first node is a
port node of the partition's SPEF, and it keeps the ground capacitor on
that node. The net from rebuffer52957 into g_way[0].u_way/wr_count_in[2]
read 9.234 fF of wire in the flat run, against 0.500 fF in the top's SPEF
and 9.181 fF in the partition's D_NET. The four couplings on the port node
(0.447 fF) were missing. The partition's SPEF holds 3,672 such couplings
at its 1,904 ports, 312.3 fF in all, so the nets at the pins of the eight
copies read 2.5 pF short.

The flat runs now read build/uoc_way/flat.spef, which
scripts/spef_ground_ports.py writes from the partition's SPEF with every
such coupling added to the ground capacitor of its port node. Every net
keeps its total. The flat script also sums the wire capacitance of the
12,238 nets at the partitions' pins and compares it with the D_NET totals
of both SPEFs, and the gate fails where the two differ by more than 1 fF.
The figures at func SS are listed below.

==============================================  ===========  ===========
Figure, func, SS                                Before       After
==============================================  ===========  ===========
worst setup (wr_uop[409] to g_way[7]            +3.82 ps     +3.68 ps
u_write.beat_uop[153])
through g_way[3] wr_count_in[2] to              +8.66 ps     +4.28 ps
u_write.beat_mask[0]
wire at g_way[0] wr_count_in[2]                 9.234 fF     9.681 fF
wire on the nets at partition pins              91,938.2 fF  94,436.5 fF
(SPEF totals 94,436.5 fF)
==============================================  ===========  ===========

The worst path hardly moves, but the path through wr_count_in[2] loses
4.4 ps, so the flat margin along the fill and request chains is thinner
than the release reports showed. Other paths were not compared one by one.
Every mode still meets setup and hold (section 3).

2. Insertion delay by clock
===========================

The script took ``all_registers -clock_pins -edge_triggered -clock
core_clk``. In func and bist that list also holds the 144 clock pins of
the APB registers and their synchronizers, which the test clock mux
connects to pclk, so only apb_clk reaches them. Their arrival property
then read the apb_clk arrival, and the reported earliest arrival (109.0
ps) and spread (295.9 ps) mixed two asynchronous clocks. The check for
unreached pins could not see such a pin either, because it had an
arrival.

Each register and SRAM clock pin is now counted under the clocks that its
clocks property holds, and the insertion delay is reported for every
clock of the mode. A register on the falling edge (six TAP registers on
tck) counts from that edge. The gate holds the 650 ps cap on core_clk at
SS, prints the other clocks as figures, and fails where the pins counted
under the clocks and those that no clock reaches do not add up to the
24,170 register and SRAM clock pins. The figures at func SS are listed
below.

==============================  ==================  ==================
Figure, func, SS                Before              After
==============================  ==================  ==================
core_clk pins                   24,084              23,940
core_clk latest, earliest       404.9 ps, 109.0 ps  404.9 ps, 354.2 ps
core_clk spread                 295.9 ps            50.7 ps
apb_clk, 144 pins               not reported        109.0 to 113.5 ps
tck, 86 pins                    not reported        179.4 to 186.3 ps
==============================  ==================  ==================

3. Figures of the eight runs
============================

make flat (two runs at a time, 9 minutes 40 seconds) passed all 52 items.
Setup and hold are listed below, with the insertion delay of each clock
(late arrivals with derate, least to most, in ps).

=======  ======  ==========  =========  ==============  ==============  ==============
Mode     Corner  Setup       Hold       core_clk        apb_clk         tck
=======  ======  ==========  =========  ==============  ==============  ==============
func     SS      +3.7 ps     +43.3 ps   354.2 to 404.9  109.0 to 113.5  179.4 to 186.3
func     FF      +237.3 ps   +10.5 ps   212.6 to 246.4  60.1 to 63.3    108.6 to 115.3
shift    SS      +1367.7 ps  +45.8 ps   354.2 to 404.9  no clock        179.4 to 186.3
shift    FF      +1676.8 ps  +15.6 ps   212.6 to 246.4  no clock        108.6 to 115.3
capture  SS      +3.7 ps     +43.3 ps   354.2 to 404.9  no clock        179.4 to 186.3
capture  FF      +237.2 ps   +10.5 ps   212.6 to 246.4  no clock        108.6 to 115.3
bist     SS      +3.7 ps     +43.3 ps   354.2 to 404.9  109.0 to 113.5  179.4 to 186.3
bist     FF      +237.3 ps   +10.5 ps   212.6 to 246.4  60.1 to 63.3    108.6 to 115.3
=======  ======  ==========  =========  ==============  ==============  ==============

core_clk reaches 23,940 pins in func and bist and 24,084 in shift and
capture, apb_clk 144 and tck 86. No pin is left unreached in any mode.
These figures rest on the SRAMs' one-corner model and are estimates.

4. Bad inputs
=============

make flat-bad fails the check on each of the inputs listed below.

============================================  ==============================
Input                                         Item that fails
============================================  ==============================
partition SPEF with R_UNIT in kilo-ohms       flow_flat_func_SS_setup
partition SPEF as extracted (build/uoc_way/   flow_flat_func_SS_pin_caps
final.spef)
shift log with 14,616 clock pins unreached    flow_flat_shift_SS_sinks
func log with the 144 APB clock pins also     flow_flat_func_SS_clocks
under core_clk (tests/cases/
flat_apb_pins_on_core_clk.sed)
============================================  ==============================

The run on the partition's SPEF as extracted printed::

    PASS flow_flat_func_SS_setup: worst 3.8 ps, total 0.0 ps
    FAIL flow_flat_func_SS_pin_caps: wire capacitance on the 12238 nets at partition pins 91938.2 fF as read, 94436.5 fF in the SPEF totals (tolerance 1 fF)

5. Not checked
==============

The TT corner is not part of make flat, and the sign-off command was not
run again. The gate holds the cap on core_clk alone, and apb_clk and tck
are printed as figures, far below it. A pin counted under a wrong clock in
place of its own would not show in the gate's count, but the script rules
that out by reading each pin's clocks property.
