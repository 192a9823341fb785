# -----------------------------------------------------------------------------
# place_detail.tcl : port buffers, design repair and legalization
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_2_stitch.odb
read_corners SS
read_sdc constraints/$::env(LEVEL).func.sdc
set_wire_models
set_cell_choice

set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# =============================================================================
# Port buffers
# =============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports passes over scan_en, which the functional mode holds constant
set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
insert_buffer -net [get_nets [$scan_enable getName]] -buffer_cell BUFx2_ASAP7_75t_L \
  -buffer_name scan_en_port_buffer -net_name scan_en_buffered

# =============================================================================
# Repair and legalization
# =============================================================================

repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(BUILD)/3_place.odb
