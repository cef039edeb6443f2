# ==========================================================================
# pins.tcl : miyako_uoc pins from the committed pin order
# ==========================================================================

source [file dirname [info script]]/setup.tcl
source $flow_dir/../common/pin_order.tcl

set pin_order $flow_dir/pin_order.csv
if {[info exists ::env(PIN_ORDER)]} {
    set pin_order $::env(PIN_ORDER)
}

read_db $::env(IN_DB)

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

write_db $out_dir/2_pins.odb
