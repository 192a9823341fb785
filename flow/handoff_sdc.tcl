# -----------------------------------------------------------------------------
# handoff_sdc.tcl : hand-off constraints with resolved port budgets
# -----------------------------------------------------------------------------

source flow/platform.tcl
source flow/port_timing.tcl

set level   $::env(LEVEL)
set mode    $::env(MODE)
set corners $::env(CORNERS)
set folder  $::env(OUTPUT)
file mkdir $folder

# =============================================================================
# Commands of the original file
# =============================================================================

# Commands are gathered line by line as read_sdc gathers them
proc sdc_commands {file} {
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set commands {}
  set command  ""
  foreach line $lines {
    append command $line "\n"
    if {[string index $line end] ne "\\" && [info complete $command]} {
      lappend commands [string trimright $command "\n"]
      set command ""
    }
  }
  if {$command ne ""} {
    error "$file: incomplete command at the end"
  }
  return $commands
}

# The text that each variable is set from
proc sdc_definitions {file commands} {
  set definitions {}
  foreach command $commands {
    if {[regexp {^set\s+(\w+)\s+(.+)$} $command -> name value]} {
      if {[dict exists $definitions $name]} {
        error "$file: $name is set twice"
      }
      dict set definitions $name [string trim $value]
    }
  }
  return $definitions
}

set original    constraints/$level.$mode.sdc
set commands    [sdc_commands $original]
set definitions [sdc_definitions $original $commands]

# =============================================================================
# Budgets of the original constraints
# =============================================================================

read_db $::env(BUILD)/6_final.odb
read_corners $corners
foreach corner $corners {
  read_spef -corner $corner $::env(BUILD)/6_final.spef
}
set ::clock_tree_built 1
read_constraints $mode

# The file's variables are taken at once, before this script's own names
# can overwrite them
set values [dict map {name definition} $definitions {set ::$name}]

set figures [port_timing]
if {![dict size $figures]} {
  error "$original: no port delay timed at any port"
}
set channel [open $folder/$level.$mode.ports.txt w]
dict for {key times} $figures {
  puts $channel [concat $key [lmap time $times {format %.4f $time}]]
}
close $channel

# =============================================================================
# Resolution
# =============================================================================

# A variable from at_mean_arrival is written as the words that it held in
# this session, a number as itself, and a selection as the command that
# made it.
proc resolve_words {words} {
  return [join [lmap word $words {
    expr {[string match {_*_p_Pin} $word] ? "\[get_pins {[get_full_name $word]}\]" : $word}
  }] " "]
}

proc resolve {command} {
  global definitions values
  set text  ""
  set start 0
  foreach {match expand name} [regexp -all -inline -indices {(\{\*\})?\$(\w+)} $command] {
    set name [string range $command {*}$name]
    append text [string range $command $start [expr {[lindex $match 0] - 1}]]
    set start [expr {[lindex $match 1] + 1}]
    if {![dict exists $definitions $name]} {
      error "$name is not set in the file"
    }
    set definition [dict get $definitions $name]
    set value      [dict get $values $name]
    if {[lindex $expand 0] >= 0} {
      append text [resolve_words $value]
    } elseif {[string is double -strict $value]} {
      append text $value
    } elseif {[regexp {^\[(get_ports|all_inputs|all_outputs)\M.*\]$} $definition]} {
      append text $definition
    } else {
      error "$name holds neither a number nor a port selection"
    }
  }
  return [append text [string range $command $start end]]
}

# The procedures are left out, every port delay is written with its clock,
# reference pin and number, and the clocks are propagated outright, since
# the hand-off is a routed level.
set written {}
foreach command $commands {
  if {[regexp {^source\s+(\S+)} $command -> file]} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "$original: sources $file, which the hand-off does not hold"
    }
    continue
  }
  if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n(.*)\n\}$} \
         $command -> body]} {
    lappend written [join [lmap line [split $body "\n"] {string trim $line}] "\n"]
    continue
  }
  if {[regexp {^set_(input|output)_delay\M} $command]} {
    if {[catch {resolve $command} text]} {
      error "$original: $text, in: $command"
    }
    if {[regexp {\{\*\}|mean_arrival} $text]} {
      error "$original: left unresolved: $text"
    }
    lappend written $text
    continue
  }
  if {[regexp {mean_arrival|clock_arrival} $command]} {
    if {[regexp {^set\s+\w+\s+\[at_mean_arrival \w+\]$} $command]} {
      lappend written $command
      continue
    }
    error "$original: the budget procedures outside a port delay: $command"
  }
  lappend written $command
}

# A variable that no written command reads any more is left out, and so is
# a blank line that its removal doubles.
set readers [join [lmap command $written {expr {[regexp {^set\s} $command] ? [continue] : $command}}] "\n"]
set text {}
foreach command $written {
  if {[regexp {^set\s+(\w+)\s} $command -> name] && ![regexp "\\\$(::)?$name\\M" $readers]} continue
  if {$command eq "" && [lindex $text end] eq ""} continue
  lappend text $command
}
if {[regexp -line {^.*(mean_arrival|clock_arrival).*$} [join $text "\n"] line]} {
  error "$original: a budget procedure is still called: $line"
}

set channel [open $folder/$level.$mode.sdc w]
puts $channel [join $text "\n"]
close $channel

set pins [lsort -unique [regexp -all -inline {get_pins \{[^\}]+\}} [join $text "\n"]]]
puts [format "%s.%s.sdc: %d port figures at %s, reference %s" $level $mode [dict size $figures] \
  [join $corners " "] [join $pins ", "]]
