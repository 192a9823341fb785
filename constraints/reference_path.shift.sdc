# -----------------------------------------------------------------------------
# reference_path.shift.sdc : reference partition, scan shift mode
# -----------------------------------------------------------------------------

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk_shift -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk_shift]
set_clock_uncertainty -hold  8  [get_clocks clk_shift]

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

# The delay line SRAM has only a typical view, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# =============================================================================
# Mode
# =============================================================================

# scan_en is timed from its input delay below and held nowhere. With it held
# at 1, OpenSTA passes no clock edge through the gates and times no path into
# an SE pin. The D paths of the capture cycle are timed on the shift clock too.

# =============================================================================
# Port environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================

# Half of the shift period is left outside at every port. Inputs that the
# top drives from a register come no earlier than 20 ps after the mean
# clock arrival, as in the functional mode; scan_en comes from the block's
# pin through the top's buffers, with no share.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk_shift]
set budget  5000
set earliest 20

# Scan chain ends and enable
set_input_delay  {*}$outside -max $budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports scan_en]
set_input_delay  {*}$outside -min $earliest [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]

# Functional ports keep toggling during shift and are timed on the shift
# clock, so that no endpoint is left without a constraint.
set functional_inputs  [get_ports {tx_valid tx_data[*] cfg_* rst_n}]
set functional_outputs [get_ports {ref_valid ref_data[*] stat_running}]
set_input_delay  {*}$outside -max $budget $functional_inputs
set_input_delay  {*}$outside -min $earliest $functional_inputs
set_output_delay {*}$outside -max $budget $functional_outputs
set_output_delay {*}$outside -min 0       $functional_outputs
