# ----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement of the top
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_corners SS
foreach lib $::env(PARTITION_LIBS_SS) {
    read_liberty -corner SS $lib
}
read_sdc constraints/duskwing.func.sdc

# scan_en is freed here, since repair skips a constant net and would leave
# its fanout across the die unbuffered
unset_case_analysis [get_ports scan_en]

# Setup repair leaves scan_en alone, as it changes only between shift and
# capture and the shift constraints time it.
set_false_path -from [get_ports scan_en]
set_wire_models
set_cell_choice

set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD)/3_1_global.odb
