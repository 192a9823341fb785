# -----------------------------------------------------------------------------
# cts.tcl : partition clock tree, setup and hold repair
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_place.odb
read_corners {SS FF}
read_constraints func

# The scan enable stays free, so that hold repair also sees the shift paths
unset_case_analysis [get_ports scan_en]
set_wire_models
set_cell_choice
set_routing_layers -signal M2-M5 -clock M2-M5

set block [ord::get_db_block]

# =============================================================================
# Macro clock pins
# =============================================================================

# The tree builder puts macros on a tree of their own that arrives well
# ahead of the registers. Their clock pins are taken off before the tree is
# built and hung on the nearest leaf of the register tree afterwards.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} continue
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}

# =============================================================================
# Clock tree
# =============================================================================

# The clock gates are the tree builder's only macro sinks here, since the
# macros' pins are off. Where the gated branches are balanced below, at
# most two gates share a leaf, within 20 um, so that no long net reaches a
# gate (run P46: a leaf of the reference partition fed four gates spread
# over 121 um).
set balance_gates $::env(GATE_BALANCE)
set gate_clustering {}
if {$balance_gates} {
  set gate_clustering {-macro_clustering_size 2 -macro_clustering_max_diameter 20}
}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets \
  {*}$gate_clustering

# =============================================================================
# Macros onto the register tree
# =============================================================================

# Buffers reached from the macro's former clock net through buffers alone,
# so that a macro never lands behind a clock gate, and of those the ones
# that drive registers.
proc register_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUFx* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        set drives_registers 1
      }
    }
    set driver [$net getFirstOutput]
    if {$drives_registers && $driver ne "NULL"} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

# A macro clock pin loads 25 fF, some fifty register clock pins, so each
# macro gets a leaf buffer of its own, fed from the same net as the nearest
# register leaf and placed at its pins.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
array set pins_of {}
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  lappend pins_of([[$iterm getInst] getName]) $entry
}

foreach macro [lsort [array names pins_of]] {
  lassign [lindex $pins_of($macro) 0] iterm net_name
  set leaves [register_leaves [$block findNet $net_name]]
  if {![llength $leaves]} {
    error "no register leaf below $net_name for $macro"
  }
  set pin [$iterm getBBox]
  set pin_x [$pin xCenter]
  set pin_y [$pin yCenter]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }

  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]} $macro _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  foreach entry $pins_of($macro) {
    [lindex $entry 0] connect $net
  }
  puts "macro clock $macro from $name, fed beside [$best getName], [expr {$best_distance / 1000.0}] um"
}
global_connect

# =============================================================================
# Gated branches
# =============================================================================

# The tree builder reaches the clock gates through a tree of their own, which
# it balances only roughly against the registers on the free clock, and the
# long nets out to the gates got their buffers only later, in the ECO stage
# (run P46: the reference partition's gated branches then arrived 80 to 110
# ps after its free port registers). Those nets are buffered here, and each
# branch, the free registers' and each gate's, that arrives early is padded
# up to the mean arrival of all registers.
if {$balance_gates} {
  repair_clock_nets -max_wire_length 40
  set_propagated_clock [all_clocks]

  set pad_cell [lindex [get_lib_cells BUFx8_ASAP7_75t_L] 0]
  set pad_tolerance 12.0

  # The branch of a register is the gate above it, or the free tree
  proc branch_of {register} {
    set net [[$register findITerm CLK] getNet]
    set path {}
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [list [$inst getName] {}]
      }
      set path [linsert $path 0 [$inst getName]]
      set net [[$inst findITerm A] getNet]
    }
    return [list free $path]
  }

  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -placement
    array unset arrivals
    set free_paths {}
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]]} continue
      lassign [branch_of $inst] branch path
      lappend arrivals($branch) [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      if {$branch eq "free"} {
        lappend free_paths $path
      }
    }

    # The free tree's own root is the last buffer that all free registers share
    set free_root ""
    set first [lindex $free_paths 0]
    for {set level 0} {$level < [llength $first]} {incr level} {
      set name [lindex $first $level]
      if {[llength [lsearch -all -exact -index $level $free_paths $name]] != [llength $free_paths]} break
      set free_root $name
    }

    # The target is fixed in the first round, so that a pad that overshoots
    # does not move it: the mean arrival over all registers, which the port
    # budgets count from, or where the level asks for it, the latest branch.
    # Branches later than a mean target are left as they are.
    set all {}
    foreach branch [array names arrivals] {
      set mean($branch) [expr {[tcl::mathop::+ {*}$arrivals($branch)] / [llength $arrivals($branch)]}]
      lappend all {*}$arrivals($branch)
    }
    if {$round == 1 && $::env(GATE_TARGET) eq "latest"} {
      set target [tcl::mathfunc::max {*}[lmap branch [array names arrivals] {set mean($branch)}]]
    } elseif {$round == 1} {
      set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    }
    set padded 0
    foreach branch [lsort [array names arrivals]] {
      set lag [expr {$target - $mean($branch)}]
      puts [format "gated branches: round %d, %-10s %4d registers, mean %.1f ps, %.1f ps early" \
        $round $branch [llength $arrivals($branch)] $mean($branch) $lag]
      if {$lag <= $pad_tolerance} continue
      if {$branch eq "free"} {
        if {$free_root eq ""} {
          error "gated branches: the free registers share no buffer"
        }
        set pin [get_pins $free_root/A]
      } else {
        set pin [get_pins $branch/CLK]
      }
      # A BUFx8 pad adds about 24 ps at SS
      for {set count [expr {max(1, int(round($lag / 24.0)))}]} {$count > 0} {incr count -1} {
        insert_buffer -buffer_cell $pad_cell -net [get_nets -of_objects $pin] -load_pins $pin \
          -buffer_name clk_pad_${round}_$padded -net_name clk_pad_${round}_${padded}_net
        incr padded
      }
    }
    if {!$padded} break
    detailed_placement
  }
  if {$padded} {
    error "gated branches: still more than $pad_tolerance ps apart after four rounds"
  }

  # Port registers, which a functional port reaches through buffers alone.
  # The sign-off holds them within 45 ps of the mean arrival of all
  # registers, and the free tree reaches the configuration registers at the
  # far edge through long nets. Each port register is brought within
  # port_window of that mean: an early one's leaf is padded, and a late
  # one's leaf buffer is fed from one level further up its tree, which skips
  # one buffer. In run P50 the reference partition's configuration registers
  # at the north edge stood 38 ps after the mean here and 50 ps after it at
  # sign-off (328.1 against 277.7 ps), since the padding had aimed at the
  # latest port register, not at the mean.
  proc through_buffers {iterm direction} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list [$inst getName]]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set found {}
    if {$direction eq "forward"} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[through_buffers $load forward]
        }
      }
    } else {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend found {*}[through_buffers $driver backward]
      }
    }
    return $found
  }

  set port_registers {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_* [$bterm getName]] || [$bterm getName] eq "clk" || $net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          foreach register [through_buffers $iterm forward] {
            dict set port_registers $register 1
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        foreach register [through_buffers $driver backward] {
          dict set port_registers $register 1
        }
      }
    }
  }

  # The buffer that drives a register's clock pin, and the buffer above it;
  # a clock gate or the clock port above it ends the climb.
  proc leaf_and_parent {register} {
    set leaf [[[$register findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} { return {} }
    set leaf [$leaf getInst]
    if {![string match BUFx* [[$leaf getMaster] getName]]} { return {} }
    set parent [[[$leaf findITerm A] getNet] getFirstOutput]
    if {$parent eq "NULL"} { return {} }
    set parent [$parent getInst]
    if {![string match BUFx* [[$parent getMaster] getName]]} { return {} }
    return [list $leaf $parent]
  }

  set port_window 25.0
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set all {}
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend all [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
      }
    }
    set all_mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set port_arrivals {}
    foreach name [dict keys $port_registers] {
      dict set port_arrivals $name [get_property [get_pins $name/CLK] arrival_max_rise]
    }
    set early {}
    set late  {}
    dict for {name arrival} $port_arrivals {
      if {$all_mean - $arrival > $port_window} {
        set pin [get_pins $name/CLK]
        dict lappend early [get_full_name [get_nets -of_objects $pin]] $pin
      } elseif {$arrival - $all_mean > $port_window} {
        set pair [leaf_and_parent [$block findInst $name]]
        if {![llength $pair]} {
          error "port registers: $name is [format %.1f [expr {$arrival - $all_mean}]] ps late and its leaf has no buffer above it"
        }
        dict set late [[lindex $pair 0] getName] $pair
      }
    }
    puts [format "port registers: round %d, %d registers, %.1f to %.1f ps, mean of all %.1f ps, %d leaves to pad, %d to lift" \
      $round [dict size $port_arrivals] [tcl::mathfunc::min {*}[dict values $port_arrivals]] \
      [tcl::mathfunc::max {*}[dict values $port_arrivals]] $all_mean [dict size $early] [dict size $late]]
    if {![dict size $early] && ![dict size $late]} break
    set count 0
    dict for {net pins} $early {
      insert_buffer -buffer_cell $pad_cell -net [get_nets $net] -load_pins $pins \
        -buffer_name port_pad_${round}_$count -net_name port_pad_${round}_${count}_net
      incr count
    }
    dict for {name pair} $late {
      lassign $pair leaf parent
      set input [$leaf findITerm A]
      $input disconnect
      $input connect [[$parent findITerm A] getNet]
      puts "port registers: [$leaf getName] lifted above [$parent getName]"
      # A buffer left without a load goes, with its net
      set output [[$parent findITerm Y] getNet]
      if {![llength [lsearch -all -inline -not -exact [lmap iterm [$output getITerms] {$iterm isInputSignal}] 0]]} {
        puts "port registers: [$parent getName] has no load left and is removed"
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $output
      }
    }
    detailed_placement
  }
  # Any register still outside the window is left to the sign-off's port
  # skew check, which allows 45 ps.
  if {$round > 3} {
    puts "port registers: still outside $port_window ps of the mean after three rounds"
  }
}

# =============================================================================
# Repair with the tree built
# =============================================================================

set ::clock_tree_built 1
read_constraints func
free_scan_enable

detailed_placement
estimate_parasitics -placement

report_clock_skew
report_clock_latency -clock clk_core

repair_timing -setup -skip_last_gasp -max_utilization 85
repair_timing -hold -hold_margin 12 -max_buffer_percent 20 -max_utilization 85

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/4_cts.odb
