# ==========================================================================
# cts.tcl : core clock tree from the south pin
# ==========================================================================

source [file dirname [info script]]/setup.tcl

read_db $::env(IN_DB)
read_sdc $::env(SDC)
source $flow_dir/rc.tcl
source $flow_dir/../common/report.tcl
source $flow_dir/clock_report.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The platform prices clock wires at 51 ohm/um. The trunk and the branches
# along the middle channel run on M5 and above (19 ohm/um and less).
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Regions and blockages
# --------------------------------------------------------------------------

# The tree builder keeps out of exclusive regions and blockages, which would
# bar it from the centre channel, the middle channel and the east column.
# Every cell is legal by now, so the fences have done their work.
foreach blockage [$block getBlockages] { odb::dbBlockage_destroy $blockage }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------

# Built in capture mode, where the APB test clock mux passes clk, so the APB
# registers are balanced with the core tree. The partitions' clk pins count
# with the clock tree path of their timing view, and the top's registers are
# balanced to the partitions' own registers.
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
flow_clock_tree BUFx12f_ASAP7_75t_L $clock_buffers 25
report_cts -out_file $out_dir/reports/cts.rpt

estimate_parasitics -placement
flow_even_clock_tree 25
detailed_placement
check_placement -verbose
global_connect

# The spare flops join their groups as dont_touch once the tree is built
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
        incr spare_flops
    }
}
puts "Spare flops held: $spare_flops"

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_tree $out_dir/reports/clock_tree.rpt $::env(UOC_WAY_VIEWS)/uoc_way_$corner.lib

write_db $out_dir/9_cts.odb
