# -----------------------------------------------------------------------------
# check_constraints.tcl : SDC read and endpoint coverage per mode
# -----------------------------------------------------------------------------

source flow/platform.tcl
read_db $::env(BUILD)/3_2_stitch.odb
read_corners SS

set mode $::env(MODE)
read_constraints $mode

# Unstitched scan inputs would count as unconstrained endpoints, which is
# why this check waits for the chains.
if {![check_setup -verbose]} {
  error "constraints/$::env(LEVEL).$mode.sdc leaves the checks above open"
}
