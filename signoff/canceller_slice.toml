# ==============================================================================
# canceller_slice.toml : sign-off configuration of the canceller slice partition
# ==============================================================================

include = "signoff/canceller_slice.limits.toml"
design  = "designs/canceller_slice.json"

[files]
synth = "build/canceller_slice/1_synth.v"
odb   = "build/canceller_slice/6_final.odb"
gds   = "build/canceller_slice/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/canceller_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/canceller_slice.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The partition keeps 200 ps of each 904.22 ps cycle at a port; the top owns
# the rest, so the outside delay is 704.22 ps. An input that the top drives
# from a register changes no earlier than 20 ps after the mean clock arrival
# (Duskwing specification, section 9), so the earliest input delay is 20 ps.
[[timing.port]]
name       = ["*"]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 5.0

[[timing.port]]
name       = ["*"]
modes      = ["func"]
input_ns   = [0.020, 0.70422]
output_ns  = [0.0, 0.70422]

# Scan shift runs at 100 MHz, so half of its 10 ns period is given to each
# side of a partition port; inputs keep the 20 ps of the functional mode,
# and scan_en takes none.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_ns   = [0.020, 5.0]
output_ns  = [0.0, 5.0]

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "pin_off_its_edge"
needs   = ["build/canceller_slice/3_2_stitch.odb"]
build   = "openroad -python -no_splash -exit tests/cases/floorplan/move_pin.py build/canceller_slice/3_2_stitch.odb build/canceller_slice/3_2_stitch.odb"
command = "make check-floorplan-canceller_slice FLOORPLAN_ODB=build/canceller_slice/3_2_stitch.odb"
says    = "scan_out[0] is off north"

[[fault]]
name    = "chain_cell_dropped"
needs   = ["build/canceller_slice/scan_chains.json", "build/canceller_slice/6_final.v"]
build   = "python3 tests/cases/scan_shift/damage_chain.py drop build/canceller_slice/scan_chains.json build/canceller_slice/scan_chains.json build/canceller_slice/scan_chains.json"
command = "make scan-shift SCAN_LEVELS=canceller_slice"
says    = "scan shift: 3 of 4 chains passed"

# ------------------------------------------------------------------------------
# Power goal of release 1.3
# ------------------------------------------------------------------------------

# Set from the analysis of release 1.2 (record "P45 power analysis: release
# 1.2", section 4) before the first change of the revision.
[[goal]]
figure = "power_mw"
max    = 52.2
