# -----------------------------------------------------------------------------
# final.tcl : fill, hand-off netlist, DEF and parasitics
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/5_4_eco.odb
set_layers

set build   $::env(BUILD)
set reports $build/reports
file mkdir $reports

# =============================================================================
# Port registers' clock
# =============================================================================

# The buffers that port_clock.tcl swapped for their SLVT twins, in its own
# session, since its extraction drops the router's patches from the wires
set channel [open $build/port_clock.txt]
set swaps [string trim [read $channel]]
close $channel
foreach {name master} $swaps {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "port_clock.txt: no cell $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  puts "port clock: $name to $master"
}

# =============================================================================
# Fill
# =============================================================================

# Each threshold's cells are filled with that threshold's fill, as the
# placer keeps their implants apart
set decaps  {}
set fillers {}
foreach vt {L SL} {
  foreach size {10 6 4 2 1} {
    lappend decaps DECAPx${size}_ASAP7_75t_$vt
  }
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement [concat $decaps $fillers]
global_connect
check_placement -verbose

write_db  $build/6_final.odb
write_def $build/6_final.def

# Fill, decap and tap cells have no function and no model in simulation
write_verilog -remove_cells [concat $decaps $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# =============================================================================
# Parasitics
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
