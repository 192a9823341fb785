# -----------------------------------------------------------------------------
# place_detail.tcl : port buffers, design repair and legalization
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_2_stitch.odb
read_corners SS
read_constraints func

# scan_en is freed here, since port buffering and design repair skip a
# constant net and its fanout tree would not be built
unset_case_analysis [get_ports scan_en]
set_wire_models
set_cell_choice

set_routing_layers -signal M2-M5 -clock M2-M5
estimate_parasitics -placement

# =============================================================================
# Port buffers
# =============================================================================

buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# =============================================================================
# Repair and legalization
# =============================================================================

repair_design

# Setup repair may swap in SLVT cells, whose share is measured afterwards
repair_timing -setup -skip_last_gasp -max_utilization 85

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(BUILD)/3_place.odb
