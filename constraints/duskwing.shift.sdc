# ----------------------------------------------------------------------------
# duskwing.shift.sdc : scan shift constraints of the top
# ----------------------------------------------------------------------------

# ============================================================================
# clk_shift
# ============================================================================

create_clock -name clk_shift -period 10000 [get_ports clk]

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

# test_mode holds the AXI clock gate open and bypasses the reset
# synchronizers. scan_en is timed from its input delay and held nowhere, so
# its paths to every SE pin and the D paths of the capture cycle are timed on
# the shift clock.
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Port electrical
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Ports on clk_shift
# ============================================================================

# The tester drives and samples every pin at a quarter of the shift period.
set shift_outside [at_mean_arrival clk_shift]
set shift_inputs  [get_ports -filter "direction == input" {tx_* rx* axi_* clk_axi_en scan_en scan_in*}]

set_input_delay {*}$shift_outside -max 2500 $shift_inputs
set_input_delay {*}$shift_outside -min 0    $shift_inputs

set_output_delay {*}$shift_outside -max 2500 [all_outputs]
set_output_delay {*}$shift_outside -min 0    [all_outputs]

# ============================================================================
# Resets
# ============================================================================

# test_mode passes both reset pins around their synchronizers, straight to
# the stations and the register file. Every path from each pin, bypass and
# synchronizer reset pins alike, keeps the functional bound, and hold is not
# checked because the reset is held for many shift cycles around capture.
set_max_delay -ignore_clock_latency 904.22  -from [get_ports rst_core_n]
set_max_delay -ignore_clock_latency 1808.44 -from [get_ports rst_axi_n]
set_false_path -hold -from [get_ports {rst_core_n rst_axi_n}]
