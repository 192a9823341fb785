# -----------------------------------------------------------------------------
# final_report.tcl : routed timing of one mode at one corner
# -----------------------------------------------------------------------------

source flow/platform.tcl

set build   $::env(BUILD)
set mode    $::env(MODE)
set corner  $::env(CORNER)
set reports $build/reports
file mkdir $reports

# Each corner has a session of its own. With SS and FF read together, the
# top's generated clk_axi took latencies that were neither corner's, and its
# paths read setup and hold misses that neither corner has.
read_db $build/6_final.odb
read_corners $corner
set ::clock_tree_built 1

read_spef $build/6_final.spef
read_constraints $mode

# =============================================================================
# Timing
# =============================================================================

set timing $reports/6_final.$mode.$corner.timing.txt
report_wns -digits 1                                                      > $timing
report_tns -digits 1                                                     >> $timing
report_worst_slack -min -digits 1                                        >> $timing
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1                                    >> $timing
report_checks -path_delay min -group_path_count 5 -digits 1              >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators     >> $timing
report_clock_skew                                                        >> $timing
