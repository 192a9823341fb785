# ==============================================================================
# reference_path.toml : sign-off configuration of the reference path partition
# ==============================================================================

include = "signoff/reference_path.limits.toml"
design  = "designs/reference_path.json"

[files]
synth = "build/reference_path/1_synth.v"
odb   = "build/reference_path/6_final.odb"
gds   = "build/reference_path/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/reference_path.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/reference_path.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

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
name    = "half_the_cells_slvt"
needs   = ["build/reference_path/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_slvt/swap_to_slvt.py build/reference_path/6_final.odb build/reference_path/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py slvt build/reference_path/6_final.odb"
says    = "slvt: FAIL"

[[fault]]
name    = "die_a_fifth_wider"
needs   = ["build/reference_path/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_utilization/widen_die.py build/reference_path/6_final.odb build/reference_path/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py utilization build/reference_path/6_final.odb"
says    = "utilization: FAIL"

[[fault]]
name    = "clock_slew_limit_set"
needs   = ["build/reference_path/6_final.odb", "build/reference_path/6_final.spef"]
build   = "sh -c 'cat tests/cases/measure_clocks/clock_slew_limit.sdc >> constraints/reference_path.func.sdc'"
command = "make measure-clocks LEVELS=reference_path MEASURE_CORNERS=SS"
says    = "sets a clock slew limit, which no measurement checks"

# ------------------------------------------------------------------------------
# Power goal of release 1.3
# ------------------------------------------------------------------------------

# Set from the analysis of release 1.2 (record "P45 power analysis: release
# 1.2", section 4) before the first change of the revision.
[[goal]]
figure = "power_mw"
max    = 6.9
