# ----------------------------------------------------------------------------
# cts.tcl : top clock trunk, taps, leaves and timing repair
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_place.odb
read_corners {SS FF}
read_constraints func

# The scan enable stays free, so that hold repair also sees the shift paths
unset_case_analysis [get_ports scan_en]
set_wire_models
set_cell_choice
set_layers

set block  [ord::get_db_block]
set db     [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Floorplan
# ============================================================================

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]

set core      [$block getCoreArea]
set core_left [$core xMin]
set core_span [expr {[$core xMax] - $core_left}]
set row_low   [[[lindex $partitions 0] getBBox] yMin]
set row_high  [[[lindex $partitions 0] getBBox] yMax]
set west_edge [[[lindex $partitions 0] getBBox] xMin]
set east_edge [[[lindex $partitions end] getBBox] xMax]
set south_y   [expr {([$core yMin] + $row_low) / 2}]
set north_y   [expr {($row_high + [$core yMax]) / 2}]
set middle_y  [expr {($row_low + $row_high) / 2}]
set port_x    [[[$block findBTerm clk] getBBox] xCenter]

# Risers in the west margin, the channels and the east region
set risers [list [expr {($core_left + $west_edge) / 2}]]
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend risers [expr {([[$left getBBox] xMax] + [[$right getBBox] xMin]) / 2}]
}
lappend risers [expr {($east_edge + [$core xMax]) / 2}]
set east_riser [expr {[llength $risers] - 1}]
set east_x     [lindex $risers $east_riser]

# ============================================================================
# Clock sinks
# ============================================================================

set register_sinks {}
set partition_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend partition_pins $iterm
  } elseif {[$master findMTerm GCLK] ne "NULL"} {
    set gate_input $iterm
  } else {
    lappend register_sinks $iterm
  }
}
set gate [$gate_input getInst]
set gated_sinks {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend gated_sinks $iterm
  }
}
puts "Clock sinks: [llength $register_sinks] registers, [llength $gated_sinks] behind\
  [$gate getName], [llength $partition_pins] partition pins"

# Sinks off the clock net
foreach iterm [concat $register_sinks $gated_sinks $partition_pins [list $gate_input]] {
  $iterm disconnect
}

# ============================================================================
# Buffer placement
# ============================================================================

set trunk_master BUFx12_ASAP7_75t_L
set tap_master   BUFx8_ASAP7_75t_L
set pad_master   BUFx4_ASAP7_75t_L
set hop          [expr {140 * $micron}]

proc add_buffer {name master net x y} {
  global block db
  set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
  # A net named as its driver breaks the SPEF's node names, which read
  # clk_pad_3:8 as pin 8 of the cell clk_pad_3 (STA-1652), so the tree's
  # wires went without parasitics (run P24).
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $output
}

proc path_length {points} {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) \
                              + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [path_length [list $from $to]]
    if {$distance <= $length || $to eq [lindex $points end]} {
      set t [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $t}] \
                   [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $t}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# Buffers a hop apart at most, the last at the end
proc add_path {prefix net points} {
  global trunk_master hop
  set length [path_length $points]
  set count  [expr {max(1, int(ceil($length / $hop)))}]
  for {set step 1} {$step <= $count} {incr step} {
    lassign [point_along $points [expr {$length * $step / $count}]] x y
    set net [add_buffer ${prefix}_$step $trunk_master $net $x $y]
  }
  return $net
}

# Buffers spread short of the end
proc add_spaced {prefix net points count} {
  global trunk_master
  set length [path_length $points]
  for {set step 1} {$step <= $count} {incr step} {
    lassign [point_along $points [expr {$length * $step / ($count + 1)}]] x y
    set net [add_buffer ${prefix}_$step $trunk_master $net $x $y]
  }
  return $net
}

# ============================================================================
# Roots
# ============================================================================

# One root each for the registers, the west and the east branches
set clock_net     [$block findNet clk]
set register_root [add_buffer clk_root       $trunk_master $clock_net $port_x $south_y]
set west_root     [add_buffer clk_early_west $trunk_master $clock_net $port_x $south_y]
set east_root     [add_buffer clk_early_east $trunk_master $clock_net $port_x $south_y]

# ============================================================================
# Register trunk
# ============================================================================

# Two levels of a one-dimensional H-tree along the south corridor, so that
# its four nodes see the same wire and buffer count from the root
set level [list [list $port_x $register_root]]
foreach count {2 4} {
  set next {}
  for {set i 0} {$i < $count} {incr i} {
    set x [expr {$core_left + $core_span * ($i + 0.5) / $count}]
    lassign [lindex $level [expr {$i / 2}]] parent_x parent_net
    lappend next [list $x [add_buffer clk_trunk_${count}_$i $trunk_master $parent_net $x $south_y]]
  }
  set level $next
}
set nodes      $level
set node_pitch [expr {$core_span / double([llength $nodes])}]

proc node_index {x} {
  global nodes core_left node_pitch
  expr {max(0, min([llength $nodes] - 1, int(($x - $core_left) / $node_pitch)))}
}

# Riser base, middle and top
set riser_nets {}
foreach rx $risers {
  set index  [llength $riser_nets]
  set base   [add_buffer clk_riser_${index}_base   $trunk_master [lindex $nodes [node_index $rx] 1] $rx $south_y]
  set middle [add_buffer clk_riser_${index}_middle $trunk_master $base   $rx $middle_y]
  set top    [add_buffer clk_riser_${index}_top    $trunk_master $middle $rx $north_y]
  lappend riser_nets [list $base $middle $top]
}

# ============================================================================
# Sink groups
# ============================================================================

# Corridor segments, riser sides and bands
set band_count     4
set band_height    [expr {($row_high - $row_low) / double($band_count)}]
set smallest_group 8
set largest_group  150

proc nearest_riser {x} {
  global risers
  set best 0
  for {set i 1} {$i < [llength $risers]} {incr i} {
    if {abs([lindex $risers $i] - $x) < abs([lindex $risers $best] - $x)} {
      set best $i
    }
  }
  return $best
}

proc group_of {x y} {
  global row_low row_high east_edge east_riser risers band_height band_count
  if {$y < $row_low && $x < $east_edge} {
    return [list south [node_index $x]]
  }
  set riser [expr {$x >= $east_edge ? $east_riser : [nearest_riser $x]}]
  if {$y >= $row_high} {
    return [list north $riser [expr {$x < [lindex $risers $riser] ? "west" : "east"}]]
  }
  return [list band $riser [expr {max(0, min($band_count - 1, int(($y - $row_low) / $band_height)))}]]
}

proc centroid {members} {
  set x 0.0
  set y 0.0
  foreach iterm $members {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set x [expr {$x + $sink_x}]
    set y [expr {$y + $sink_y}]
  }
  list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
}

proc by_location {axis a b} {
  expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
}

# A group of many sinks is halved across its longer side, since the tool
# would give it a level more than the others
proc split_large {groups} {
  global largest_group
  set result {}
  dict for {key members} $groups {
    if {[llength $members] <= $largest_group} {
      dict set result $key $members
      continue
    }
    set xs [lmap iterm $members {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $members {lindex [[$iterm getInst] getLocation] 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sorted [lsort -command [list by_location $axis] $members]
    set half   [expr {[llength $sorted] / 2}]
    set result [dict merge $result [split_large [dict create \
      [concat $key 0] [lrange $sorted 0 $half-1] [concat $key 1] [lrange $sorted $half end]]]]
  }
  return $result
}

# A group of a few sinks joins the nearest larger one, since a tap of its
# own would need most of a tree's delay as padding
proc group_sinks {sinks} {
  global smallest_group
  set groups {}
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend groups [group_of $x $y] $iterm
  }
  set large [dict filter $groups script {key members} {expr {[llength $members] >= $smallest_group}}]
  dict for {key members} $groups {
    if {[dict exists $large $key]} continue
    lassign [centroid $members] x y
    set best ""
    dict for {other others} $large {
      lassign [centroid $others] other_x other_y
      set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best          $other
        set best_distance $distance
      }
    }
    dict lappend large $best {*}$members
  }
  return [split_large $large]
}

# ============================================================================
# Register taps
# ============================================================================

# Every tap hangs four buffers below its node. A north tap has them from
# its riser, a band from the riser buffer level with it and pads for the
# rest, and a south tap hangs on the node itself with three pads.
set tap_depth 4
set register_taps {}
dict for {key members} [group_sinks $register_sinks] {
  lassign [centroid $members] x y
  switch [lindex $key 0] {
    south {
      set feed  [lindex $nodes [lindex $key 1] 1]
      set depth 1
      set y     $south_y
    }
    north {
      set feed  [lindex $riser_nets [lindex $key 1] 2]
      set depth 4
      set y     $north_y
    }
    band {
      set level [expr {$y < $middle_y - $band_height ? 0 : ($y > $middle_y + $band_height ? 2 : 1)}]
      set feed  [lindex $riser_nets [lindex $key 1] $level]
      set depth [expr {$level + 2}]
      set x     [lindex $risers [lindex $key 1]]
    }
  }
  set name clk_tap_[join $key _]
  for {set pad $depth} {$pad < $tap_depth} {incr pad} {
    set feed [add_buffer ${name}_pad$pad $pad_master $feed $x $y]
  }
  set net [add_buffer $name $tap_master $feed $x $y]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend register_taps [list [$block findInst $name] $members]
}

# ============================================================================
# Partition branches
# ============================================================================

# One chain for each partition pin
set early_items {}
foreach iterm $partition_pins {
  set inst  [$iterm getInst]
  set pin_x [[$iterm getBBox] xCenter]
  set root  [expr {$pin_x < $port_x ? $west_root : $east_root}]
  $iterm connect [add_path clk_early_[$inst getName] $root [list [list $port_x $south_y] [list $pin_x $south_y]]]
  lappend early_items [list $inst $pin_x]
}

# ============================================================================
# Gated taps
# ============================================================================

# Gated groups in the register taps' regions
set gated_groups {}
dict for {key members} [group_sinks $gated_sinks] {
  lassign [centroid $members] x y
  if {[lindex $key 0] eq "north"} {
    set y $north_y
  } else {
    set x $east_x
  }
  lappend gated_groups [list $key $members $x $y]
}

proc gated_paths {gate_y} {
  global gated_groups east_x
  lmap entry $gated_groups {
    lassign $entry key members x y
    list [list $east_x $gate_y] [list $east_x $y] [list $x $y]
  }
}

# The gate moves up the east riser to the point nearest its farthest tap,
# beside its enable port. Its clock then arrives 222 ps before the mean at
# SS, and clk_axi_en keeps 134 ps of setup slack; at the riser's foot the
# enable missed by 41 ps.
set gate_y  $row_low
set longest ""
for {set y $row_low} {$y <= $row_high} {incr y $micron} {
  set length [tcl::mathfunc::max {*}[lmap points [gated_paths $y] {path_length $points}]]
  if {$longest eq "" || $length < $longest} {
    set longest $length
    set gate_y  $y
  }
}
$gate setLocation [expr {round($east_x)}] $gate_y
set gate_points [list [list $port_x $south_y] [list $east_x $south_y] [list $east_x $gate_y]]
$gate_input connect [add_path clk_early_gate $east_root $gate_points]

# Equal buffer count below the gate
set gated_root  [add_buffer clk_gated_root $trunk_master [[$gate findITerm GCLK] getNet] $east_x $gate_y]
set gated_count [expr {max(0, int(ceil($longest / $hop)) - 1)}]
set gated_taps  {}
foreach entry $gated_groups points [gated_paths $gate_y] {
  lassign $entry key members x y
  set name clk_gated_tap_[join $key _]
  set feed [add_spaced clk_gated_[join $key _] $gated_root $points $gated_count]
  set net  [add_buffer $name $tap_master $feed $x $y]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend gated_taps [list [$block findInst $name] $members]
}
puts [format "Clock gate at %.1f, %.1f um, longest gated branch %.1f um" \
  [expr {$east_x / double($micron)}] [expr {$gate_y / double($micron)}] [expr {$longest / double($micron)}]]

# ============================================================================
# Trunk wiring
# ============================================================================

# Trunk and branch nets get double spacing, except in the north corridor:
# with the rule on nets there, global route dropped it again net by net,
# ten rounds each, in the corridor's congestion
proc in_north_corridor {net} {
  foreach iterm [$net getITerms] {
    if {[lindex [[$iterm getInst] getLocation] 1] >= $::row_high} {
      return 1
    }
  }
  return 0
}

create_ndr -name clock_trunk -spacing {*2} -width {*1}
assign_ndr -ndr clock_trunk -net [$clock_net getName]
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_* $name] && ![string match clk_*tap_* $name] && ![in_north_corridor $net]} {
    assign_ndr -ndr clock_trunk -net $name
  }
}

global_connect
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Leaves
# ============================================================================

set tap_nets [lmap entry [concat $register_taps $gated_taps] {
  [[[lindex $entry 0] findITerm Y] getNet] getName
}]

clock_tree_synthesis \
  -clk_nets                     $tap_nets \
  -root_buf                     BUFx8_ASAP7_75t_L \
  -buf_list                     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -apply_ndr                    none \
  -sink_clustering_enable \
  -sink_clustering_size         20 \
  -sink_clustering_max_diameter 30 \
  -distance_between_buffers     60 \
  -dont_use_dummy_load

set ::clock_tree_built 1
read_constraints func
free_scan_enable
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Arrivals
# ============================================================================

proc arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  get_property [sta::find_pin $name] arrival_max_rise
}

proc mean_arrival {members} {
  set total 0.0
  foreach iterm $members {
    set total [expr {$total + [arrival $iterm]}]
  }
  expr {$total / [llength $members]}
}

proc arrival_range {members} {
  set values [lmap iterm $members {arrival $iterm}]
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

proc insertion_of {master} {
  foreach lib $::env(VIEW_LIBS_SS) {
    if {[file tail $lib] ne "$master.SS.lib"} continue
    set file [file rootname $lib].insertion
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {![regexp {mean ([0-9.]+)} $text -> mean]} {
      error "$file: no mean insertion delay"
    }
    return $mean
  }
  error "no SS view for $master"
}

proc report_branches {} {
  global register_taps gated_taps early_items gate_input register_sinks gated_sinks
  foreach entry [concat $register_taps $gated_taps] {
    lassign $entry tap members
    lassign [arrival_range $members] early late
    puts [format "  %-30s %4d sinks, mean %6.1f ps, %6.1f to %6.1f" \
      [$tap getName] [llength $members] [mean_arrival $members] $early $late]
  }
  foreach entry $early_items {
    set inst [lindex $entry 0]
    puts [format "  %-30s %6.1f ps" [$inst getName]/clk [arrival [$inst findITerm clk]]]
  }
  puts [format "  %-30s %6.1f ps" [[$gate_input getInst] getName]/CLK [arrival $gate_input]]
  foreach {name sinks} [list registers $register_sinks gated $gated_sinks] {
    lassign [arrival_range $sinks] early late
    puts [format "  %-30s mean %6.1f ps, %6.1f to %6.1f" $name [mean_arrival $sinks] $early $late]
  }
}

# ============================================================================
# Padding
# ============================================================================

# Pads go ahead of an instance's clock input. Each adds about pad_delay at
# SS, and a pad from an earlier round comes out again where a branch has
# turned late.
set pad_delay  26.0
set pad_serial 0

proc pad {inst pin count x y} {
  global pad_master pad_serial
  set input [$inst findITerm $pin]
  for {} {$count > 0} {incr count -1} {
    set net [$input getNet]
    $input disconnect
    $input connect [add_buffer clk_pad_[incr pad_serial] $pad_master $net $x $y]
  }
  for {} {$count < 0} {incr count} {
    set driver [[[$input getNet] getFirstOutput] getInst]
    if {![string match clk_pad_* [$driver getName]]} break
    set net  [[$driver findITerm A] getNet]
    set dead [$input getNet]
    $input disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $dead
    $input connect $net
  }
}

proc pads_for {wanted arrival} {
  global pad_delay
  expr {int(round(($wanted - $arrival) / $pad_delay))}
}

# The latest of the taps and of the partitions' needs sets the mean
# arrival, and every branch is padded up to it. What all taps of one tree
# lack goes ahead of its root: the register root or the clock gate.
set trees [list \
  [list [$block findInst clk_root] A   $register_taps] \
  [list $gate                      CLK $gated_taps]]

sta::worst_slack_cmd max
puts "Arrivals with the leaves built"
report_branches

# Partition needs and tap means
set needs {}
foreach entry $early_items {
  set inst [lindex $entry 0]
  lappend needs [expr {[arrival [$inst findITerm clk]] + [insertion_of [[$inst getMaster] getName]]}]
}
set tap_means {}
foreach tree $trees {
  foreach entry [lindex $tree 2] {
    lappend tap_means [mean_arrival [lindex $entry 1]]
  }
}
set target [tcl::mathfunc::max {*}$tap_means {*}$needs]

for {set round 1} {$round <= 4} {incr round} {
  puts [format "Padding round %d, target mean arrival %.1f ps" $round $target]
  set changes 0

  # Common pads, then tap pads
  foreach tree $trees {
    lassign $tree root pin taps
    set means  [lmap entry $taps {mean_arrival [lindex $entry 1]}]
    set common [expr {max(0, [pads_for $target [tcl::mathfunc::max {*}$means]])}]
    if {$common} {
      pad $root $pin $common {*}[$root getLocation]
      incr changes
    }
    foreach entry $taps mean $means {
      set tap   [lindex $entry 0]
      set count [pads_for $target [expr {$mean + $common * $pad_delay}]]
      if {$count} {
        pad $tap A $count {*}[$tap getLocation]
        incr changes
      }
    }
  }

  # Partition pins
  foreach entry $early_items {
    lassign $entry inst x
    set wanted [expr {$target - [insertion_of [[$inst getMaster] getName]]}]
    set count  [pads_for $wanted [arrival [$inst findITerm clk]]]
    if {$count} {
      pad $inst clk $count $x $south_y
      incr changes
    }
  }
  if {!$changes} break

  # Legalize and measure again
  global_connect
  detailed_placement
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  report_branches
}

# ============================================================================
# Tree
# ============================================================================

report_clock_skew
report_clock_latency -clock clk_core

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(BUILD)/4_1_tree.odb
