# -----------------------------------------------------------------------------
# port_clock.tcl : port registers' clock, partitions only
# -----------------------------------------------------------------------------

source flow/platform.tcl
set build $::env(BUILD)

# The sign-off holds each port register within 45.2 ps of the mean clock
# arrival at SS. The ECO stage buffers long clock nets again after the
# tree, which took the reference partition's configuration registers at the
# north edge from 18 ps after the mean at the tree to 46.5 ps at sign-off
# (run P51). Where a port register stands more than port_limit after the
# mean on the routed parasitics, the LVT buffers on its clock path are
# swapped for their SLVT twins, leaf first, which needs no new routing.
# The top balances its ports with its own trunk and is left as it is.
# This session only writes the list, which final.tcl applies: extraction
# drops the router's patches, and the sign-off then read 9,428 M2 area
# faults (run P51).
set swaps {}
if {$::env(VIEW_LIBS_SS) eq ""} {
  read_db $build/5_4_eco.odb
  read_corners SS
  set ::clock_tree_built 1
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/6_final_clock.spef
  read_spef $build/6_final_clock.spef
  read_constraints func

  set block [ord::get_db_block]
  proc port_through_buffers {iterm direction} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set found {}
    if {$direction eq "forward"} {
      foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend found {*}[port_through_buffers $load forward]
        }
      }
    } else {
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        lappend found {*}[port_through_buffers $driver backward]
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
          foreach register [port_through_buffers $iterm forward] {
            dict set port_registers [$register getName] $register
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        foreach register [port_through_buffers $driver backward] {
          dict set port_registers [$register getName] $register
        }
      }
    }
  }

  proc clock_arrival {register} {
    return [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
  }
  set port_limit 38.0
  set swapped 0
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend registers $inst
    }
  }
  for {set round 1} {$round <= 6} {incr round} {
    set all [lmap register $registers {clock_arrival $register}]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set worst ""
    set worst_late 0.0
    dict for {name register} $port_registers {
      set late [expr {[clock_arrival $register] - $mean}]
      if {$late > $worst_late} {
        set worst $register
        set worst_late $late
      }
    }
    puts [format "port clock: round %d, mean %.1f ps, latest port register %s %.1f ps after it" \
      $round $mean [expr {$worst eq "" ? "none" : [$worst getName]}] $worst_late]
    if {$worst_late <= $port_limit} break
    # The nearest LVT buffer above the register
    set net [[$worst findITerm CLK] getNet]
    set target ""
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match BUFx* $master]} break
      if {[string match *_ASAP7_75t_L $master]} {
        set target $inst
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$target eq ""} {
      puts "port clock: no LVT buffer left above [$worst getName]"
      break
    }
    set twin [regsub {_L$} [[$target getMaster] getName] _SL]
    replace_cell [$target getName] $twin
    lappend swaps [$target getName] $twin
    puts "port clock: [$target getName] to $twin"
    incr swapped
  }
  puts "port clock: $swapped buffers swapped"
  file delete $build/6_final_clock.spef
}

set channel [open $build/port_clock.txt w]
foreach {name master} $swaps {
  puts $channel "$name $master"
}
close $channel
