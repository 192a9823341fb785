# -----------------------------------------------------------------------------
# canceller_slice.func.sdc : canceller slice, functional mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk_core -period 904.22 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# =============================================================================
# Derating
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# =============================================================================
# Mode
# =============================================================================

# Scan shift is off in the functional mode: scan flops take D and the clock
# gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# The partition keeps 200 ps of each cycle at its ports, counted from the
# mean clock arrival at its port registers. The top owns the rest.
#
# The top drives every input from a register of its own or of another
# partition, and delivers it no earlier than 20 ps after that mean at any
# corner, less than the 22.9 ps that the fastest scan flop takes from clock
# to output at FF into its least load. The partition's hold buffers cover
# only the rest. The top's own checks time each input against the
# partition's view, which is written from a zero input delay (run P50: with
# no such share, the input paths held 5 ps too little at FF and came within
# 1 ps of setup at SS).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_core]
set budget  704.22
set earliest 20

# Reference link
set_input_delay {*}$outside -max $budget [get_ports {ref_valid ref_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {ref_valid ref_data[*]}]

# Receive link
set_input_delay {*}$outside -max $budget [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$outside -min $earliest [get_ports {rx_valid rx_data[*]}]

# Cancelled link
set_output_delay {*}$outside -max $budget [get_ports {cancel_valid cancel_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {cancel_valid cancel_data[*]}]

# Configuration, status and reset station
set_input_delay  {*}$outside -max $budget [get_ports {cfg_* rst_n}]
set_input_delay  {*}$outside -min $earliest [get_ports {cfg_* rst_n}]
set_output_delay {*}$outside -max $budget [get_ports stat_running]
set_output_delay {*}$outside -min 0       [get_ports stat_running]

# Scan chain ends, linked through the top in this mode too
set_input_delay  {*}$outside -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min $earliest [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
