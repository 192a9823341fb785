===============================================================================
Duskwing partition floorplans
===============================================================================

The canceller slice and the reference partition are hardened once each and
placed by the top, the slice four times. Both have a height of 146.88 um, so
that they fill the top's partition band from 6.48 to 153.36 um and the die
comes out near 3:1. Each width is sized from the partition's present synthesis
at a utilization of 53% of the die. Widths and heights are whole steps of the
top's origin grid (0.432 um in x, 2.16 um in y), so that every copy of a
partition lands on the same rows and M4 and M5 tracks.

1 Common rules
===============================================================================

1.1 Grid, core and taps
-------------------------------------------------------------------------------

The grid values that every partition follows are given in the following
table.

========================= ===================================================
Item                      Value
========================= ===================================================
placement site            asap7sc7p5t, 0.054 x 0.27 um
origin grid of the top    0.432 x 2.16 um (8 sites, 8 rows)
height                    146.88 um (68 grid steps, 544 rows)
core inset                1.08 um on every side (20 sites, 4 rows)
macro origin in y         multiple of 2.16 um, so macro pins lie on M4 tracks
macro origin in x         flush with the core edge, on the site grid
tap and end cap cell      TAPCELL_ASAP7_75t_L, taps every 25 um
========================= ===================================================

A macro origin in y must be a multiple of 2.16 um because that is the least
common multiple of the row height (0.27 um) and the M4 track pitch
(0.048 um), which the macro's M4 pins follow.

1.2 Layers and power
-------------------------------------------------------------------------------

Signals route on M1 to M5. Pins on the east and west edges are on M4, those
on the north and south edges on M5, each 0.024 um wide and 0.24 um deep on a
routing track. The grid has M1 and M2 rails on every row (0.018 um wide,
0.54 um pitch) and vertical M5 straps, 0.12 um wide, VDD and VSS 0.072 um
apart, at a pitch of 2.976 um (62 M5 tracks) from an offset of 1.5 um. The
M5 straps are the partition's supply pins. They cross the macros and meet
the macros' M4 supply bars through V4, without a ring, so that the M4 signal
pins on the east and west edges stay free.

1.3 Macro keep-outs
-------------------------------------------------------------------------------

Every macro has a hard halo of 1.08 um, where rows are cut. On its pin side a
soft blockage keeps global placement back, so that the hold buffers that the
macro inputs will need after the clock tree still find room beside the pins.
Each input that switches is expected to need about five BUFx2 (0.0729 um2
each) to meet the macros' 50 ps hold time. The channel is twice the
width that those buffers fill at a density of 0.5 along the macro column,
rounded up to a multiple of 2.16 um, as derived in the following table.

======================= ================= ================= ==================
Item                    fakeregfile_64x64 fakeram7_256x32   Unit
======================= ================= ================= ==================
switching inputs        78                42                per macro
hold buffer area        28.4              15.3              um2 per macro
macros in a column      2                 1
column height           64.72             42.0              um
width at density 0.5    1.76              0.73              um
channel                 4.32              2.16              um
======================= ================= ================= ==================

The register file's 64 mask inputs are tied high by its wrapper, so only its
addresses, write data and enables count.

1.4 Scan chains
-------------------------------------------------------------------------------

Every flop is replaced by its scan twin (DFFHQNx1 by SDFHx1) on the
floorplan, and every clock gate's SE is tied to ``scan_en``. After global
placement the flops are cut into four vertical strips of equal count, one
chain each, and each strip is walked from the south edge to the north edge in
bands of four rows, alternating direction. ``scan_in[i]`` enters on the south
edge and ``scan_out[i]`` leaves on the north edge, with chain 0 in the
westmost strip. SDFHx1 has only an inverted output, so every cell of a chain
inverts. The flow writes the chains in shift order to
``build/LEVEL/scan_chains.json`` for the shift simulation.

1.5 Checks
-------------------------------------------------------------------------------

The flow stops with an error when a mode's SDC names an object that the
netlist lacks, when the functional or shift mode leaves an endpoint
unconstrained once the chains are stitched, when a macro overlaps a tap or
leaves the core, or when a supply pin or shape is off the grid. The target
``check-floorplan-LEVEL`` then holds the latest placed database to the rules
in the following table, one line each.

============== ================================================================
Check          Rule
============== ================================================================
utilization    synthesized cells, scan increment and macros at 53 +/- 2% of
               the die
keep-outs      no row within a macro's 1.08 um halo, and once the cells are
               legalized no standard cell either
pin sides      each port in its group's span, on the group's edge and layer
orientation    every macro flush with its column's edge, pins facing the core
scan chains    four chains from ``scan_in[i]`` to ``scan_out[i]``, every flop
               on exactly one, every SE on ``scan_en``
layers         no pin, wire or strap above M5, routing layers up to M5
============== ================================================================

2 Canceller slice
===============================================================================

2.1 Outline
-------------------------------------------------------------------------------

The outline follows from the synthesis at RTL freeze (commit 98c3479) as
shown in the following table. The present RTL synthesizes to 47,768 cells
with the same 4,568 flops and 16 clock gates.

================================= ============ ===============================
Item                              Value        Note
================================= ============ ===============================
cells after synthesis             47,986       4,568 flops, 16 clock gates
standard cell area                6,029.1 um2  LVT and SLVT, before scan
scan flop increment               333.0 um2    4,568 x 0.0729 um2
macro area                        936.3 um2    4 x 8.36 x 28 um
area at 53%                       13,770.4 um2 die area
width at 146.88 um                93.75 um     before rounding
outline width                     94.176 um    218 grid steps
die utilization                   52.8%        of 13,832.6 um2
================================= ============ ===============================

The first synthesis gave 39,748 cells and 3,841 flops. The timing fixes of
the tap accumulate, the filter and the multipliers added the rest, and the
outline was derived again from the present figures.

2.2 Macros
-------------------------------------------------------------------------------

Origins are the lower left corners of the placed outlines. The register files
stand in two columns with their pins facing the datapath between them. Each
macro is centred at 0.37 or 0.63 of the core height with its origin rounded
to the nearest multiple of 2.16 um, and the east column stands on the last
site that keeps it inside the core. The origins in the routed slice of run
P26 are listed in the following table.

============== ======= =========== ============== ==========
Instance       Column  Orientation Origin (um)    Pins face
============== ======= =========== ============== ==========
u_history      west    MY          1.08, 41.04    east
u_delayed      west    MY          1.08, 77.76    east
u_taps_work    east    R0          84.726, 41.04  west
u_taps_next    east    R0          84.726, 77.76  west
============== ======= =========== ============== ==========

2.3 Pins
-------------------------------------------------------------------------------

Buses run from bit 0 at the west. Pins are spread evenly over the spans in
the following table, which are fractions of the edge from its west end.

====== ============ ===========================================================
Edge   Span         Ports
====== ============ ===========================================================
south  0.04 - 0.16  scan_en, scan_in[3:0]
south  0.18 - 0.46  ref_valid, ref_data[31:0]
south  0.48 - 0.52  clk, rst_n
south  0.54 - 0.82  rx_valid, rx_data[31:0]
north  0.04 - 0.16  scan_out[3:0]
north  0.18 - 0.40  cancel_valid, cancel_data[31:0]
north  0.42 - 0.96  cfg_enable, cfg_adapt, cfg_nco_step, cfg_mu, cfg_epsilon,
                    stat_running
====== ============ ===========================================================

3 Reference partition
===============================================================================

3.1 Outline
-------------------------------------------------------------------------------

The outline follows from the synthesis at RTL freeze (commit 98c3479) as
shown in the following table. The present RTL synthesizes to 10,983 cells
with the same 772 flops and no clock gate.

================================= ============ ===============================
Item                              Value        Note
================================= ============ ===============================
cells after synthesis             10,855       772 flops, no clock gate
standard cell area                1,235.5 um2  LVT and SLVT, before scan
scan flop increment               56.3 um2     772 x 0.0729 um2
macro area                        351.1 um2    8.36 x 42 um
area at 53%                       3,099.8 um2  die area
width at 146.88 um                21.10 um     before rounding
outline width                     21.168 um    49 grid steps
die utilization                   52.8%        of 3,109.2 um2
================================= ============ ===============================

Its rows are short enough that the end caps alone keep every cell within the
tap distance.

3.2 Macro
-------------------------------------------------------------------------------

The SRAM stands on the west edge above the transmit pins, with its pins
facing east. It is centred at 0.66 of the core height in the same way, and
its origin in the routed partition of run P26 is listed in the following
table.

============== ======= =========== ============== ==========
Instance       Column  Orientation Origin (um)    Pins face
============== ======= =========== ============== ==========
u_delay_line   west    MY          1.08, 75.6     east
============== ======= =========== ============== ==========

3.3 Pins
-------------------------------------------------------------------------------

Spans on the west edge count from its south end. Pins are spread evenly over
the spans in the following table.

====== ============ ===========================================================
Edge   Span         Ports
====== ============ ===========================================================
west   0.08 - 0.36  tx_valid, tx_data[31:0]
south  0.04 - 0.20  scan_en, scan_in[3:0]
south  0.46 - 0.54  clk, rst_n
south  0.60 - 0.96  ref_valid, ref_data[31:0]
north  0.04 - 0.20  scan_out[3:0]
north  0.30 - 0.90  cfg_enable, cfg_coarse_delay[7:0], cfg_fine_delay[5:0],
                    stat_running
====== ============ ===========================================================

The transmit pins lie below the SRAM, whose M4 blockage would otherwise stand
between them and the logic.
