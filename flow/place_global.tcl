# -----------------------------------------------------------------------------
# place_global.tcl : timing-driven global placement
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/2_floorplan.odb
read_corners SS
read_constraints func

# scan_en is freed here, since design repair skips a constant net and its
# fanout tree would not be built
unset_case_analysis [get_ports scan_en]
set_wire_models
set_cell_choice

set_routing_layers -signal M2-M5 -clock M2-M5

# scan_in drives nothing until the chains are stitched, so its input delay
# would stand as the worst net slack (-704 ps) and flatten the weights of
# timing-driven placement
unset_input_delay -clock clk_core [get_ports {scan_in[*]}]

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(BUILD)/3_1_global.odb
