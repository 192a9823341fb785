# -----------------------------------------------------------------------------
# reference_path.mk : reference partition settings
# -----------------------------------------------------------------------------

reference_path_TOP           := reference_path
reference_path_RTL           := rtl/common/sram_256x32.sv $(sort $(wildcard rtl/reference/*.sv))
reference_path_MACROS        := fakeram7_256x32

# Delay target of the ABC mapper, ps. At 650 ps the synthesized logic was
# 11% larger than at 750 ps, more than the 53% outline can take.
reference_path_ABC_TARGET    := 750

# Outline, um
reference_path_DIE           := 21.168 146.88

# Macro columns: instance:side:centre as a fraction of the core height
reference_path_MACRO_PLACE   := u_delay_line:west:0.66

# Keep-outs around each macro, um: hard halo, soft channel on the pin side
reference_path_MACRO_HALO    := 1.08
reference_path_PIN_CHANNEL   := 2.16

# Pin groups: edge:from:to:names, spans as fractions of the edge
reference_path_PINS          := west:0.08:0.36:tx_valid,tx_data[*] \
                                south:0.04:0.20:scan_en,scan_in[*] \
                                south:0.46:0.54:clk,rst_n \
                                south:0.60:0.96:ref_valid,ref_data[*] \
                                north:0.04:0.20:scan_out[*] \
                                north:0.30:0.90:cfg_enable,cfg_coarse_delay[*],cfg_fine_delay[*],stat_running

# Target density of global placement
reference_path_PLACE_DENSITY := 0.62

# Threads from the clock tree on; a run repeats exactly only at the same count
reference_path_ROUTE_THREADS := 4

# The tree's gated branches are padded to the mean arrival of the registers,
# since six in seven of them are gated and the free port registers came
# 80 to 110 ps early after the ECO stage's clock net repair (run P46)
reference_path_GATE_BALANCE := 1
