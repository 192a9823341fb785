# -----------------------------------------------------------------------------
# views.tcl : abstract LEF and Liberty of a routed partition
# -----------------------------------------------------------------------------

source flow/platform.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set views  $::env(BUILD)/views
file mkdir $views

read_db $::env(BUILD)/6_final.odb
read_corners $corner
set ::clock_tree_built 1

# =============================================================================
# Constraints
# =============================================================================

# The model is written from the partition's own SDC less set_driving_cell,
# because write_timing_model adds the clock port's driver into every arc.
# The port budgets are left out as well. The model sets them aside, and the
# checks below are timed from a zero input delay, which OpenSTA can't put in
# place of a budget that names a reference pin.
set channel [open constraints/$level.func.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel

set sdc $views/$level.$corner.sdc
set channel [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc

# scan_en is freed so that the view carries the scan_en and scan_in checks
# and the scan_out arcs that the top times in shift.
unset_case_analysis [get_ports scan_en]

read_spef $::env(BUILD)/6_final.spef

# =============================================================================
# Views
# =============================================================================

set model $views/$level.$corner.model.lib
write_timing_model -library_name ${level}_$corner $model

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# =============================================================================
# M7 reservation in the abstract
# =============================================================================

# write_abstract_lef obstructs M7 over the whole outline, which hides the
# tracks that the top's blockage bands keep for buses crossing the block.
# M7 is obstructed instead by the level's own M7 metal and by one wire of the
# layer's width on each track outside the bands. One wide rectangle between
# two bands would take the wide-metal spacing of 0.072 um and close the edge
# track of each band. A level without M7 blockages keeps its abstract as
# written.
set block [ord::get_db_block]
set m7    [[ord::get_db_tech] findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bands [list [$box xMin] [$box xMax]]
  }
}
set bands [lsort -unique $bands]

proc via_boxes {via origin layer} {
  lassign $origin x y
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

if {$corner eq "SS" && [llength $bands]} {
  set die    [$block getDieArea]
  set dbu    [$block getDbUnitsPerMicron]
  set half   [expr {[$m7 getWidth] / 2}]
  set tracks [[$block findTrackGrid $m7] getGridX]

  # Special and routed M7 shapes, vias included
  set metal {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend metal {*}[via_boxes $via [$box getViaXY] $m7]
        } elseif {[$box getTechLayer] eq $m7} {
          lappend metal [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path  [odb::dbWirePath]
    set step  [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $step]} {
        set shape [$step cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lappend metal {*}[via_boxes $via [$shape getViaXY] $m7]
        } elseif {[$shape getTechLayer] eq $m7} {
          lappend metal [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }

  # Tracks outside the bands, as measure_layout.py counts them
  set closed {}
  foreach x $tracks {
    set reserved 0
    foreach band $bands {
      if {[lindex $band 0] < $x && $x < [lindex $band 1]} {
        set reserved 1
        break
      }
    }
    if {!$reserved} {
      lappend closed $x
    }
  }

  # Shapes that lie within a closed track's wire are left out, and the rest
  # are merged along each column.
  set columns {}
  foreach box [lsort -unique $metal] {
    lassign $box x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    if {$x0 >= $x - $half && $x1 <= $x + $half && [lsearch -sorted -integer $closed $x] >= 0} continue
    dict lappend columns "$x0 $x1" [list $y0 $y1]
  }
  set rectangles [lmap x $closed {
    list [expr {max($x - $half, [$die xMin])}] [$die yMin] [expr {min($x + $half, [$die xMax])}] [$die yMax]
  }]
  dict for {column spans} $columns {
    lassign $column x0 x1
    set bottom ""
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$bottom ne "" && $y0 <= $top} {
        set top [expr {max($top, $y1)}]
        continue
      }
      if {$bottom ne ""} {
        lappend rectangles [list $x0 $bottom $x1 $top]
      }
      lassign $span bottom top
    }
    lappend rectangles [list $x0 $bottom $x1 $top]
  }

  # The abstract's origin is the die's lower left corner
  set digits [string length [expr {$dbu - 1}]]
  set lines  [lmap box [lsort -integer -index 0 [lsort -integer -index 1 $rectangles]] {
    lassign $box x0 y0 x1 y1
    format "     RECT  %.${digits}f %.${digits}f %.${digits}f %.${digits}f ;" \
      [expr {double($x0 - [$die xMin]) / $dbu}] [expr {double($y0 - [$die yMin]) / $dbu}] \
      [expr {double($x1 - [$die xMin]) / $dbu}] [expr {double($y1 - [$die yMin]) / $dbu}]
  }]

  set lef $views/$level.lef
  set channel [open $lef]
  set text [split [read $channel] "\n"]
  close $channel
  set obs   [lsearch -exact $text "  OBS"]
  set layer [lsearch -exact -start $obs $text "    LAYER M7 ;"]
  set end   [lsearch -exact -start $obs $text "  END"]
  if {$obs < 0 || $layer < 0 || $layer > $end} {
    error "$lef: no M7 obstruction"
  }
  set last $layer
  while {[string match "     RECT *" [lindex $text $last+1]]} {
    incr last
  }
  if {$last == $layer} {
    error "$lef: no rectangle in the M7 obstruction"
  }
  set text [lreplace $text $layer+1 $last {*}$lines]
  set channel [open $lef w]
  puts -nonewline $channel [join $text "\n"]
  close $channel
  puts [format "M7 obstruction: %d bands, %d of %d tracks closed, %d metal shapes, %d rectangles" \
    [llength $bands] [llength $closed] [llength $tracks] [llength [lsort -unique $metal]] [llength $lines]]
}

# =============================================================================
# Insertion delay
# =============================================================================

# The mean, least and greatest clock arrival at the partition's registers,
# which the top's tree allows for at the partition's clock pin.
report_worst_slack -max
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} continue
  lappend arrivals [sta::time_sta_ui [$path arrival]]
}
if {![llength $arrivals]} {
  error "no clock arrival at any register"
}
set total 0.0
foreach arrival $arrivals {
  set total [expr {$total + $arrival}]
}
set channel [open $views/$level.$corner.insertion w]
puts $channel [format "registers %d mean %.1f least %.1f greatest %.1f" [llength $arrivals] \
  [expr {$total / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $channel

# =============================================================================
# Setup and hold
# =============================================================================

# write_timing_model sets the SDC's derates aside and times each input at an
# ideal slew, and the top derates no check arc. The checks are therefore
# timed again with the derates on, from each input at each slew below, and
# replace the model's scalars as tables. The inputs are timed from clk_core
# by name, since the top also has clk_axi, which its clock gate generates.
set clock  [get_clocks clk_core]
set period [get_property $clock period]
set slews  {5 10 20 40 80 160 320}

# The clock port stays ideal, since the top drives the view's whole pin
# capacitance, which delays the clock there about as much as a real slew
# would delay the first buffer here.
set inputs [all_inputs -no_clocks]

set_input_delay 0 -clock $clock $inputs
set_clock_uncertainty 0 [all_clocks]

proc worst_slack_from {side edge port} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -${edge}_from $port \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set checks {}
foreach slew $slews {
  set_input_transition $slew $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set slack [worst_slack_from min $edge $port]
      if {$slack ne ""} {
        dict lappend checks "$name hold_rising $edge" [expr {-$slack}]
      }
      set slack [worst_slack_from max $edge $port]
      if {$slack ne ""} {
        dict lappend checks "$name setup_rising $edge" [expr {$period - $slack}]
      }
    }
  }
}

# =============================================================================
# Clock to output
# =============================================================================

# The model's clock-to-output arcs start from the latest arrival, and the
# top derates them like a cell's. The fast view serves hold, so its arcs are
# moved to the earliest arrival without derates, which the smaller pin
# capacitances of the early tree put some 8 ps sooner on the slice.
set shifts {}
if {$corner eq "FF"} {
  unset_input_delay -clock $clock $inputs
  unset_timing_derate
  sta::worst_slack_cmd max
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      set early [sta::vertex_worst_arrival_path_rf $vertex $edge min]
      set late  [sta::vertex_worst_arrival_path_rf $vertex $edge max]
      if {$early eq "NULL" || $late eq "NULL"} continue
      dict set shifts "[get_full_name $port] $edge" \
        [sta::time_sta_ui [expr {[$early arrival] - [$late arrival]}]]
    }
  }
}

# =============================================================================
# Output capacitance limits
# =============================================================================

proc liberty_text {file} {
  global liberty_texts
  if {![info exists liberty_texts($file)]} {
    set channel [open $file]
    if {[file extension $file] eq ".gz"} {
      zlib push gunzip $channel
    }
    set liberty_texts($file) [read $channel]
    close $channel
  }
  return $liberty_texts($file)
}

# The lib pin's max_capacitance in its Liberty file, or else the library's
# default_max_capacitance, in fF
proc liberty_max_capacitance {lib_cell pin} {
  set file [get_property [$lib_cell liberty_library] filename]
  set text [liberty_text $file]
  set cell [regsub -all {[][\\.*+?(){}^$|]} [$lib_cell name] {\\&}]
  set name [regsub -all {[][\\.*+?(){}^$|]} $pin {\\&}]
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*([fFpP][fF])\s*\)} $text -> unit]} {
    error "$file: no capacitive_load_unit of 1 fF or 1 pF"
  }
  set scale [expr {[string tolower $unit] eq "pf" ? 1000.0 : 1.0}]

  if {![regexp -indices "\\n\\s*cell\\s*\\(\\s*\"?$cell\"?\\s*\\)" $text found]} {
    error "$file: no cell [$lib_cell name]"
  }
  set body [string range $text [lindex $found 1] end]
  if {[regexp -indices {\n\s*cell\s*\(} $body next]} {
    set body [string range $body 0 [lindex $next 0]]
  }
  if {![regexp -indices "\\n\\s*pin\\s*\\(\\s*\"?$name\"?\\s*\\)" $body found]} {
    error "$file: no pin $pin in cell [$lib_cell name]"
  }
  set body [string range $body [lindex $found 1] end]
  if {[regexp -indices {\n\s*(pin|bus|bundle)\s*\(} $body next]} {
    set body [string range $body 0 [lindex $next 0]]
  }

  if {[regexp {\n\s*max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $body -> limit]} {
    return [expr {$limit * $scale}]
  }
  if {[regexp {\n\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $text -> limit]} {
    return [expr {$limit * $scale}]
  }
  error "$file: neither [$lib_cell name] $pin nor its library has a max_capacitance"
}

# write_timing_model gives the outputs no capacitance limit, so the top
# would load a partition pin without bound. Each output takes the limit of
# the buffer or register that drives it at this corner, less the wire and
# pins that the level itself puts on that net, since the top's checks see
# only the load outside the pin.
#
# The wire is read from the routed SPEF, which is read again here because
# write_timing_model leaves the output nets without wire capacitance. The
# nets must not be queried before the model either, which then times its
# clock-to-output arcs with the port's set_load added to every load.
read_spef $::env(BUILD)/6_final.spef

set scene     [sta::cmd_scene]
set registers [lmap cell [all_registers -cells] {get_full_name $cell}]
set block     [ord::get_db_block]
set limits    {}
puts [format "%-20s %-28s %-22s %8s %8s %8s" output driver cell "limit" inside written]
foreach port [all_outputs] {
  set name [get_full_name $port]
  set net  [get_nets [[[$block findBTerm $name] getNet] getName]]
  set drivers {}
  set inside  [sta::capacitance_sta_ui [sta::Net_wire_capacitance $net $scene max]]
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_top_level_port]} continue
    if {[$pin is_driver]} {
      lappend drivers $pin
    } elseif {[$pin is_load]} {
      set inside [expr {$inside + [sta::capacitance_sta_ui [[$pin liberty_port] capacitance $scene max]]}]
    }
  }
  $pins finish

  if {[llength $drivers] != 1} {
    error "$name: [llength $drivers] drivers inside the level"
  }
  set driver   [lindex $drivers 0]
  set lib_pin  [$driver liberty_port]
  set lib_cell [[$lib_pin cell] liberty_cell]
  set instance [get_full_name [$driver instance]]
  if {![$lib_cell is_buffer] && $instance ni $registers} {
    error "$name: driven by [$lib_cell name], neither a buffer nor a register"
  }

  set limit [liberty_max_capacitance $lib_cell [$lib_pin name]]
  if {$limit <= $inside} {
    error "$name: [get_full_name $driver] has a limit of $limit fF and $inside fF inside the level"
  }
  dict set limits $name [expr {$limit - $inside}]
  puts [format "%-20s %-28s %-22s %8.3f %8.3f %8.3f" $name [get_full_name $driver] [$lib_cell name] \
    $limit $inside [dict get $limits $name]]
}

# =============================================================================
# Liberty
# =============================================================================

# Check tables, early arcs, input slew and output capacitance limits
#
# write_timing_model gives the inputs no slew limit, so the top would drive
# a partition pin at any slew. Each input gets the limit of the cells behind
# it (default_max_transition of every platform library, at each corner).
# In P27 the top's scan and configuration nets reached 456 ps at slice and
# reference inputs, unseen by the top's checks.
set max_transition 320
set channel [open $model]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel

set axis    [join [lmap slew $slews {format %.5f $slew}] ", "]
set library {}
set group   ""
set pin     ""
set type    ""
set table   ""
set skip    0
set added   0
foreach line $lines {
  if {$skip} {
    set skip [expr {![regexp {^\s*\}} $line]}]
    continue
  }

  if {!$added && [regexp {^  (lu_table_template|type|cell) ?\(} $line]} {
    lappend library "  lu_table_template(check_template) \{" \
      "    variable_1 : constrained_pin_transition;" \
      "    index_1(\"$axis\");" \
      "  \}"
    set added 1
  }
  regexp {^\s*(pin|bus)\(} $line -> group
  regexp {^\s*pin\("(.*)"\)} $line -> pin
  regexp {timing_type : (\w+);} $line -> type
  regexp {^\s*(\w+)\((\w+)\) \{} $line -> table

  if {[regexp {^(\s*)direction : input;} $line -> indent]} {
    lappend library $line "${indent}max_transition : $max_transition;"
    continue
  }

  if {$group eq "pin" && [regexp {^(\s*)direction : output;} $line -> indent]} {
    if {![dict exists $limits $pin]} {
      error "$model: no capacitance limit for output $pin"
    }
    lappend library $line [format "%smax_capacitance : %.4f;" $indent [dict get $limits $pin]]
    dict unset limits $pin
    continue
  }

  if {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set key "$pin $type $edge"
    if {![dict exists $checks $key] || [llength [dict get $checks $key]] != [llength $slews]} {
      error "$model: no $type measured for $pin ($edge) at every slew"
    }
    set values [join [lmap value [dict get $checks $key] {format %.5f $value}] ", "]
    lappend library "$indent${edge}_constraint(check_template) \{" \
      "$indent  index_1(\"$axis\");" \
      "$indent  values(\"$values\");" \
      "$indent\}"
    set skip 1
    continue
  }

  if {[llength $shifts] && $type eq "rising_edge" && $table in {cell_rise cell_fall}
      && [regexp {^(\s*)values\("(.*)"\);} $line -> indent values]} {
    set key "$pin [string range $table 5 end]"
    if {![dict exists $shifts $key]} {
      error "$model: no early arrival at $pin"
    }
    set shift [dict get $shifts $key]
    set values [join [lmap value [split $values ","] {format %.5f [expr {$value + $shift}]}] ","]
    set line "${indent}values(\"$values\");"
  }
  lappend library $line
}

if {[dict size $limits]} {
  error "$model: no pin for the outputs [dict keys $limits]"
}

set channel [open $views/$level.$corner.lib w]
puts $channel [join $library "\n"]
close $channel
file delete $model

# =============================================================================
# Hand-off clock to output at FF
# =============================================================================

# The model's arcs are timed without the wire of the output net, and the FF
# shift above is read without it as well, so the FF arcs come out early by
# the net's own capacitance and by its resistance into the load. On the
# reference partition they were 0.2 to 0.8 ps early at 1.44 fF and up to
# 12.5 ps at 92.16 fF. The hand-off copy of the FF view takes each arc from
# the earliest arrival at the pin, timed with the routed SPEF at each load
# of the table. The flow's FF view above is left as it is, since the top's
# flow was built on the partitions' views.
#
# OpenSTA keeps the reduced parasitics of the first timing, and set_load
# alone then leaves the wire's delay as it was, so the SPEF is read again
# for every load.
if {$corner eq "FF"} {
  set loads {}
  set type  ""
  set table ""
  foreach line $library {
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((\w+)\) \{} $line -> table
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^\s*index_1\("(.*)"\);} $line -> index]} {
      lappend loads {*}[lmap load [split $index ","] {string trim $load}]
    }
  }
  if {![llength $loads]} {
    error "$level.FF.lib: no clock-to-output table"
  }

  set arrivals {}
  foreach load [lsort -real -unique $loads] {
    set_load $load [all_outputs]
    read_spef $::env(BUILD)/6_final.spef
    sta::worst_slack_cmd max
    foreach port [all_outputs] {
      set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
      foreach edge {rise fall} {
        set path [sta::vertex_worst_arrival_path_rf $vertex $edge min]
        if {$path ne "NULL"} {
          dict set arrivals "[get_full_name $port] $edge $load" [sta::time_sta_ui [$path arrival]]
        }
      }
    }
  }

  set handoff {}
  set differences {}
  set pin   ""
  set type  ""
  set table ""
  foreach line $library {
    regexp {^\s*pin\("(.*)"\)} $line -> pin
    regexp {timing_type : (\w+);} $line -> type
    regexp {^\s*(\w+)\((\w+)\) \{} $line -> table
    regexp {^\s*index_1\("(.*)"\);} $line -> index
    if {$type eq "rising_edge" && $table in {cell_rise cell_fall}
        && [regexp {^(\s*)values\("(.*)"\);} $line -> indent values]} {
      set edge [string range $table 5 end]
      set timed {}
      foreach load [split $index ","] value [split $values ","] {
        set key "$pin $edge [string trim $load]"
        if {![dict exists $arrivals $key]} {
          error "$level.FF.lib: no early arrival at $pin ($edge) with [string trim $load] fF"
        }
        set arrival [dict get $arrivals $key]
        lappend timed [format %.5f $arrival]
        dict lappend differences "$pin $edge" [list [string trim $load] [expr {$value - $arrival}]]
      }
      set line "${indent}values(\"[join $timed ,]\");"
    }
    lappend handoff $line
  }

  # The flow's FF arcs less the routed timing, at each arc's worst load
  puts [format "%-20s %-5s %10s %10s" output edge "load (fF)" "difference (ps)"]
  set over  0
  set worst {0 0.0}
  foreach key [lsort -dictionary [dict keys $differences]] {
    set pairs [lmap pair [dict get $differences $key] {list {*}$pair [expr {abs([lindex $pair 1])}]}]
    lassign [lindex [lsort -real -decreasing -index 2 $pairs] 0] load difference
    puts [format "%-20s %-5s %10s %10.3f" {*}$key $load $difference]
    incr over [expr {abs($difference) > 0.5}]
    if {abs($difference) > abs([lindex $worst 1])} {
      set worst [list $load $difference]
    }
  }
  puts [format "clock to output at FF: %d arcs, %d off by more than 0.5 ps, worst %.3f ps at %s fF" \
    [dict size $differences] $over [lindex $worst 1] [lindex $worst 0]]

  file mkdir $::env(BUILD)/handoff
  set channel [open $::env(BUILD)/handoff/$level.FF.lib w]
  puts $channel [join $handoff "\n"]
  close $channel
}
