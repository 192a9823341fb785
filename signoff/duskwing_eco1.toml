# ==============================================================================
# duskwing_eco1.toml : sign-off configuration of the top after ECO 1
# ==============================================================================

include = "signoff/duskwing_eco1.limits.toml"
design  = "build/duskwing_eco1/design.json"

[files]
synth = "build/duskwing_eco1/1_synth.v"
odb   = "build/duskwing_eco1/6_final.odb"
gds   = "build/duskwing_eco1/6_final.gds"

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
# Frozen base
# ------------------------------------------------------------------------------

# The ECO starts from release 1.1's routed top. The cells that it removes are
# listed below, each group with its reason in the one reason of the table.
[frozen]
start  = "build/duskwing/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "ECO 1 removes the gates of the old read, write-response and read-response cones that the new cones replace, and takes the fill and decap cells out of the sites that its new cells and hold buffers are placed in"

# ------------------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------------------

# From the plan, before the first run on the committed patch: 72 new
# registers (64 copies of WINDOWS and 8 flags), about 300 gates for the
# WINDOWS compare, the flags and the read and write decode, up to 130 hold
# buffers, and fill for the freed sites that the new cells leave empty, about
# twice as many cells again. The nets are those of the new cells, the nets
# whose pins the new cones and the removed gates change, the clock leaves and
# chain links, and the neighbours that the router moves.
[[goal]]
figure = "cells_added"
max    = 1500

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 2000

# ------------------------------------------------------------------------------
# Faults of the project's own checks
# ------------------------------------------------------------------------------

[[fault]]
name    = "extra_reference_station"
build   = "patch -p0 -d build/duskwing_eco1/src -i ../../../tests/cases/latency/extra_station.patch"
command = "make latency LATENCY_VIEWS=rtl LATENCY_RTL=build/duskwing_eco1/src/rtl"
says    = "reference latency differs between slices"

[[fault]]
name    = "slice_moved_east"
needs   = ["build/duskwing_eco1/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_channels/move_partition.py build/duskwing_eco1/6_final.odb build/duskwing_eco1/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py channels build/duskwing_eco1/6_final.odb"
says    = "channels: FAIL"

[[fault]]
name    = "wire_in_reserved_band"
needs   = ["build/duskwing_eco1/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_m7/draw_wire.py build/duskwing_eco1/6_final.odb build/duskwing_eco1/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py m7 build/duskwing_eco1/6_final.odb"
says    = "m7: FAIL"
