# -----------------------------------------------------------------------------
# eco_round.tcl : incremental timing and slew round after the ECO
# -----------------------------------------------------------------------------

source flow/platform.tcl
# The top loads the slow corner alone, since with both loaded clk_axi's
# latency mixes the corners. Hold is then left to the round of a level that
# loads the fast one.
set corners $::env(ECO_CORNERS)
set from    $::env(ECO_FROM)
set round   $::env(ECO_ROUND)
read_db $::env(BUILD)/$from.odb
read_corners $corners
set ::clock_tree_built 1
set_wire_models
set_cell_choice
set_layers

set build   $::env(BUILD)
set reports $build/reports
set block   [ord::get_db_block]

# A round with nothing to do passes its input on unchanged
proc copy_round {} {
  global build from round
  file copy -force $build/$from.odb $build/$round.odb
  if {$::env(ECO_EXTRACT)} {
    file copy -force $build/$from.spef $build/$round.spef
  }
}

# The parasitics come before the constraints, whose port budgets pick their
# reference register from the clock arrivals that they give.
foreach corner $corners {
  read_spef -corner $corner $build/$from.spef
}
read_constraints func
free_scan_enable

report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_slack  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= 0 && $hold_slack >= 0 && $electrical == 0} {
  puts "eco round: nothing to repair, setup $setup_slack ps, hold $hold_slack ps"
  copy_round
  exit
}
if {!$::env(ECO_REPAIR)} {
  puts "eco round: repair turned off, setup $setup_slack ps, hold $hold_slack ps, $electrical slew or capacitance faults"
  copy_round
  exit
}
puts "eco round: repair, setup $setup_slack ps, hold $hold_slack ps, $electrical slew or capacitance faults"

# =============================================================================
# Cells and connections before the repair
# =============================================================================

proc net_pins {net} {
  set names {}
  foreach iterm [$net getITerms] {
    lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend names [$bterm getName]
  }
  return [lsort $names]
}

array set cell_before {}
foreach inst [$block getInsts] {
  set cell_before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
array set pins_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set pins_before([$net getName]) [net_pins $net]
}

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental

# The fast corner's slew ran up to 8% above the slow one's on the scan
# enable nets, where only the slow corner had been held to a margin.
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 90
# Buffer removal is left out: its slack estimate crashed the round with a
# segmentation fault in both partitions (runs P46 and P49).
repair_timing -setup -setup_margin 2 -skip_last_gasp -skip_buffer_removal -max_utilization 90
if {"FF" in $corners} {
  repair_timing -hold -hold_margin 6 -max_buffer_percent 2 -max_utilization 90

  # The repair can leave a few endpoints (RSZ-0064), as it left three of the
  # slice's configuration inputs at -0.3 ps in sign-off (run P22). Each
  # endpoint within 1 ps of a miss gets a buffer ahead of its data pin, where
  # setup keeps 22 ps for it, about a BUFx2 at SS. Sign-off read those three
  # 0.25 to 0.4 ps below this session, which saw only one under zero, and
  # their setup slack was 24 ps, under the first guard of 40 ps (run P22c).
  # The pins are listed before the netlist changes, and the buffer is made in
  # the database, since insert_buffer crashed on them.
  set left {}
  foreach end [find_timing_paths -path_delay min -group_path_count 50 -slack_max 1] {
    lappend left [get_full_name [$end pin]]
  }
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set added 0
  foreach name $left {
    set pin [get_pins $name]
    if {[get_property $pin slack_max] < 22} continue
    set iterm  [sta::sta_to_db_pin $pin]
    set net    [$iterm getNet]
    set buffer [odb::dbInst_create $block $buffer_master eco_hold_${round}_$added]
    set output [odb::dbNet_create $block eco_hold_${round}_${added}_net]
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    $buffer setLocation {*}[[$iterm getInst] getLocation]
    $buffer setPlacementStatus PLACED
    incr added
  }
  global_connect
  puts "eco round: $added buffers ahead of the [llength $left] hold endpoints that the repair left"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName]} {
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
# Route the changed nets
# =============================================================================

# A net is routed again when a pin joined or left it, or when one of its
# cells is new, resized or moved.
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[info exists cell_before($name)] && $cell_before($name) eq $now} continue
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set changed $name $net
  }
}
puts "eco round: $moved cells new, resized or moved, [dict size $changed] nets to route again"

dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# The same congestion settings as the level's own global route: the top's
# corridors stay congested, and the incremental route spent over 20 minutes
# in rip-up and reroute with the default of 50 rounds.
set congestion {-congestion_iterations 50}
if {$::env(ROUTING_TOP) eq "M7"} {
  set congestion {-congestion_iterations 10 -allow_congestion}
}
global_route -end_incremental {*}$congestion \
  -congestion_report_file $reports/${round}_congestion.rpt

# Should a pin still lack an access point, its net's wire is taken up as
# well and the route is run again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    detailed_route \
      -output_drc $reports/${round}_drc.rpt \
      -or_seed 42 \
      -droute_end_iter 64 \
      -verbose 1
  } message]
  set log [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt == 3 || ![regexp {Pin (\S+) does not have access point} $log -> pin_name]} {
    error "detailed route of the ECO round: $message"
  }
  set split [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$split - 1}]]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "detailed route of the ECO round: no cell $inst_name"
  }
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  puts "eco round: $pin_name has no access point, route of [$net getName] taken up"
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

if {![design_is_routed]} {
  error "the design has unrouted nets after the ECO round"
}

write_db $build/$round.odb

# Parasitics for a round that follows, taken after the database is written
if {$::env(ECO_EXTRACT)} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$round.spef
}
