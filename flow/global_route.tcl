# -----------------------------------------------------------------------------
# global_route.tcl : global route, repair on its parasitics, antennas
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/4_cts.odb
read_corners {SS FF}
set ::clock_tree_built 1
set_wire_models
set_cell_choice
set_layers

set reports $::env(BUILD)/reports
file mkdir $reports

# =============================================================================
# Global route
# =============================================================================

set_global_routing_layer_adjustment M2-M5 0.25

# At the top, M6 and M7 carry the long buses over the partitions and serve
# no cell pins, so the router may fill them
if {$::env(ROUTING_TOP) eq "M7"} {
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.05
}
# The top's north corridor still overflows on M2, M4 and M6 where the
# configuration bus meets the partitions' north pins, so its route goes on
# with the overflow left to the detailed router, which reports what remains.
# Fifty rounds there had not cleared it after twenty minutes, so the top
# stops at ten.
set congestion {-congestion_iterations 50}
if {$::env(ROUTING_TOP) eq "M7"} {
  set congestion {-congestion_iterations 10 -allow_congestion}
}
pin_access
global_route -verbose {*}$congestion \
  -congestion_report_file $reports/5_1_congestion.rpt

# =============================================================================
# Repair on global-route parasitics
# =============================================================================

# The constraints come after the route's parasitics, since the port budgets
# pick their reference register from the clock arrivals
estimate_parasitics -global_routing
read_constraints func
free_scan_enable
repair_design

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $reports/5_1_congestion_design.rpt

# At the top this repair took 27 minutes over the clock tree's repair and
# left hold misses all the same, so a level may leave it to sign-off
if {$::env(GRT_REPAIR)} {
  estimate_parasitics -global_routing
  repair_timing -setup -skip_last_gasp -max_utilization 85
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 85

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}[lrange $congestion 2 end] -congestion_report_file $reports/5_1_congestion_timing.rpt
}

# =============================================================================
# Antennas
# =============================================================================

# ASAP7 has no diode cell, so antennas are repaired by layer jumpers
repair_antennas -jumper_only -iterations 5 -ratio_margin 20

write_db $::env(BUILD)/5_1_grt.odb

# =============================================================================
# Report
# =============================================================================

# A route left with overflow keeps no parasitics for the estimate
if {[llength $congestion] > 2} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
