===============================================================================
Duskwing integration notes
===============================================================================

Duskwing is delivered as one hardened block with its own power grid up to M9,
and is placed twice in the modem, once for each transmit chain. These notes
give what the chip level must provide and what it receives.

1 Placement and routing
===============================================================================

The block's outline is about 3:1 with its long side east-west. Its pins are
placed for the data flow, which the chip floorplan should keep. The pin
sides are listed in the following table.

============ ============================================================
Edge         Pins
============ ============================================================
west         tx_valid, tx_data (transmit front end)
south        rx0 to rx3 (receive decimator), clk at the centre
north        cancel0 to cancel3 (baseband)
east         AXI4-Lite, clk_axi_en, rst_core_n, rst_axi_n, scan ports
============ ============================================================

The block routes on M1 to M7. One third of the M7 tracks, in bands spread
across the width, is kept free for modem buses that cross the block. M8 and
M9 carry the block's grid and must be joined to the chip grid over the
block's full area.

2 Clocks and resets
===============================================================================

clk carries 1105.92 MHz in functional mode and 100 MHz in scan shift.
clk_axi_en must be high in exactly every second cycle of clk, in the cycle
before each rising edge of the modem's 552.96 MHz AXI clock, with 405 ps of
the cycle used outside the block. The AXI master must be clocked by that
552.96 MHz clock. The block's AXI ports are timed against the gated clock
inside the block, whose rising edges coincide with the master's.

rst_core_n and rst_axi_n are asynchronous, active low, and may be asserted
alone or together. Their minimum lengths and the initialization times after
release are given in the Duskwing interface, section 6.3. clk must run and
clk_axi_en toggle during a reset.

3 Port timing
===============================================================================

The budgets at the block's pins are counted from the mean clock arrival at
each interface's port registers. They are listed in the following table with
the driver and load assumed outside.

=============== ============ ============= ==============================
Ports           Outside (ps) Clock         Outside driver and load
=============== ============ ============= ==============================
tx_*            360          clk_core      BUFx4_ASAP7_75t_L, 5 fF
rx*             405          clk_core      BUFx4_ASAP7_75t_L, 5 fF
clk_axi_en      405          clk_core      BUFx4_ASAP7_75t_L, 5 fF
cancel*         450          clk_core      BUFx4_ASAP7_75t_L, 5 fF
axi_*           810          clk_axi       BUFx4_ASAP7_75t_L, 5 fF
=============== ============ ============= ==============================

4 Hand-off views
===============================================================================

make builds the block's views under build/. They are listed in the following
table.

=============== ===============================================================
View            Contents
=============== ===============================================================
GDS             final layout, kit cells as references
LEF             abstract with pins and obstructions on M1 to M7
Liberty         one timing view per corner (SS, TT, FF)
netlist         final Verilog netlist with scan
SPEF            extracted parasitics per corner
SDC             constraints for the functional and scan shift modes
=============== ===============================================================

5 Test
===============================================================================

The block has four scan chains from scan_in[3:0] to scan_out[3:0], shifted
at 100 MHz on clk with scan_en high and test_mode high. test_mode must be
static during test and 0 in functional mode, and it bypasses the block's
reset synchronizers so that the reset pins are controllable.
