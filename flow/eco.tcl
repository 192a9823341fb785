# -----------------------------------------------------------------------------
# eco.tcl : timing ECO on the routed database with extracted parasitics
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/5_2_route.odb
read_corners {SS FF}
set ::clock_tree_built 1
set_wire_models
set_cell_choice
set_layers

set build   $::env(BUILD)
set reports $build/reports
set block   [ord::get_db_block]

# =============================================================================
# Parasitics of the routed layout
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build/5_3_eco_before.spef
}

# The constraints come after the parasitics, since the port budgets pick
# their reference register from the clock arrivals. Picked on estimated
# wires, it moved the slice's reset input hold by 7.6 ps (run P18).
read_constraints func
free_scan_enable

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# A clean block keeps its routed database as it is: a database written from
# this session would lose the router's patches, which extraction drops.
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 3 && $hold_slack >= 2 && $electrical == 0} {
  puts "eco: nothing to repair, setup $setup_slack ps, hold $hold_slack ps"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file copy -force $build/5_3_eco_before.spef $build/5_3_eco.spef
  exit
}

# A level may leave its misses to sign-off instead of routing afresh
if {!$::env(ECO_REPAIR)} {
  puts "eco: repair turned off, setup $setup_slack ps, hold $hold_slack ps, $electrical slew or capacitance faults"
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file copy -force $build/5_3_eco_before.spef $build/5_3_eco.spef
  exit
}
puts "eco: repair, setup $setup_slack ps, hold $hold_slack ps, $electrical slew or capacitance faults"

# =============================================================================
# Repair
# =============================================================================

# Existing cells are locked, so that only new and resized cells move
array set master_of {}
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
}

# Clock wires of more than 40 um, such as a lone register far from its
# cluster, get a buffer, as they break the clock slew limit at TT
repair_clock_nets -max_wire_length 40

# Slew and capacitance on extracted parasitics, both corners, with a margin
# for the new route below
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 90

repair_timing -setup -setup_margin 5 -skip_last_gasp -max_utilization 90
# The block is routed afresh below, which moves hold slack by up to about
# ten picoseconds, so the repair aims well above zero.
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -max_utilization 90

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# =============================================================================
# Route again
# =============================================================================

# An incremental route in a new session left broken nets behind, so every
# signal wire is taken up and the block is routed afresh from new guides.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set_global_routing_layer_adjustment M2-M5 0.25

# At the top, M6 and M7 carry the long buses over the partitions and serve
# no cell pins, so the router may fill them
set congestion {-congestion_iterations 50}
if {$::env(ROUTING_TOP) eq "M7"} {
  set_global_routing_layer_adjustment M6 0.0
  set_global_routing_layer_adjustment M7 0.05
  set congestion {-congestion_iterations 10 -allow_congestion}
}
pin_access
global_route {*}$congestion \
  -congestion_report_file $reports/5_3_eco_congestion.rpt

detailed_route \
  -output_drc $reports/5_3_eco_drc.rpt \
  -or_seed 42 \
  -droute_end_iter 64 \
  -verbose 1

if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO"
}

write_db $build/5_3_eco.odb

# Parasitics for the second round, taken after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_eco.spef
