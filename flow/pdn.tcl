# -----------------------------------------------------------------------------
# pdn.tcl : partition power grid, M1/M2 rails and M5 straps
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/2_2_scan.odb

# =============================================================================
# Supply nets
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# The M5 straps are the partition's supply pins. Their 2.976 um pitch is a
# whole number of M5 tracks, so every copy of a partition lands on track.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# =============================================================================
# Macro grid
# =============================================================================

# Macro supply pins are M4 bars across the whole macro, met by the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# =============================================================================
# Checks
# =============================================================================

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating]} {
  error "[llength $floating] supply pins off their nets, first [lrange $floating 0 9]"
}

write_db $::env(BUILD)/2_floorplan.odb

# check_placement would also judge the unplaced standard cells, so they are
# dropped from this session once the database is written. A failure here
# removes the database through make.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    odb::dbInst_destroy $inst
  }
}
check_placement -verbose
