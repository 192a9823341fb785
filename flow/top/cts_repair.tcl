# ----------------------------------------------------------------------------
# cts_repair.tcl : top repair after the tree, one corner a session
# ----------------------------------------------------------------------------

source flow/platform.tcl

# With both corners loaded, clk_axi takes the slow corner's latency up to its
# gate at FF too, about 80 ps here, and the fast one's at SS. Setup is
# therefore repaired with SS alone and hold with FF alone, as sign-off times
# them. A hold repair with both loaded padded 900 endpoints against 287.
set corner $::env(CORNER)
read_db $::env(BUILD)/$::env(INPUT)
read_corners $corner
set ::clock_tree_built 1
set_wire_models
set_cell_choice
set_layers

estimate_parasitics -placement
read_constraints func

# The scan enable stays free, so that hold repair also sees the shift paths
free_scan_enable

if {$corner eq "SS"} {
  repair_timing -setup -skip_last_gasp
} else {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 40
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

write_db $::env(BUILD)/$::env(OUTPUT)
