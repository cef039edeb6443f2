# ==========================================================================
# spef.tcl : extracted parasitics of a routed database
# ==========================================================================
#
# Environment: PLATFORM_DIR, CORNER, IN_DB, OUT_SPEF. The extraction rules
# are the kit's one set, so one file serves every corner.

source [file dirname [info script]]/liberty.tcl
read_db $::env(IN_DB)
set rules $platform_dir/rcx_patterns.rules
flow_extract_for_spef $rules
write_spef $::env(OUT_SPEF)
