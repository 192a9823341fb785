# -----------------------------------------------------------------------------
# report.tcl : placed timing, cells and utilization at SS
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_place.odb
read_corners SS

set mode    $::env(MODE)
set reports $::env(BUILD)/reports
file mkdir $reports

read_constraints $mode

set_wire_models
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# =============================================================================
# Timing
# =============================================================================

set timing $reports/3_place.$mode.timing.txt
report_wns -digits 1                                                      > $timing
report_tns -digits 1                                                     >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1                                    >> $timing
report_checks -path_delay min -group_path_count 3 -digits 1              >> $timing

# The worst paths tend to share one macro, so the endpoints are listed apart
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1             > $reports/3_place.$mode.endpoints.txt

set checks $reports/3_place.$mode.checks.txt
check_setup -verbose                                                      > $checks
report_check_types -max_slew -max_capacitance -max_fanout -violators     >> $checks

# =============================================================================
# Cells and utilization
# =============================================================================

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set count(cell) 0
  set count(slvt) 0
  set count(tap)  0
  set count(macro) 0
  set count(flop) 0
  set count(gate) 0
  set area(cell) 0.0
  set area(tap) 0.0
  set area(macro) 0.0
  set to_um2 [expr {1.0 / [$block getDbUnitsPerMicron] / [$block getDbUnitsPerMicron]}]

  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {[$master getWidth] * [$master getHeight] * $to_um2}]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set kind cell
      if {[string match *_SL $name]} { incr count(slvt) }
      if {[string match SDFH* $name]} { incr count(flop) }
      if {[string match ICG* $name]} { incr count(gate) }
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $size}]
  }

  # Outlines for the placement picture
  set outlines [open $::env(BUILD)/3_place.outlines w]
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    switch -glob -- $name {
      SDFH*   { set kind flop }
      ICG*    { set kind gate }
      BUF*    { set kind buffer }
      TAPCELL* { set kind tap }
      default { set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "logic"}] }
    }
    set box [$inst getBBox]
    puts $outlines "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $outlines "channel [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      set box [$pin getBBox]
      puts $outlines "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set die [$block getDieArea]
  puts $outlines "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  close $outlines

  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] * $to_um2}]
  set die [$block getDieArea]
  set die_area [expr {[$die dx] * [$die dy] * $to_um2}]

  set channel [open $reports/3_place.cells.txt w]
  puts $channel [format "%-28s %10d" "standard cells" $count(cell)]
  puts $channel [format "%-28s %10d" "scan flops" $count(flop)]
  puts $channel [format "%-28s %10d" "clock gates" $count(gate)]
  puts $channel [format "%-28s %10d" "SLVT cells" $count(slvt)]
  puts $channel [format "%-28s %10.1f" "SLVT share, %" [expr {100.0 * $count(slvt) / $count(cell)}]]
  puts $channel [format "%-28s %10d" "tap cells" $count(tap)]
  puts $channel [format "%-28s %10d" "macros" $count(macro)]
  puts $channel [format "%-28s %10.1f" "cell area, um2" $area(cell)]
  puts $channel [format "%-28s %10.1f" "macro area, um2" $area(macro)]
  puts $channel [format "%-28s %10.1f" "core area, um2" $core_area]
  puts $channel [format "%-28s %10.1f" "die area, um2" $die_area]
  puts $channel [format "%-28s %10.1f" "core utilization, %" \
    [expr {100.0 * ($area(cell) + $area(tap) + $area(macro)) / $core_area}]]
  puts $channel [format "%-28s %10.1f" "die utilization, %" \
    [expr {100.0 * ($area(cell) + $area(macro)) / $die_area}]]
  puts $channel [format "%-28s %10.1f" "worst setup slack, ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $channel [format "%-28s %10.1f" "total negative slack, ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $channel
}
