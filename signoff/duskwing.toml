# ==============================================================================
# duskwing.toml : sign-off configuration of the Duskwing top
# ==============================================================================

include = "signoff/duskwing.limits.toml"
design  = "designs/duskwing.json"

[files]
synth = "build/duskwing/1_synth.v"
odb   = "build/duskwing/6_final.odb"
gds   = "build/duskwing/6_final.gds"

# ------------------------------------------------------------------------------
# Runs beyond the design's twelve
# ------------------------------------------------------------------------------

# The command takes twelve runs of a bench at most, and the locked testbench
# takes one case a run, so the cases of the cancelled data in a core reset
# and of a monitor stop followed at once by a new window run as a second
# bench of the same testbench.
[[extra_bench]]
top      = "duskwing_tb"
files    = ["tb/duskwing_tb.sv"]
plusargs = ["+test=cancel_reset", "+test=stop_restart"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/duskwing.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/duskwing.shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.sv"]

[[macro]]
name = "reference_path"
lef  = "build/reference_path/views/reference_path.lef"
gds  = "build/reference_path/6_final.gds"
lib  = { slow = "build/reference_path/views/reference_path.SS.lib", typical = "build/reference_path/views/reference_path.TT.lib", fast = "build/reference_path/views/reference_path.FF.lib" }

[[macro]]
name = "canceller_slice"
lef  = "build/canceller_slice/views/canceller_slice.lef"
gds  = "build/canceller_slice/6_final.gds"
lib  = { slow = "build/canceller_slice/views/canceller_slice.SS.lib", typical = "build/canceller_slice/views/canceller_slice.TT.lib", fast = "build/canceller_slice/views/canceller_slice.FF.lib" }

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["clk_axi_en"]
modes    = ["func"]
input_ns = [0.0, 0.405]

# Scan ports carry data in the functional mode too, so they get the budgets of
# the other data pins; in shift every functional port has a quarter of the
# 10 ns period outside.
[[timing.port]]
name       = ["scan_in*"]
modes      = ["func"]
input_ns   = [0.0, 0.405]

[[timing.port]]
name       = ["scan_out*"]
modes      = ["func"]
output_ns  = [0.0, 0.45]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_ns   = [0.0, 2.5]
output_ns  = [0.0, 2.5]

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_axi_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the reset pins are controllable in test"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only (interface specification, section 4.1), so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words and address bits 1:0 are ignored (interface specification, section 4.1)"

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "extra_reference_station"
build   = "patch -p0 -i tests/cases/latency/extra_station.patch"
command = "make latency LATENCY_VIEWS=rtl"
says    = "reference latency differs between slices"

[[fault]]
name    = "slice_moved_east"
needs   = ["build/duskwing/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_channels/move_partition.py build/duskwing/6_final.odb build/duskwing/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py channels build/duskwing/6_final.odb"
says    = "channels: FAIL"

[[fault]]
name    = "wire_in_reserved_band"
needs   = ["build/duskwing/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_m7/draw_wire.py build/duskwing/6_final.odb build/duskwing/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py m7 build/duskwing/6_final.odb"
says    = "m7: FAIL"

[[fault]]
name    = "grid_shape_on_reserved_track"
needs   = ["build/duskwing/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_m7/draw_stack.py build/duskwing/6_final.odb build/duskwing/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py m7 build/duskwing/6_final.odb"
says    = "m7: FAIL"

# ------------------------------------------------------------------------------
# Power goal of release 1.3
# ------------------------------------------------------------------------------

# Set from the analysis of release 1.2 (record "P45 power analysis: release
# 1.2", section 4) before the first change of the revision.
[[goal]]
figure = "power_mw"
max    = 223.9
