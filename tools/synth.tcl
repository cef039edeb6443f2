# ============================================================================
# synth.tcl : synthesis of one level at the slow corner
# ============================================================================

# Arguments: level, WAYS, then the RTL files.
set level [lindex $argv 0]
set ways  [lindex $argv 1]
set files [lrange $argv 2 end]
set out   [expr {[info exists ::env(SYNTH_OUT)] ? $::env(SYNTH_OUT) : "build/$level"}]
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# RVT comes first: it sets the units, and it alone gives the flops, latches
# and clock gates. LVT and SLVT add only logic and buffers.
set libraries [list $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libraries $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}

# The SRAM views are typical only and count in ns and pF, so they go last.
lappend libraries $lib_dir/fakeram7_64x256.lib $lib_dir/fakeram7_64x28.lib
read_liberty $libraries

read_lef [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef \
  $platform/lef/fakeram7_64x28.lef]
flow_source $platform/setRC.tcl

# Port budgets count from the mean clock arrival at the registers, so the
# estimate puts no clock tree between a port and its registers.
set_layout_estimate -figures {latency 0}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every flop must have a scan twin, so all plain rising flops map to
# DFFHQNx1 (SDFHx1) and falling ones to DFFLQNx1 (SDFLx1). Scan flops,
# lockup latches and clock gates come from the RTL or the scan step only.
# The weak xp cells are barred as in the kit's own flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQNx2_* DFFLQNx3_*
  SDF* DHL* DLL* ICG*
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, so that the sign-off comparison
# with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$level eq "miyako_uoc"} {
  read_rtl -top miyako_uoc -parameter WAYS=$ways -blackbox uoc_way -ignore_assertions $files
} else {
  read_rtl -top $level -ignore_assertions $files
}

read_sdc -read_dir /opt/signoff constraints/${level}_func.sdc
# The top's fill pipe gets tighter budgets in synthesis alone
if {$level eq "miyako_uoc"} {
  read_sdc constraints/miyako_uoc_synth.sdc
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -stages $out/stages

report_results                 > $out/synth_results.txt
report_estimate -path_count 4  > $out/synth_paths.txt
report_cell_usage              > $out/synth_cells.txt
report_checks -path_count 20   > $out/synth_checks.txt

write_netlist $out/synth.v

# ----------------------------------------------------------------------------
# Constraints for layout
# ----------------------------------------------------------------------------

# The functional mode file, with the shared file that it sources written
# in its place, so that the copy stands alone.
proc inline_sdc {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set result {}
  foreach line [split $text \n] {
    if {[regexp {^source \[file join \[file dirname \[info script\]\] (\S+)\]$} $line -> name]} {
      append result [inline_sdc [file join [file dirname $path] $name]]
    } else {
      append result $line \n
    }
  }
  return $result
}

set channel [open $out/synth.sdc w]
puts -nonewline $channel [inline_sdc constraints/${level}_func.sdc]
close $channel
