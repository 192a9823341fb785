# -----------------------------------------------------------------------------
# final.tcl : fill, netlist, DEF and parasitics of the ECO's top
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/$::env(INPUT).odb
set_layers

set build $::env(BUILD)

# =============================================================================
# Fill
# =============================================================================

# The sites that the ECO freed and left empty get fill of their own names,
# so that no base fill cell's name is taken again
set decaps  {}
set fillers {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix ECO1_FILLER_ [concat $decaps $fillers]
global_connect
check_placement -verbose

write_db  $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat $decaps $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# =============================================================================
# Parasitics
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

# =============================================================================
# Cells of the ECO, for the close-up picture
# =============================================================================

set channel [open $build/reports/eco1_new_registers.txt]
set registers [split [string trim [read $channel]] "\n"]
close $channel
set micron [[ord::get_db_block] getDbUnitsPerMicron]
set channel [open $build/reports/eco1_cells.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string match eco1* $name] || [lsearch -exact $registers $name] >= 0} {
    set box [$inst getBBox]
    puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $name [[$inst getMaster] getName] \
      [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
      [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
  }
}
close $channel
