# ----------------------------------------------------------------------------
# global_route.tcl : top global route, slew repair and antennas
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/4_cts.odb
read_corners {SS FF}
set ::clock_tree_built 1
set_wire_models
set_cell_choice

set reports $::env(BUILD)/reports
file mkdir $reports

# ============================================================================
# Layers
# ============================================================================

# Clock nets start on M4. On M2 and M3 the trunk's risers and the clock
# gate's branches took twice the resistance of the M5 estimate that the tree
# was balanced on, and clk_axi reached its registers 53 ps after clk_core at
# FF, against 15 ps estimated (run P25).
set_routing_layers -signal M2-M7 -clock M4-M7

set_global_routing_layer_adjustment M2-M5 0.25

# M6 and M7 carry the long buses over the partitions and serve no cell pins
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M7 0.05

# ============================================================================
# Global route
# ============================================================================

# The north corridor still overflows on M2, M4 and M6 where the configuration
# bus meets the partitions' north pins, so the overflow is left to the
# detailed router. Fifty rounds had not cleared it after twenty minutes.
set congestion {-allow_congestion}
pin_access
global_route -verbose -congestion_iterations 10 {*}$congestion \
  -congestion_report_file $reports/5_1_congestion.rpt

# ============================================================================
# Slew and capacitance repair
# ============================================================================

# The constraints come after the route's parasitics, since the port budgets
# pick their reference register from the clock arrivals. The margins cover
# the routed wires: repaired to the limit here, 140 pins were over it after
# detailed routing (run P25).
estimate_parasitics -global_routing
read_constraints func
free_scan_enable
repair_design -slew_margin 20 -cap_margin 20

global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$congestion -congestion_report_file $reports/5_1_congestion_design.rpt

# ============================================================================
# Antennas
# ============================================================================

# ASAP7 has no diode cell, so antennas are repaired by layer jumpers
repair_antennas -jumper_only -iterations 5 -ratio_margin 20

write_db $::env(BUILD)/5_1_grt.odb

# ============================================================================
# Report
# ============================================================================

# A route left with overflow keeps no parasitics for the estimate
estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
