# ==========================================================================
# liberty.tcl : cell and SRAM timing views of one or more corners
# ==========================================================================

# CORNER is SS, TT or FF, or a list of them for repair at several corners.
# The SRAM views have one corner only, so each corner reads the same file.
set platform_dir $::env(PLATFORM_DIR)
set corners      $::env(CORNER)
set corner       [lindex $corners 0]
set lib_dir      $platform_dir/lib/NLDM

set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner_name $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner_name]
  }
  foreach vt {RVT LVT SLVT} {
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz
    read_liberty {*}$corner_option $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
  }
  foreach sram {fakeram7_64x256 fakeram7_64x28} {
    read_liberty {*}$corner_option $lib_dir/$sram.lib
  }
}

# Cells barred from repair
# The weakest drives crowd the pins, scan flops and clock gates come only from
# the netlist and the scan scripts, and SLVT is left to synthesis, which owns
# the share of low-threshold cells.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_SL}

# Steps beyond OpenROAD's commands (track alignment, evening out a clock
# tree, repair on detailed routes) are procedures of the tool set-up in
# tools/, loaded from the path that its make include exports
if {![info exists ::env(PNR_HOOKS)] || ![file readable $::env(PNR_HOOKS)]} {
  error "PNR_HOOKS names no readable file; run the layout from make"
}
source $::env(PNR_HOOKS)
