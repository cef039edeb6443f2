# ==========================================================================
# pdn.tcl : uoc_way power grid up to M6
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

source flow/common/liberty.tcl
read_db $build/2_macros.odb

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# Rails on M1, doubled on M2, straps on M5 every 5.4 um (100 sites, 20
# rows) and on M6 every 2.7 um. The M6 straps are the supply pins that the
# top reaches from its M7 straps, and their pitch is halved so that the
# current of the small SRAMs runs no more than 1.35 um on M5 to a pin.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4 -offset 0.270
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.540
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Their supply pins are M4 stripes. With the core straps alone crossing a
# 64x28 SRAM three times, its drop reached 2% of the supply against the 0.4%
# that the partition is given. M5 straps therefore run over every SRAM five
# times as densely, wider over the small ones, and take the current up to M6.
define_pdn_grid -name data_srams -voltage_domains CORE -macro \
  -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid data_srams -layer M5 -width 0.120 -spacing 0.072 -pitch 1.08 -offset 0.270
add_pdn_connect -grid data_srams -layers {M4 M5}
add_pdn_connect -grid data_srams -layers {M5 M6}

define_pdn_grid -name small_srams -voltage_domains CORE -macro \
  -cells fakeram7_64x28 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid small_srams -layer M5 -width 0.408 -spacing 0.132 -pitch 1.08 -offset 0.270
add_pdn_connect -grid small_srams -layers {M4 M5}
add_pdn_connect -grid small_srams -layers {M5 M6}

pdngen

write_db $build/3_pdn.odb
