===============================================================================
Duskwing top floorplan
===============================================================================

The top places the reference partition and four copies of the canceller
slice in one row across the die, with the top's own logic around them. The
south corridor holds the reference bus stations and the receive staging, the
north corridor the cancelled staging and the residual stations, and the east
region the AXI4-Lite slave, the register file, the monitors, the reset
synchronizers and the AXI clock gate. The partitions are read as abstracts:
their own LEF and Liberty once the partition flow has written them, and
placeholders of the same outline and pin sides until then.

1 Outline
===============================================================================

1.1 Origin grid
-------------------------------------------------------------------------------

Every partition origin lies on a grid of 0.432 um in x and 2.16 um in y. In x
that is 8 placement sites (0.054 um), 9 M5 tracks (0.048 um) and 12 M3 tracks
(0.036 um). In y it is 8 rows (0.27 um) and 45 M4 tracks (0.048 um). Every
copy of the slice therefore sees the same rows and the same M4 and M5 tracks,
and a pin that is on track inside the partition is on track at the top. The
floorplan script stops if an origin is off this grid.

1.2 Widths and heights
-------------------------------------------------------------------------------

The outline is built from the partition outlines and the margins in the
following table. All values are whole steps of the origin grid.

=========================== ========= ===========================================
Item                        Size, um  Reason
=========================== ========= ===========================================
west margin                 6.048     transmit port buffers
channel after the reference 10.368    repeaters and clock branch
channel between slices      9.936     repeaters and clock branch, under 12 um
east region                 18.144    AXI, registers, monitors, resets
south corridor              6.480     stations, staging and clock trunk
north corridor              7.560     cancelled staging and residual stations
=========================== ========= ===========================================

The die is then

* width = 6.048 + W_ref + 10.368 + 4 W_slice + 3 x 9.936 + 18.144
* height = 6.480 + H + 7.560, with H the common partition height

With the planned outlines (W_ref = 50.976, W_slice = 72.144, H = 118.8) this
gives 403.920 x 132.840 um (3.04:1) and a slice pitch of 82.080 um. The
partition flow now sets W_ref = 23.328, W_slice = 89.856 and H = 136.08,
which gives 447.120 x 150.120 um (2.98:1) and a slice pitch of 99.792 um.
The floorplan script reads the widths and the height from the partition LEF,
so the die follows the partitions without a change to the script.

2 Partitions
===============================================================================

The partition origins of the current outlines are listed in the following
table. All partitions are placed in orientation R0 and fixed.

============== ================= ========== ========== ================
Instance       Master            x, um      y, um      Size, um
============== ================= ========== ========== ================
u_reference    reference_path    6.048      6.480      23.328 x 136.08
u_slice0       canceller_slice   39.744     6.480      89.856 x 136.08
u_slice1       canceller_slice   139.536    6.480      89.856 x 136.08
u_slice2       canceller_slice   239.328    6.480      89.856 x 136.08
u_slice3       canceller_slice   339.120    6.480      89.856 x 136.08
============== ================= ========== ========== ================

3 Pins
===============================================================================

Top pins are 0.024 um wide and 0.24 um deep, on M4 on the east and west edges
and on M5 on the north and south edges, centred on routing tracks. Each group
spans the partition pins that its bus serves, so that the receive and
cancelled links never run along the die. The groups are listed in the
following table.

============================= ====== ==========================================
Ports                         Edge   Span
============================= ====== ==========================================
tx_valid, tx_data             west   the reference partition's tx pins, in y
rxk_valid, rxk_data           south  slice k's rx pins, in x
cancelk_valid, cancelk_data   north  slice k's cancel pins, in x
clk                           south  die centre
axi_*, clk_axi_en, rst_*,     east   2 um from each corner
scan_*, test_mode
============================= ====== ==========================================

4 Layers and power
===============================================================================

4.1 Routing layers
-------------------------------------------------------------------------------

The top routes on M1 to M7. Over the partitions only M6 (horizontal) and M7
(vertical) are free. One third of the M7 tracks is reserved for modem buses
that cross the block: routing blockages cover 36 tracks (2.304 um) in every
108 (6.912 um), in bands spread evenly across the width. Each band has a hole
of 0.1 um clearance around every M7 shape of the grid's via stacks, so the
blockages cover 27.4% of the layer's area while every third track stays
reserved between the stacks.

4.2 Grid
-------------------------------------------------------------------------------

The grid layers are given in the following table. At the planned outline
the M8 pitch puts one VDD and VSS pair inside each corridor, and the M9 pitch
one pair inside the east region.

===== ============ ======== ========= ======== ==========================================
Layer Direction    Width    Spacing   Pitch    Use
===== ============ ======== ========= ======== ==========================================
M1    horizontal   0.018    rails     0.54     top's rows
M2    horizontal   0.018    rails     0.54     top's rows
M5    vertical     0.12     0.072     5.4      top's regions, cut at the partitions
M8    horizontal   1.6      1.6       12.6     mesh
M9    vertical     1.6      1.6       10.8     mesh and supply pins
===== ============ ======== ========= ======== ==========================================

The rails join the M5 straps, and the M5 straps join M8 through stacked
vias. Each partition's M5 strap pins join M8 in the same way, through a macro
grid over the partition. M8 joins M9 with a cut pitch of 0.114 um.

5 Placement
===============================================================================

Hard placement blockages cover each partition with a margin of 0.27 um. Soft
blockages cover the channels, so that global placement keeps the top's logic
in the corridors, the west margin and the east region, while repair and the
clock tree can still put repeaters and buffers there. Well taps are placed
every 25 um in the top's rows.

6 Partition views
===============================================================================

Until the partition flow has written a partition's abstract LEF and its
timing views, the top reads placeholders that a script builds from the
partition's RTL ports, its outline and its pin groups. The placeholder LEF
has the outline, every signal pin on its planned edge and track, M5 supply
straps at a pitch of 4.32 um, and obstructions on M1 to M5. The placeholder
Liberty times every input against ``clk`` with a setup of 200 ps and every
output with a clock-to-output of 200 ps, the partition port budget at an
ideal clock. Timing through a partition is therefore an estimate until the
real views are read.

The real views are taken from ``build/LEVEL/views/LEVEL.lef`` and
``build/LEVEL/views/LEVEL.CORNER.lib`` once they exist, where the Liberty
must be written with one corner loaded and from an SDC without
``set_driving_cell``.

7 Placed results
===============================================================================

The results below come from the placed top at SS (0.63 V, 100 C) with ideal
clocks, estimated wire parasitics and the placeholder partition views. They
are estimates until the partition views and the clock tree are in.

The worst setup slack of each interface is given in the following table.

====================== =========== ==============================================
Interface              Slack, ps   Worst endpoint
====================== =========== ==============================================
transmit input         269.9       u_reference/tx_valid
receive input          392.9       receive staging of slice 3
cancelled output       197.8       cancel3_data[20]
AXI input              624.9       register file write data
AXI output             685.4       axi_rdata[10]
AXI clock enable       403.3       clock gate enable
into the slices        427.1       u_slice0/cfg_adapt
top registers          -149.0      residual monitor 0, window sum bit 46
====================== =========== ==============================================

The residual monitors' window sum is the only failing path. Its 48-bit add,
window compare and result multiplexer take about 700 ps of logic, and the
placer spreads each monitor along the 7.56 um north corridor, which adds
about 300 ps of wire.

The use of each region is given in the following table. Cells in the
channels are port and repair buffers.

================ ======== =========== =========== ========
Region           Cells    Used, um2   Area, um2   Use, %
================ ======== =========== =========== ========
south corridor   1096     132.4       2779.8      4.8
north corridor   14624    1794.1      3243.1      55.3
east region      7592     834.5       2723.8      30.6
west margin      1045     33.1        823.0       4.0
channels         4050     119.9       5467.2      2.2
================ ======== =========== =========== ========

The top holds 21,773 standard cells, of which 2,455 (11.3%) are SLVT.
