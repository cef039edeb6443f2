# ============================================================================
# miyako_uoc.sdc : top-level constraints, shared by all modes
# ============================================================================

# The mode file sets mode, core_period, test_mode and the case analysis
# before this file. Port budgets are the specification's.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set apb_period 10000
set tck_period 40000

create_clock -name core_clk -period $core_period [get_ports clk]
create_clock -name tck      -period $tck_period  [get_ports tck]

# In test mode the APB clock mux selects clk, so the APB registers are
# core_clk registers and pclk clocks nothing.
if {!$test_mode} {
  create_clock -name apb_clk -period $apb_period [get_ports pclk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set tck_outside  [at_mean_arrival tck]

# ----------------------------------------------------------------------------
# Lookup (core_clk)
# ----------------------------------------------------------------------------

set lookup_budget 430

set_input_delay  {*}$core_outside -max $lookup_budget [get_ports {lookup_valid lookup_addr*}]
set_input_delay  {*}$core_outside -min 0              [get_ports {lookup_valid lookup_addr*}]
set_output_delay {*}$core_outside -max $lookup_budget [get_ports lookup_ready]
set_output_delay {*}$core_outside -min 0              [get_ports lookup_ready]

# ----------------------------------------------------------------------------
# Fill (core_clk)
# ----------------------------------------------------------------------------

set fill_budget 380
set fill_inputs [get_ports {fill_valid fill_addr* fill_uop* fill_offset* fill_eoi* fill_count* fill_end}]

set_input_delay  {*}$core_outside -max $fill_budget $fill_inputs
set_input_delay  {*}$core_outside -min 0            $fill_inputs
set_output_delay {*}$core_outside -max $fill_budget [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0            [get_ports fill_ready]

# ----------------------------------------------------------------------------
# Micro-ops (core_clk)
# ----------------------------------------------------------------------------

set uop_budget 475

set_output_delay {*}$core_outside -max $uop_budget [get_ports uop_*]
set_output_delay {*}$core_outside -min 0           [get_ports uop_*]

# ----------------------------------------------------------------------------
# APB (apb_clk, or core_clk in test mode)
# ----------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]

if {!$test_mode} {
  set apb_outside [at_mean_arrival apb_clk]
  set apb_budget  4000
} else {
  set apb_outside $core_outside
  set apb_budget  [expr {0.4 * $core_period}]
}

set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# ----------------------------------------------------------------------------
# TAP (tck)
# ----------------------------------------------------------------------------

set tap_budget [expr {0.4 * $tck_period}]

set_input_delay  {*}$tck_outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -min 0           [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -max $tap_budget [get_ports tdo]
set_output_delay {*}$tck_outside -min 0           [get_ports tdo]

# ----------------------------------------------------------------------------
# Scan (core_clk)
# ----------------------------------------------------------------------------

set scan_budget [expr {0.4 * $core_period}]

set_input_delay  {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}$core_outside -min 0            [get_ports scan_in*]

# Every chain ends on a lockup latch that is open while clk is low, so
# scan_out changes after the falling edge and is strobed against it.
set_output_delay {*}$core_outside -clock_fall -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -clock_fall -min 0            [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and enters the core_clk reset synchronizer, or the
# core logic directly in test mode. Bound it by one core_clk period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous and enters the APB reset synchronizer, whose clock
# is core_clk in test mode. Bound it by one period of that clock.
if {!$test_mode} {
  set presetn_bound $apb_period
} else {
  set presetn_bound $core_period
}
set_max_delay -ignore_clock_latency $presetn_bound -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# trst_n resets the TAP asynchronously and has no clock of its own. Bound
# it by the TAP pin budget.
set_max_delay -ignore_clock_latency $tap_budget -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Every crossing ends on a two-flop synchronizer, or on a register that a
# synchronized handshake enables. Each is bounded by one core_clk period, so
# no crossing takes longer than a cycle of the fastest clock.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# BIST RUN from the TAP to its core_clk synchronizer.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

if {!$test_mode} {
  # Acknowledges, status and the counter snapshot into the APB domain.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

  # Enable and command requests into their core_clk synchronizers.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
}
