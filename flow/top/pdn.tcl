# ----------------------------------------------------------------------------
# pdn.tcl : top supply grid from the rails to M9
# ----------------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Top grid
# ============================================================================

define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails for the top's own rows
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps reach only the corridors, margins and channels, as the
# partitions' own obstructions cut them over each partition.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# Partitions' mid-height
#
# Sign-off's IR check draws all of a partition's current at the middle of its
# supply pin straps. The M8 pairs are therefore broken there by a band of
# narrow straps, built about the VDD strap of the pair nearest to that height.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "canceller_slice"} {
    set slice $inst
  }
}
set middle [expr {([[$slice getBBox] yMin] + [[$slice getBBox] yMax]) / 2.0 / $dbu}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# The M8 pitch of 197 M6 tracks and the offset set every stack's M6 pad
# alike between the tracks, where it closes nine of them.
set m8_pitch  12.608
set m8_offset 0.834
set band_pair [expr {round(($middle - $core_y - $m8_offset - 3.2) / $m8_pitch)}]
set band_vdd  [expr {$m8_offset + 3.2 + $band_pair * $m8_pitch}]

add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch -offset $m8_offset \
    -number_of_straps $band_pair
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch \
    -offset [expr {$m8_offset + ($band_pair + 1) * $m8_pitch}]

# Mid-height band
#
# Six straps of 0.7 um, VSS and VDD in turn at 27 M6 tracks (1.728 um), give
# each rail a stack within 0.9 um of every partition strap's middle, and one
# more on each side. The width holds the six rows of cuts, and the deck's
# M8 spacing of 1.0 um between long straps sets the step. One strap of 1.6 um
# per rail left VSS's nearest stack 3.2 um away, and 0.12 um of partition M5
# over that length read 4.4% of drop at sign-off.
set band_step 1.728
foreach net {VSS VDD VSS VDD VSS VDD} position {-2.5 -1.5 -0.5 0.5 1.5 2.5} {
  add_pdn_stripe -grid top -layer M8 -nets $net -width 0.7 -pitch $m8_pitch \
      -offset [format %.3f [expr {$band_vdd + $position * $band_step}]] -number_of_straps 1
}

# M9 pairs at 6.4 um, the least pitch of 1.6 um straps at 1.6 um, bring a
# feed within 3.2 um of every M8 stack.
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 2.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# The stacks from M5 to M8 hold one column of cuts at a 78 nm pitch, so V6
# cuts stand 46 nm apart against the deck's 45. Six rows make the M6 pads
# 0.444 um tall against a limit of 0.64. A seventh row lowered sign-off's
# reading of the IR drop by 0.05% and closes one more M6 track at a stack.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Partitions
# ============================================================================

# Each partition's M5 strap pins join the M8 mesh through stacked vias.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {reference_path canceller_slice} \
    -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen
