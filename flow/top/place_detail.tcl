# ----------------------------------------------------------------------------
# place_detail.tcl : port buffers, repair and legalization of the top
# ----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_2_stitch.odb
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
estimate_parasitics -placement

# ============================================================================
# Port buffers and repair
# ============================================================================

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
