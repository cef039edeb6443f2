# ==========================================================================
# pins.tcl : uoc_way pins from the committed pin order
# ==========================================================================

set build build/uoc_way
set_thread_count $::env(THREADS)

set pin_order flow/uoc_way/pin_order.csv
if {[info exists ::env(PIN_ORDER)]} {
  set pin_order $::env(PIN_ORDER)
}
set out_db $build/4_pins.odb
if {[info exists ::env(OUT_DB)]} {
  set out_db $::env(OUT_DB)
}

source flow/common/liberty.tcl
source flow/common/pin_order.tcl
read_db $build/3_pdn.odb

# --------------------------------------------------------------------------
# Pin order
# --------------------------------------------------------------------------

set rows [read_pin_order $pin_order]
lassign [pin_order_mismatch $rows] missing unknown
if {[llength $missing] > 0 || [llength $unknown] > 0} {
  error "pins: $pin_order has [llength $missing] ports without a row ([lrange $missing 0 4])\
    and [llength $unknown] rows that name no port ([lrange $unknown 0 4])"
}

dict for {port row} $rows {
  place_ordered_pin $port $row
}
puts "pins: [dict size $rows] pins placed from $pin_order"

write_db $out_db
