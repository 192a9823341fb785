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

# ------------------------------------------------------------------------------
# Ports and crossings
# ------------------------------------------------------------------------------

[[timing.port]]
name     = ["clk_axi_en"]
modes    = ["func"]
input_ns = [0.0, 0.405]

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
