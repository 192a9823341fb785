# -----------------------------------------------------------------------------
# views.tcl : abstract LEF and Liberty of a placed partition
# -----------------------------------------------------------------------------

source flow/platform.tcl

set level  $::env(LEVEL)
set corner $::env(CORNER)
set views  $::env(BUILD)/views
file mkdir $views

read_db $::env(BUILD)/3_place.odb
read_corners $corner

# =============================================================================
# Constraints
# =============================================================================

# The model is written from the partition's own SDC less set_driving_cell,
# because write_timing_model adds the clock port's driver into every arc.
set channel [open constraints/$level.func.sdc]
set text [regsub -all {\\\n} [read $channel] " "]
close $channel

set sdc $views/$level.$corner.sdc
set channel [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $sdc

# scan_en is freed so that the view carries the scan_in setup and scan_out
# arcs that the top times in shift.
unset_case_analysis [get_ports scan_en]

set_wire_models
set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# =============================================================================
# Views
# =============================================================================

write_timing_model -library_name ${level}_$corner $views/$level.$corner.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
