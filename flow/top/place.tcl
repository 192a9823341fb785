# ----------------------------------------------------------------------------
# place.tcl : placement and repair of the top's own logic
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
set_wire_models
set_cell_choice

set_routing_layers -signal M2-M7 -clock M2-M7

# ============================================================================
# Global placement
# ============================================================================

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# ============================================================================
# Port buffers and repair
# ============================================================================

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

repair_design

# Setup repair may swap in SLVT cells, whose share is reported afterwards
repair_timing -setup -skip_last_gasp

# ============================================================================
# Legalization
# ============================================================================

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

write_db $::env(BUILD)/3_place.odb
