# -----------------------------------------------------------------------------
# flat_timing.tcl : flat timing of the top and its partitions
# -----------------------------------------------------------------------------

set mode    $::env(MODE)
set corner  $::env(CORNER)
set root    $::env(FINAL_ROOT)
set reports $::env(REPORTS)
set allowed $::env(UNANNOTATED_LIMIT)
set report  $reports/$mode.$corner.txt
file mkdir $reports
file delete $report

set levels {duskwing reference_path canceller_slice}
set partitions {
  u_reference reference_path
  u_slice0    canceller_slice
  u_slice1    canceller_slice
  u_slice2    canceller_slice
  u_slice3    canceller_slice
}

foreach level $levels {
  foreach kind {v spef} {
    if {![file readable $root/$level/6_final.$kind]} {
      error "missing $root/$level/6_final.$kind"
    }
  }
}

# Warnings while a file is read mean objects that did not match, so each
# read is captured and any warning stops the run.
proc quietly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "$what: $message"
  }
  set warnings [regexp -all -inline -line {^Warning.*$} $text]
  if {[llength $warnings]} {
    error "$what: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# =============================================================================
# Libraries
# =============================================================================

# The platform's Liberty list is shared with the flow. OpenSTA keeps its
# thread count under the sta namespace.
interp alias {} set_thread_count {} sta::set_thread_count
set ::env(MACROS) {fakeram7_256x32 fakeregfile_64x64}
source flow/platform.tcl
suppress_msg 1212
define_corners $corner
read_timing_views $corner

# =============================================================================
# Netlists and parasitics
# =============================================================================

foreach level $levels {
  read_verilog $root/$level/6_final.v
}
quietly "link" { link_design duskwing }

quietly "top parasitics" { read_spef $root/duskwing/6_final.spef }
foreach {instance level} $partitions {
  quietly "$instance parasitics" { read_spef -path $instance $root/$level/6_final.spef }
}

# =============================================================================
# Constraints
# =============================================================================

set ::clock_tree_built 1
quietly "constraints" { read_sdc constraints/duskwing.$mode.sdc }

# =============================================================================
# Annotation
# =============================================================================

# A driver whose net has no load, such as an unused macro output, has no
# parasitics to read and is not counted.
proc load_count {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin] && [llength [get_ports -quiet $name]]} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  if {![llength $pin] || [$pin net] eq "NULL"} {
    return [expr {[llength $pin] ? 0 : -1}]
  }
  set loads 0
  set pins [[$pin net] connected_pin_iterator]
  while {[$pins has_next]} {
    incr loads [[$pins next] is_load]
  }
  $pins finish
  return $loads
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "no unannotated count in:\n$annotation"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  if {[load_count $name] == 0} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}

# =============================================================================
# Slack
# =============================================================================

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# =============================================================================
# Buses across the partition boundaries
# =============================================================================

proc worst {side selection} {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$selection]
  set best {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![llength $best] || $slack < [lindex $best 0]} {
      set best [list $slack [get_full_name [get_property $path startpoint]] \
                  [get_full_name [get_property $path endpoint]]]
    }
  }
  if {![llength $best]} {
    return {none - -}
  }
  return [lreplace $best 0 0 [format %.1f [lindex $best 0]]]
}

set buses [list \
  "transmit"      [list -through [get_pins -quiet u_reference/tx_*]] \
  "reference out" [list -through [get_pins -quiet u_reference/ref_*]] \
  "configuration" [list -through [get_pins -quiet u_*/cfg_*]] \
  "status"        [list -through [get_pins -quiet u_*/stat_running]] \
  "reset"         [list -through [get_pins -quiet u_*/rst_n]] \
  "scan in"       [list -through [get_pins -quiet u_*/scan_in*]] \
  "scan out"      [list -through [get_pins -quiet u_*/scan_out*]]]
foreach k {0 1 2 3} {
  lappend buses "reference $k" [list -through [get_pins -quiet u_slice$k/ref_*]]
  lappend buses "receive $k"   [list -through [get_pins -quiet u_slice$k/rx_*]]
  lappend buses "cancelled $k" [list -through [get_pins -quiet u_slice$k/cancel_*]]
  set station [get_cells -quiet "gen_monitor\\\[$k\\\]*u_residual_station*"]
  lappend buses "residual $k"  [list -to [get_pins -quiet -of_objects $station -filter "lib_pin_name == D"]]
}

# A bus's worst setup and worst hold paths can run through different
# partitions, so both are named
set table [format "%-14s %-5s %9s  %-52s %s" bus check "slack, ps" startpoint endpoint]
foreach {bus selection} $buses {
  if {![llength [lindex $selection 1]]} {
    error "bus $bus: no pin or register matches"
  }
  set setup_path [worst max $selection]
  set hold_path  [worst min $selection]
  if {[lindex $setup_path 0] eq "none" && [lindex $hold_path 0] eq "none"} {
    error "bus $bus: no timed path"
  }
  foreach {check path} [list setup $setup_path hold $hold_path] {
    append table "\n" [format "%-14s %-5s %9s  %-52s %s" $bus $check {*}$path]
  }
}

# =============================================================================
# Report
# =============================================================================

set passed [expr {$setup >= 0 && $hold >= 0 && [llength $unannotated] <= $allowed}]
set verdict [expr {$passed ? "PASS" : "FAIL"}]
set summary [format "flat %-5s %s  setup WNS %.1f ps  TNS %.1f ps  hold %.1f ps  unannotated nets %d  %s" \
  $mode $corner $setup $tns $hold [llength $unannotated] $verdict]

set channel [open $report w]
puts $channel $summary
puts $channel "netlists and parasitics from $root/{[join $levels ,]}"
puts $channel "clock references [array names ::clock_arrival::chosen]"
puts $channel ""
puts $channel $table
puts $channel ""
puts $channel "unannotated drivers with a load: [llength $unannotated] (at most $allowed)"
foreach name [lrange $unannotated 0 19] {
  puts $channel "  $name"
}
puts $channel "unannotated drivers without a load: $unloaded"
close $channel

report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 3 -digits 1                         >> $report

puts $summary
if {!$passed} {
  exit 1
}
