# ----------------------------------------------------------------------------
# duskwing.func.sdc : functional mode constraints of the top
# ----------------------------------------------------------------------------

# ============================================================================
# clk_core
# ============================================================================

create_clock -name clk_core -period 904.22 [get_ports clk]

# ============================================================================
# clk_axi
# ============================================================================

# The clock generator raises clk_axi_en in every second cycle, so the gate
# passes the rising edges 1, 3, 5 of clk_core and clk_axi rises on edge 1.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins *u_axi_clock_gate*/GCLK]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Margins
# ============================================================================

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM views exist only at the typical corner, so they take twice the derate.
set typical_only [get_lib_cells -quiet {*/fakeram7_256x32 */fakeregfile_64x64}]
if {[llength $typical_only]} {
    set_timing_derate -cell_delay -early 0.90 $typical_only
    set_timing_derate -cell_delay -late 1.10 $typical_only
}

# ============================================================================
# Mode
# ============================================================================

# Test mode and scan shift are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Port electrical
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Sample links on clk_core
# ============================================================================

set core_outside [at_mean_arrival clk_core]

set_input_delay {*}$core_outside -max 360 [get_ports tx_*]
set_input_delay {*}$core_outside -min 0   [get_ports tx_*]

set_input_delay {*}$core_outside -max 405 [get_ports rx*]
set_input_delay {*}$core_outside -min 0   [get_ports rx*]

set_output_delay {*}$core_outside -max 450 [get_ports cancel*]
set_output_delay {*}$core_outside -min 0   [get_ports cancel*]

# ============================================================================
# AXI clock enable
# ============================================================================

# clk_axi_en feeds the gate's enable directly. Its budget counts from the
# mean arrival at the port registers like every other input. The gate's own
# clock arrives about 240 ps before that mean (run P19), which still leaves
# the enable about 200 ps of setup slack at SS.
set_input_delay {*}$core_outside -max 405 [get_ports clk_axi_en]
set_input_delay {*}$core_outside -min 0   [get_ports clk_axi_en]

# ============================================================================
# AXI4-Lite on clk_axi
# ============================================================================

set axi_outside [at_mean_arrival clk_axi]
set axi_inputs  [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]

set_input_delay {*}$axi_outside -max 810 $axi_inputs
set_input_delay {*}$axi_outside -min 0   $axi_inputs

set_output_delay {*}$axi_outside -max 810 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# ============================================================================
# Resets
# ============================================================================

# Both resets are asserted without a clock and released through two-stage
# synchronizers, so every path from each pin is bounded to one period of the
# clock that releases it instead of a port delay. Hold is not checked because
# the synchronizer resamples the release. The test bypass is held off here by
# test_mode and is bounded in the shift constraints.
set_max_delay -ignore_clock_latency 904.22  -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1808.44 -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]

# ============================================================================
# Scan on clk_core
# ============================================================================

# The chain ends are timed as data pins in this mode too, since the partition
# views carry their scan arcs whatever scan_en holds. scan_en and test_mode
# are held by case analysis here and get no delay. The shift constraints time
# scan_en to every SE pin.
set_input_delay {*}$core_outside -max 405 [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0   [get_ports scan_in*]

set_output_delay {*}$core_outside -max 450 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0   [get_ports scan_out*]
