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

# The ECO starts from the base's routed top. The cells that it removes are
# listed below, with their reason in the one reason of the table. make
# writes the list from the edit step's report each time the edit runs.
[frozen]
start  = "build/duskwing/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement"]
# Removed cells, written by flow/eco1/frozen_except.py
except = [
  "_18828_",
  "_18829_",
  "_18830_",
  "_18831_",
  "_18832_",
  "_18833_",
  "_18834_",
  "_18835_",
  "_18836_",
  "_18837_",
  "_18838_",
  "_18844_",
  "_18845_",
  "_18848_",
  "_18854_",
  "_18855_",
  "_18856_",
  "_18857_",
  "_18858_",
  "_18859_",
  "_18860_",
  "_18861_",
  "_18862_",
  "_18863_",
  "_18864_",
  "_18865_",
  "_18866_",
  "_18867_",
  "_18868_",
  "_18869_",
  "_18870_",
  "_18876_",
  "_18877_",
  "_18880_",
  "_18886_",
  "_18887_",
  "_18888_",
  "_18889_",
  "_18890_",
  "_18891_",
  "_18892_",
  "_18893_",
  "_18894_",
  "_18895_",
  "_18896_",
  "_18897_",
  "_18898_",
  "_18899_",
  "_18900_",
  "_18901_",
  "_18902_",
  "_18903_",
  "_18904_",
  "_18905_",
  "_18906_",
  "_18909_",
  "_18910_",
  "_18911_",
  "_18912_",
  "_18913_",
  "_18914_",
  "_18915_",
  "_18916_",
  "_18919_",
  "_18920_",
  "_18921_",
  "_18922_",
  "_18923_",
  "_18924_",
  "_18925_",
  "_18926_",
  "_18927_",
  "_18929_",
  "_18930_",
  "_18933_",
  "_18934_",
  "_18935_",
  "_18938_",
  "_18939_",
  "_18940_",
  "_18943_",
  "_18944_",
  "_18954_",
  "_18955_",
  "_18956_",
  "_18957_",
  "_18958_",
  "_18959_",
  "_18960_",
  "_18961_",
  "_18962_",
  "_18963_",
  "_18964_",
  "_18965_",
  "_18966_",
  "_18967_",
  "_18968_",
  "_18971_",
  "_18972_",
  "_18973_",
  "_18976_",
  "_18977_",
  "_18978_",
  "_18979_",
  "_18980_",
  "_18981_",
  "_18982_",
  "_18983_",
  "_18984_",
  "_18985_",
  "_18986_",
  "_18987_",
  "_18988_",
  "_18989_",
  "_18990_",
  "_18991_",
  "_18992_",
  "_18993_",
  "_18994_",
  "_18995_",
  "_18996_",
  "_18997_",
  "_19002_",
  "_19007_",
  "_19008_",
  "_19009_",
  "_19010_",
  "_19011_",
  "_19012_",
  "_19013_",
  "_19014_",
  "_19015_",
  "_19016_",
  "_19017_",
  "_19018_",
  "_19019_",
  "_19020_",
  "_19021_",
  "_19022_",
  "_19023_",
  "_19039_",
  "_19040_",
  "_19041_",
  "_19042_",
  "_19043_",
  "_19044_",
  "_19045_",
  "_19046_",
  "_19047_",
  "_19048_",
  "_19049_",
  "_19050_",
  "_19051_",
  "_19052_",
  "_19053_",
  "_19054_",
  "_19055_",
  "_19056_",
  "_19057_",
  "_19060_",
  "_19061_",
  "_19062_",
  "_19065_",
  "_19066_",
  "_19067_",
  "_19070_",
  "_19071_",
  "_19072_",
  "_19073_",
  "_19074_",
  "_19075_",
  "_19076_",
  "_19077_",
  "_19078_",
  "_19079_",
  "_19080_",
  "_19081_",
  "_19082_",
  "_19083_",
  "_19084_",
  "_19085_",
  "_19086_",
  "_19087_",
  "_24847_",
  "_24848_",
  "_25304_",
  "place2345",
  "place2346",
  "place2351",
  "place2352",
  "place2371",
  "place2387",
  "place2421",
  "place2422",
  "place3368",
  "place3369",
  "place3370",
  "place3375",
  "place3376",
  "place3377",
  "place3378",
  "place3380",
  "place3381",
  "place3382",
  "place3383",
  "place3404",
  "place3405",
  "place3406",
  "place3428",
  "place3429",
  "place3430",
]
# End of removed cells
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

[[fault]]
name    = "grid_shape_on_reserved_track"
needs   = ["build/duskwing_eco1/6_final.odb"]
build   = "openroad -python -no_init -no_splash -exit tests/cases/measure_m7/draw_stack.py build/duskwing_eco1/6_final.odb build/duskwing_eco1/6_final.odb"
command = "openroad -python -no_init -no_splash -exit scripts/measure_layout.py m7 build/duskwing_eco1/6_final.odb"
says    = "m7: FAIL"

# ------------------------------------------------------------------------------
# Power goal of release 1.3
# ------------------------------------------------------------------------------

# Set from the analysis of release 1.2 (record "P45 power analysis: release
# 1.2", section 4) before the first change of the revision.
[[goal]]
figure = "power_mw"
max    = 224.2
