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
  "_18454_",
  "_18455_",
  "_18456_",
  "_18457_",
  "_18458_",
  "_18459_",
  "_18460_",
  "_18461_",
  "_18462_",
  "_18463_",
  "_18464_",
  "_18469_",
  "_18470_",
  "_18471_",
  "_18474_",
  "_18475_",
  "_18476_",
  "_18479_",
  "_18480_",
  "_18481_",
  "_18482_",
  "_18483_",
  "_18484_",
  "_18485_",
  "_18486_",
  "_18487_",
  "_18489_",
  "_18490_",
  "_18491_",
  "_18492_",
  "_18493_",
  "_18494_",
  "_18495_",
  "_18496_",
  "_18497_",
  "_18498_",
  "_18501_",
  "_18502_",
  "_18503_",
  "_18504_",
  "_18505_",
  "_18506_",
  "_18507_",
  "_18508_",
  "_18511_",
  "_18512_",
  "_18513_",
  "_18514_",
  "_18515_",
  "_18516_",
  "_18517_",
  "_18518_",
  "_18519_",
  "_18520_",
  "_18521_",
  "_18522_",
  "_18523_",
  "_18524_",
  "_18525_",
  "_18526_",
  "_18527_",
  "_18528_",
  "_18533_",
  "_18538_",
  "_18543_",
  "_18544_",
  "_18545_",
  "_18546_",
  "_18547_",
  "_18548_",
  "_18549_",
  "_18550_",
  "_18553_",
  "_18554_",
  "_18555_",
  "_18558_",
  "_18559_",
  "_18560_",
  "_18563_",
  "_18564_",
  "_18566_",
  "_18567_",
  "_18568_",
  "_18569_",
  "_18570_",
  "_18571_",
  "_18572_",
  "_18573_",
  "_18574_",
  "_18575_",
  "_18576_",
  "_18577_",
  "_18578_",
  "_18579_",
  "_18580_",
  "_18581_",
  "_18582_",
  "_18583_",
  "_18584_",
  "_18587_",
  "_18588_",
  "_18589_",
  "_18592_",
  "_18593_",
  "_18594_",
  "_18597_",
  "_18598_",
  "_18599_",
  "_18600_",
  "_18601_",
  "_18602_",
  "_18603_",
  "_18604_",
  "_18605_",
  "_18606_",
  "_18607_",
  "_18608_",
  "_18609_",
  "_18610_",
  "_18611_",
  "_18612_",
  "_18613_",
  "_18614_",
  "_18615_",
  "_18616_",
  "_18617_",
  "_18620_",
  "_18621_",
  "_18622_",
  "_18625_",
  "_18626_",
  "_18627_",
  "_18630_",
  "_18631_",
  "_18632_",
  "_18633_",
  "_18634_",
  "_18635_",
  "_18636_",
  "_18637_",
  "_18638_",
  "_18639_",
  "_18640_",
  "_18641_",
  "_18642_",
  "_18643_",
  "_18644_",
  "_18645_",
  "_18646_",
  "_18647_",
  "_18648_",
  "_18649_",
  "_18650_",
  "_18653_",
  "_18654_",
  "_18655_",
  "_18658_",
  "_18659_",
  "_18660_",
  "_18663_",
  "_18664_",
  "_18665_",
  "_18666_",
  "_18667_",
  "_18668_",
  "_18669_",
  "_18670_",
  "_18671_",
  "_18672_",
  "_18673_",
  "_18674_",
  "_18675_",
  "_18676_",
  "_18677_",
  "_18678_",
  "_18679_",
  "_18680_",
  "_18681_",
  "_18682_",
  "_18683_",
  "_18684_",
  "_18685_",
  "_18686_",
  "_18687_",
  "_18688_",
  "_18689_",
  "_18690_",
  "_18691_",
  "_18692_",
  "_18709_",
  "_18710_",
  "_18711_",
  "_18712_",
  "_18713_",
  "_23935_",
  "_23936_",
  "_24309_",
  "hold4483",
  "hold4484",
  "place2174",
  "place2175",
  "place2205",
  "place2206",
  "place2207",
  "place2208",
  "place2209",
  "place2210",
  "place2211",
  "place3142",
  "place3143",
  "place3144",
  "place3145",
  "wire5495",
  "wire5496",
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
