# -----------------------------------------------------------------------------
# handoff_check.tcl : read back one level's hand-off views
# -----------------------------------------------------------------------------

source flow/platform.tcl
source flow/port_timing.tcl

set level      $::env(LEVEL)
set folder     $::env(HANDOFF)
set mode       $::env(MODE)
set corners    $::env(CORNERS)
set partitions $::env(PARTITIONS)

# Any warning while a view is read is a mismatch, as in read_constraints
proc read_quietly {file script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "[file tail $file]: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-.*$} $text]
  if {[llength $warnings]} {
    error "[file tail $file]: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

proc report_read {file tool text} {
  puts [format "read  %-26s %-9s %s" [file tail $file] $tool $text]
}

# =============================================================================
# Abstract
# =============================================================================

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $thresholds {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach partition $partitions {
  read_lef $partition/[file tail $partition].lef
}

set lef $folder/$level.lef
read_quietly $lef { read_lef $lef }
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$lef: no macro $level"
}
set pins   {}
set supply {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply [$mterm getName]
  } else {
    lappend pins [$mterm getName]
  }
}
set pins [lsort $pins]
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
report_read $lef OpenROAD [format "macro %s, %.3f x %.3f um, %d signal pins, %s" $level \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength $pins] [join $supply " "]]

# The netlist and every Liberty view must name the abstract's pins
proc compare_pins {file names} {
  set missing [lmap pin $::pins {expr {$pin in $names ? [continue] : $pin}}]
  set extra   [lmap name $names {expr {$name in $::pins ? [continue] : $name}}]
  if {[llength $missing] || [llength $extra]} {
    error "[file tail $file]: [llength $missing] of the abstract's pins missing ([lrange $missing 0 3]),\
      [llength $extra] pins not in the abstract ([lrange $extra 0 3])"
  }
}

# =============================================================================
# Netlist
# =============================================================================

# The partitions' Liberty views come with the kit's, so that the top links
# without a warning
foreach corner $corners {
  set ::env(VIEW_LIBS_$corner) [lmap partition $partitions {
    file join $partition [file tail $partition].$corner.lib
  }]
}
read_corners $corners

set netlist $folder/$level.v
read_quietly $netlist {
  read_verilog $netlist
  link_design $level
}
set block [ord::get_db_block]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
report_read $netlist OpenROAD [format "linked %s, %d instances, %d ports" $level \
  [llength [$block getInsts]] [llength $ports]]
compare_pins $netlist $ports

# =============================================================================
# Liberty
# =============================================================================

foreach corner $corners {
  set liberty $folder/$level.$corner.lib
  read_quietly $liberty { read_liberty -corner $corner $liberty }
  set cell [get_lib_cells -quiet ${level}_$corner/$level]
  if {![llength $cell]} {
    error "$liberty: no cell $level in library ${level}_$corner"
  }
  set names [lmap pin [get_lib_pins -quiet ${level}_$corner/$level/*] {
    if {[$pin is_bus]} continue
    get_full_name $pin
  }]
  report_read $liberty OpenSTA [format "cell %s, %d pins" [get_full_name $cell] [llength $names]]
  compare_pins $liberty [lmap name $names {expr {$name in $supply ? [continue] : $name}}]
}

# =============================================================================
# Parasitics
# =============================================================================

# A driver without a load, such as an unused macro output, has no
# parasitics and is counted apart.
proc has_load {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  if {$net eq "NULL"} {
    return 0
  }
  set pins [$net connected_pin_iterator]
  set loads 0
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return [expr {$loads > 0}]
}

# read_spef names the parasitics after their corner. Given -name as well,
# it keeps them under that name for no corner, and the session times
# without them.
foreach corner $corners {
  set spef $folder/$level.$corner.spef
  read_quietly $spef { read_spef -corner $corner $spef }

  sta::redirect_string_begin
  report_parasitic_annotation -name $corner -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "$spef: no annotation count"
  }
  set loaded 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      incr loaded [has_load $name]
    }
  }
  report_read $spef OpenSTA [format "%d nets, %d unannotated, %d of them with a load" \
    [llength [$block getNets]] $unannotated $loaded]
}

# =============================================================================
# Constraints
# =============================================================================

# The hand-off constraints name their reference registers, so they need no
# procedures and no flag of the flow. Every port delay must time as the
# original constraints timed it on the routed database, within 0.1 ps.
set sdc $folder/$level.$mode.sdc
read_quietly $sdc { read_sdc $sdc }
if {[info commands ::at_mean_arrival] ne ""} {
  error "$sdc: the budget procedures are loaded in the session"
}

set channel [open $::env(PORTS)]
set expected {}
foreach line [split [string trimright [read $channel] "\n"] "\n"] {
  set key [lrange $line 0 4]
  if {[lindex $key 1] in $corners} {
    dict set expected $key [lrange $line 5 end]
  }
}
close $channel

set figures [port_timing]
set largest 0.0
dict for {key times} $expected {
  if {![dict exists $figures $key]} {
    error "$sdc: no figure for [join $key { }], the original has [join $times { }] ps"
  }
  set found [dict get $figures $key]
  if {[llength $found] != [llength $times]} {
    error "$sdc: [join $key { }] times as [join $found { }] ps, the original as [join $times { }] ps"
  }
  foreach time $times value $found {
    set largest [expr {max($largest, abs($value - $time))}]
    if {abs($value - $time) > 0.1} {
      error "$sdc: [join $key { }] times as [format %.4f $value] ps, the original as $time ps"
    }
  }
}
dict for {key times} $figures {
  if {![dict exists $expected $key]} {
    error "$sdc: [join $key { }] times as [join $times { }] ps, the original has no figure"
  }
}
if {![dict size $expected]} {
  error "$::env(PORTS): no figure at [join $corners {, }]"
}

# Every port is either compared or named. A port without a figure in either
# file must be reached by no clocked path here: a clock source, whose paths
# are the clock's own or a generated clock's source path, a port that only
# unclocked paths reach (a constant, or a reset under set_max_delay) or a
# port that no path reaches at all. A clocked path to a port without a
# figure, or a path whose tag can't be read, fails the check.
set compared {}
foreach key [dict keys $expected] {
  dict incr compared [lindex $key 0]
}
set unreached {}
set netlist_ports {}
foreach port [get_ports *] {
  dict set netlist_ports [get_full_name $port] $port
}
foreach name [lsort -dictionary [dict keys $netlist_ports]] {
  if {[dict exists $compared $name]} {
    puts [format "port  %-26s compared, %d figures" $name [dict get $compared $name]]
    continue
  }
  set kinds {}
  foreach vertex [[sta::get_port_pin [dict get $netlist_ports $name]] vertices] {
    foreach edge {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set tag [[$paths next] tag]
          if {[regexp {^\S+ \S+ \S+ \S+ [v^] \((clock|genclk)\M} $tag]} {
            dict set kinds clock 1
          } elseif {[regexp {^\S+ \S+ \S+ unclocked\M} $tag]} {
            dict set kinds unclocked 1
          } elseif {[regexp {^\S+ \S+ \S+ \S+ [v^] clk_src} $tag]} {
            error "$sdc: $name is reached by a clocked path ($tag), and neither file gives it a figure"
          } else {
            error "$sdc: $name is reached by a path of an unknown kind ($tag)"
          }
        }
        $paths finish
      }
    }
  }
  set kinds [lsort [dict keys $kinds]]
  set reason [expr {[llength $kinds] ? "[join $kinds { and }] paths only" : "no path"}]
  puts [format "port  %-26s reached by no clocked path (%s)" $name $reason]
  lappend unreached $name
}
set total [expr {[dict size $compared] + [llength $unreached]}]

report_read $sdc OpenSTA [format "clocks %s, no warnings, %d of %d ports compared in %d figures within %.4f ps\
  of the original, %d reached by no clocked path: %s" \
  [join [lsort [lmap clock [all_clocks] {get_name $clock}]] {, }] [dict size $compared] $total \
  [dict size $expected] $largest [llength $unreached] [expr {[llength $unreached] ? [join $unreached {, }] : "none"}]]
