# -----------------------------------------------------------------------------
# canceller_slice.mk : canceller slice partition settings
# -----------------------------------------------------------------------------

canceller_slice_TOP          := canceller_slice
canceller_slice_RTL          := rtl/common/regfile_64x64.sv $(sort $(wildcard rtl/slice/*.sv))
canceller_slice_MACROS       := fakeregfile_64x64

# Delay target of the ABC mapper, ps. At 750 ps the placed slice missed by
# 9.6 ps at 72 endpoints, with 246 um2 more cell area than at 650 ps.
canceller_slice_ABC_TARGET   := 650

# Outline, um
canceller_slice_DIE          := 94.176 146.88

# Macro columns: instance:side:centre as a fraction of the core height
canceller_slice_MACRO_PLACE  := u_history:west:0.37 \
                                u_delayed:west:0.63 \
                                u_taps_work:east:0.37 \
                                u_taps_next:east:0.63

# Keep-outs around each macro, um: hard halo, soft channel on the pin side
canceller_slice_MACRO_HALO   := 1.08
canceller_slice_PIN_CHANNEL  := 4.32

# Pin groups: edge:from:to:names, spans as fractions of the edge
canceller_slice_PINS         := south:0.04:0.16:scan_en,scan_in[*] \
                                south:0.18:0.46:ref_valid,ref_data[*] \
                                south:0.48:0.52:clk,rst_n \
                                south:0.54:0.82:rx_valid,rx_data[*] \
                                north:0.04:0.16:scan_out[*] \
                                north:0.18:0.40:cancel_valid,cancel_data[*] \
                                north:0.42:0.96:cfg_enable,cfg_adapt,cfg_nco_step[*],cfg_mu[*],cfg_epsilon[*],stat_running

# Target density of global placement
canceller_slice_PLACE_DENSITY := 0.62

# Threads from the clock tree on; a run repeats exactly only at the same count
canceller_slice_ROUTE_THREADS := 8

# The tree's gated branches are padded to the latest of them, since the
# gated registers came about 80 ps after the multipliers on the free clock
# that they feed after routing (runs P46 and P47, setup -29.8 and -35.7 ps)
canceller_slice_GATE_BALANCE := 1
canceller_slice_GATE_TARGET  := latest
