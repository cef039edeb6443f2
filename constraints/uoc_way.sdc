# ============================================================================
# uoc_way.sdc : way partition constraints, shared by all modes
# ============================================================================

# The mode file sets mode, core_period and the case analysis before this file.
# One file serves every copy, so each budget is that of the worst position in
# the row, as derived in the design specification (Timing budgets).

# ----------------------------------------------------------------------------
# Budgets (ps)
# ----------------------------------------------------------------------------

set chain_arrival       670
set chain_feed_through  140
set select_remaining    670
set select_feed_through 150
set control_arrival     390
set control_remaining   380
set scan_budget         [expr {0.4 * $core_period}]

# ----------------------------------------------------------------------------
# core_clk
# ----------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28}]

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# Timing views are written with port_drivers 0, because a driver on clk
# would count into every arc of the view.
# The select chain inputs are driven at the top by the sel_*_out port
# buffer of the partition to the west (LVT BUFx4 or larger, as the partition
# flow places it) across a 12 um channel, or by tie cells in the west-most
# copy; they take that buffer as their driver. Every other input keeps the
# weaker RVT BUFx2.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports sel_*_in]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# ----------------------------------------------------------------------------
# Request chain and fill bus (west edge to east edge)
# ----------------------------------------------------------------------------

set chain_inputs  [get_ports {req_*_in wr_*_in}]
set chain_outputs [get_ports {req_*_out wr_*_out}]

set_input_delay {*}$outside -max $chain_arrival $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs

# The buses pass through on buffers alone, and the bound holds at every
# position in the row. The feed-through's 140 ps count from the arrival at
# the partition's pins, which the input delay alone does not give: the timer
# adds the reference register's late clock arrival, which
# -ignore_clock_latency does not remove, and the driving cell's delay into
# the pin, which the neighbour's own feed-through already holds. The bound
# is therefore counted from the latest arrival at the cells behind each
# chain input, and the earliest of these is taken, so that no input gets
# more than its 140 ps. A tool that cannot time during the SDC falls back
# to the input delay.
set pin_arrival {}
foreach port $chain_inputs {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[catch {expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}} arrival]} {
      continue
    }
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
}
if {$pin_arrival eq ""} {
  set pin_arrival $chain_arrival
}
set_max_delay -ignore_clock_latency [expr {$pin_arrival + $chain_feed_through}] \
  -from $chain_inputs -to $chain_outputs

# ----------------------------------------------------------------------------
# Select chain (west edge to east edge)
# ----------------------------------------------------------------------------

set select_inputs  [get_ports sel_*_in]
set select_outputs [get_ports sel_*_out]

# The way output register drives the chain, which then crosses up to three
# more partitions and the east column to the micro-op output register.
set_output_delay {*}$outside -max $select_remaining $select_outputs
set_output_delay {*}$outside -min 0 $select_outputs

# The line from the west passes one 2:1 stage. The inputs carry no input
# delay, so the bound is the feed-through plus the output delay it ends on.
set_max_delay -ignore_clock_latency [expr {$select_feed_through + $select_remaining}] \
  -from $select_inputs -to $select_outputs

# ----------------------------------------------------------------------------
# Control edge (middle channel)
# ----------------------------------------------------------------------------

set control_inputs  [get_ports {rst fill_en bist_start test_mode}]
set control_outputs [get_ports {hit bist_done bist_fail}]

set_input_delay {*}$outside -max $control_arrival $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $control_remaining $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set_input_delay  {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$outside -min 0            [get_ports scan_in*]

# Every chain ends on a lockup latch that is open while clk is low, so
# scan_out changes after the falling edge and is strobed against it.
set_output_delay {*}$outside -clock_fall -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -clock_fall -min 0            [get_ports scan_out*]
