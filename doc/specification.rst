===============================================================================
Duskwing specification
===============================================================================

Duskwing is a subband transmit-leakage canceller for the transceiver front end
of a 5G handset modem that runs subband full duplex. The handset transmits in
an uplink subband and receives on either side of it, and the leakage that the
front end's isolation leaves in the receive subbands is estimated from the
transmit baseband and subtracted. The modem carries two instances, one for
each transmit chain. The block is implemented in ASAP7 and closes at
1105.92 MHz, nine cycles per 122.88 Msps transmit sample and 36 cycles per
30.72 Msps subband sample.

The ports, registers, link timing and resets are given in the Duskwing
interface, and every output bit in the Duskwing datapath arithmetic.

This edition describes revision 2, which is release 1.1 with ECO 1 made in the
routed top (section 4). The partitions, pins, outline, grid, buses and clock
structure are release 1.1's, and so are the figures of the sections that
follow section 4, which were measured on release 1.1 and which the ECO leaves
in place.

1 Structure
===============================================================================

A reference partition delays and aligns the transmit baseband and broadcasts
it. Four identical canceller slices each mix the aligned reference to one
receive subband, filter it adaptively and subtract the estimate from that
subband's receive samples. The top holds the AXI4-Lite slave, the register
file, four residual power monitors, port staging and the stations of the long
buses. The levels are listed in the following table.

=================== ================ ============ ========== ======================
Level               Module           Instances    Cells plan Macros
=================== ================ ============ ========== ======================
top                 duskwing         1            10,000     none directly
reference partition reference_path   u_reference  19,000     1 x fakeram7_256x32
canceller slice     canceller_slice  u_slice0..3  24,000     4 x fakeregfile_64x64
=================== ================ ============ ========== ======================

The partitions are hardened once each, and the four slices are four
placements of one slice layout. The cell counts at RTL freeze are given in
the Duskwing partition floorplans, sections 2.1 and 3.1.

2 Reference partition
===============================================================================

Each accepted transmit sample opens a slot of nine cycles. The sample is
written into a circular buffer in the 256x32 single-port SRAM, and in another
cycle of the slot the sample of COARSE slots before is read back. Because the
SRAM is single-port, each slot holds exactly one write and one read, in fixed
cycles. The read sample is shifted into a four-sample window held in
registers, so the SRAM is read once per slot.

A cubic Farrow interpolator with Lagrange coefficients in Horner form applies
the fractional delay of FINE/64 sample to the window. It is pipelined over the
slot, with I and Q in parallel. Cubic Lagrange weights reach a gain of 1.25,
so the result saturates to 16 bits. The aligned sample is in the
partition's output register 11 cycles after its valid was at the tx pin.
The first of these cycles is the partition's transmit input register, which
the pins feed through buffers only, and the other 10 run from that register
to the output register. ref_data is 0 whenever ref_valid is low, and both
registers clear on the same edge of a core reset.

2.1 Clock gates
-------------------------------------------------------------------------------

Since release 1.3, the registers that load once per slot take their clock
through a gate whose enable is the slot's read or emit strobe, so that they
are clocked only in the cycles in which they load, and in every cycle while
the partition is stopped or clearing. The gates are inserted by synthesis
from the RTL's enables, which have priority over the clears. 672 of the 772
flops sit behind 11 gates. The port registers (transmit input, configuration,
reference output), the slot and emit strobes and the unit's state stay on the
free clock. COARSE, FINE and the enable are static while the partition is
enabled, as the register file keeps them (Duskwing interface, section 4.1).
A change of COARSE or FINE while enabled would reach the output later than
in release 1.2, because the read address and the interpolator's copies of
FINE load only in the cycles that follow a sample.


3 Canceller slice
===============================================================================

3.1 Frame
-------------------------------------------------------------------------------

A slice works in frames of 36 cycles, one for each receive sample. The
receive sample's valid starts the frame, and the four reference samples that
arrived since the last frame are mixed to the subband centre by a 32-bit NCO
and decimated by 4 into one sample x[n], which is written into the history
memory. The adaptive complex FIR filter then computes y[n] over 32 taps, one
complex multiply-accumulate per cycle, and the residual e[n] = d[n] - y[n]
leaves as the cancelled sample. The normalized LMS update adds
MU e[n] conj(x[n-k]) / (EPSILON + P[n]) to every tap k, where P[n] is the
exact power of the 32-sample window.

3.2 Memories
-------------------------------------------------------------------------------

Each port of the four 64x64 1R1W macros serves one agent, so no port is
shared. The assignment is given in the following table.

============ ============================== ================== ===============
Macro        Contents                       Write port         Read port
============ ============================== ================== ===============
u_history    filter window, x[n-k]          decimator          filter
u_delayed    window as the filter read it   filter read stream update
u_taps_work  taps used by the filter        update             filter
u_taps_next  full-precision taps            update             update
============ ============================== ================== ===============

u_delayed holds two windows of 32 words. The pass of frame n writes window n
as it reads the history, and the update reads word k of window n before the
pass of frame n + 2 overwrites it.

3.3 Update schedule
-------------------------------------------------------------------------------

The filter pass of frame n reads tap k in frame cycle k, and e[n] is ready L
cycles after the last read, where L is the depth of the multiply-accumulate
and subtract. The update of e[n] walks the taps in step with the filter pass
of frame n + 2. In each cycle it reads tap k from u_taps_next, adds the
increment, and writes the sum to both tap memories. The filter reads tap k of
u_taps_work in that same cycle and takes the sum through the write-to-read
bypass. This tap accumulate with its bypass is one cycle.

Tap k is therefore written in cycle 72 + k of frame n, and the last tap lands
72 - L cycles after e[n], within the limit of two subband samples that
step-size stability sets. The step needs 1/(EPSILON + P[n]), which a divider
computes during the filter pass from the running sum P[n], so that only one
multiply by e[n] remains once e[n] is known. The schedule is that of accepted
frames, so a missing receive sample delays the update instead of losing it.

3.4 Lanes
-------------------------------------------------------------------------------

The slice has one filter lane of 32 taps. Two lanes would need two history
samples per cycle, 72 bits, from the one 64-bit read port of u_history, and
their 64-sample window would fill all 64 words, so that writing x[n + 1]
overwrites x[n - 63] before it is read. The lane count is therefore fixed at
one and is not chosen by cell count. Each tap word holds one complex tap of
32-bit I and Q, and each history word one sample of 18-bit I and Q. The
filter uses the upper 18 bits of each tap. The residual floor that this
leaves follows from the Duskwing datapath arithmetic, section 2.3, and the
bench run workload holds each slice's mean residual below twice the power of
the wanted receive signal and noise.

3.5 Initialization
-------------------------------------------------------------------------------

After each core reset with the slice enabled, and on each enable, the slice
writes zeros into its four macros through their write ports (64 cycles) and
clears P, the NCO phase and the decimator, and it accepts no sample until
then. The reference partition likewise writes zeros into all 256 words of its
SRAM. These times follow the reset and are given as initialization times,
apart from the minimum reset lengths, in the Duskwing interface, section 6.3.

3.6 Clock gates
-------------------------------------------------------------------------------

Since release 1.3, the mixer, the decimator, the power and step units and the
cancelled output register take their clock through gates whose enables are
the units' valid and step signals or registered copies of them, one cycle
later for each pipeline stage. The enables have priority over the clears, so
that the clear, the core reset and a disable open every gate they need. 2,535
of the slice's 4,572 flops sit behind 32 gates (16 gates and 646 flops in
release 1.2). The filter's and update's multiply-accumulate with the
samples that feed it, the tap accumulate with its bypass, the boundary
input registers, the configuration copies and the macros' clocks stay on
the free clock. ``make
clock-gate-table`` counts the gates and their flops per unit after
synthesis.

4 Top
===============================================================================

The AXI4-Lite slave and the register file run on clk_axi. Configuration
values reach the partitions through one station at each partition and are
static while the unit is enabled, which the register file enforces. The four
residual power monitors run on clk_core and accumulate \|e\|^2 of each slice
over a programmable window. A result is 48 bits wide and is read as two
words, and reading the low word captures the high word.

A monitor takes ten cycles to sum a sample. A stop (MON_WINDOW k = 0) that
reaches it during those cycles is held until the sample has committed, and
the sum and the sample count are then cleared, even if MON_WINDOW k has
been written with W > 0 again in the meantime.

Revision 2 adds a READY and a MISSED flag for each monitor in the register
MON_FLAGS, so that software finds a new window of any monitor with one read
and can tell when a window was never returned. The register file compares the
WINDOWS count of each result station word with the last one it sampled on
every clk_axi edge. Both resets clear the flags, the core reset through the
east region's reset station, because the station word's return to 0 would
otherwise look like a closed window. The flags add 72 registers beside the
register file, 64 of them the copies of the last WINDOWS seen. They were made
as an ECO on release 1.1's routed top, with every base cell that the change
does not replace in its place.

5 Clocking
===============================================================================

All logic runs on clk_core, from the port clk. clk_axi is made by one
integrated clock gate in the top, whose enable is the input clk_axi_en. The
modem's clock generator drives clk_axi_en high in the clk_core cycle before
each rising edge of its own 552.96 MHz clock, so the AXI clock's phase is
given at the boundary and no reset of the block changes it. clk_axi rises
on rising edges 1, 3, 5 and so on of clk_core and falls on the falling edge
that follows each of them. Edges are counted here as rising edges of
clk_core, whereas the SDC's -edges list {1 2 5} counts rising and falling
edges together. Paths between clk_core and clk_axi are timed as synchronous
paths and need no synchronizer. In scan shift the gate's test enable passes
every edge.

clk enters at the south edge centre. The top's own registers get a tree of
their own, which the plan estimated at about 400 ps of insertion delay at
SS. The tree of run P26 set its mean register arrival at 496.0 ps at SS with
placement parasitics (Duskwing integration notes, section 4.2), and the
routed top of run P27 measures a mean of 443.6 ps at its clk_core registers
at SS (``make measure``). Each partition's clk pin is fed by a branch of its
own from a root buffer beside the clock port, with a buffer every 75 um
along the south corridor. The branch is padded at its end until the pin's
arrival is the top registers' mean arrival less the partition's measured
insertion delay, which is written with its views. Each partition builds its
own tree from its pin. Port budgets count from the mean
clock arrival at each interface's port registers, and those registers are
balanced within their interface to the port-skew window, not to the
partitions' trees.

6 Buses
===============================================================================

Every partition port is driven straight from a register or feeds a register
through buffers only, and the top's stations are registers without logic
between them apart from their reset. The buses
as built and their measured latencies are given in the Duskwing bus plan as
built, section 1. The planned buses are listed in the following table.

============= ===== ========================== ============================ =========
Bus           Width From                       Stations                     Latency
============= ===== ========================== ============================ =========
reference     33    reference output register  A, then Bk under slice k     3, equal
receive k     33    pins under slice k         Sk (south corridor)          2 to slice
cancelled k   33    slice k output register    Ck (north corridor)          1 to pin
residual k    33    Ck                         one station (north corridor) free
result k      64    monitor k                  one station (east region)    1
configuration 343   register file              one station per partition    free
reset         1     synchronizer               trunk, then one per branch   2, equal
============= ===== ========================== ============================ =========

The core reset passes a trunk station beside the synchronizer and then one
station for each partition, each monitor with its residual station, and each
of the south corridor, the north corridor and the east region for the top's
other registers. Every partition's rst_n and the reset of every top register
thus rise on the same edge, and no station drives registers beyond the next
region. Each monitor's result and WINDOWS reach the AXI read multiplexer
through a result station beside the register file, which copies them as one
64-bit word. Both were changed after the first full layout pass (run P19),
where the reset to the first monitor's window registers missed setup by
139.9 ps and the monitor results to the AXI read data by 54.9 ps.

A bus station clears its data together with its valid while its reset is
low. A partition registers its rst_n pin and takes the reset one edge after
its stations, so a slice can still send a sample into Ck on that edge. The
cleared data keeps cancelk_data at 0 while cancelk_valid is low (Duskwing
interface, section 3.3).

Equal reference latency comes from equal structure. Every slice's path has
exactly A, one B station and its own input register. B0 lies next to A, so
its short path is padded for hold, not removed. The limit is 5 cycles, so two
spare cycles remain should a hop need splitting.

7 Floorplan and layers
===============================================================================

The outline is about 3:1 with the long side east-west. Transmit enters on the
west edge, receive links on the south edge under their slices, cancelled links
leave on the north edge above their slices, and AXI, resets and scan are on
the east edge. Channels between partitions are at most 12 um wide. Partition
origins lie on a grid of 0.432 um in x and 2.16 um in y, so that every copy of
the slice sits on the same M4 and M5 tracks and rows. The partition
outlines are derived from the present synthesis at 53% utilization in the
Duskwing partition floorplans, sections 2.1 and 3.1, and set in the
partition settings. The die follows from those outlines and the top's
margins, as derived in the Duskwing top floorplan, section 1.2.

Partitions route on M1 to M5, with pins on M4 (east and west edges) and M5
(north and south edges), M1 and M2 rails and M5 straps. The top routes on M1
to M7. Over the partitions only M6 (horizontal) and M7 (vertical) are free, so
the long east-west buses run on M6 with repeaters in the channels and
corridors. One third of the M7 tracks is reserved for modem buses that cross
the block, by routing blockages in bands spread across the width. M8 and M9
carry the top's grid, joined to the partitions' M5 straps through stacked
vias.

8 Power
===============================================================================

The static drop limit of 3% per rail is shared as 2% for the top and 1% for
each partition, because the drops of the levels add. Each SRAM macro is taken
at 2 mW at full rate. In the top's drop analysis each partition's supply pins
carry that partition's own total power, cells at workload activity and
macros, from its own sign-off run.

The power of each level is read by the sign-off command on the top's
workload run (typical corner, func mode, final netlists with routed
parasitics). Release 1.3 recovers power with function, ports, outline,
floorplan and every other limit unchanged, mainly by clock gates on the
partitions' registers that load far less often than every cycle. Its
targets were derived, before any change, from the analysis of release 1.2
in the record "P45 power analysis: release 1.2", and are given in the
following table.

================= ================= ================ =======================
Level             Release 1.2 (P45) Release 1.3      Derivation
================= ================= ================ =======================
reference_path    7.53 mW           at most 6.9 mW   about 440 flops gated
canceller_slice   55.06 mW          at most 52.2 mW  about 1,800 flops gated
duskwing          235.89 mW         at most 223.9 mW 4 slices, reference,
                                                     8.13 mW of its own
duskwing_eco1     235.97 mW         at most 224.2 mW 5% below release 1.2
================= ================= ================ =======================

Of release 1.2's 236.0 mW, 134.9 mW is the 17 macros' (Liberty power and 2
mW each), which clock gating does not change. The rest, 101.1 mW, is the
cells', of which the slices' free-running flops and clock buffers are the
largest share. The targets are the command's power_mw figures, set as goals
in each level's sign-off configuration.

9 Timing budgets
===============================================================================

Setup is judged at SS, 0.63 V, 100 C, and hold at SS and FF, with 5% OCV and
an uncertainty of 27 ps for setup and 8 ps for hold. The macros have only a
typical view and are derated by 10%. The budgets at the block's pins are
derived in the following table from the 904.22 ps period.

=================== ============ ============= ==================================
Path                Outside (ps) Inside (ps)   Clock
=================== ============ ============= ==================================
transmit input      360          544.22        clk_core
receive input       405          499.22        clk_core
clk_axi_en input    405          499.22        clk_core, to the gate's enable
cancelled output    450          454.22        clk_core
AXI in and out      810          998.44        clk_axi (1808.44 ps)
partition port      704.22       200           clk_core
=================== ============ ============= ==================================

The inside figure is the period less the outside delay, as the constraints
set it. The 27 ps setup uncertainty is not taken off, so the logic inside
has 27 ps less than the figure. A partition keeps at most 200 ps at each
port and the top owns the rest of the cycle. For hold, the top delivers each
partition input that it drives from a register no earlier than 20 ps after
the mean clock arrival at the partition's registers, in both modes and at
every corner, and the partition holds the rest of its inputs' hold
requirement itself. scan_en, which comes from the block's pin through the
top's buffers, has no such share. The 20 ps lie under the 22.9 ps that the
fastest scan flop takes from clock to output at FF into its least load, and
the top's hold checks time each partition input against the partition's
timing view, which carries the whole requirement. SLVT cells make up at
most 35% of the cells of each level, and LVT is unrestricted.

10 Test
===============================================================================

The design has full scan with clock gating. Each partition has four chains
(scan_in[3:0], scan_out[3:0]), and the top links them in series with its own
registers into four chains at its pins. scan_en drives the scan flops' select
and the clock gates' test enables. test_mode is static in test and bypasses
the reset synchronizers. Scan shift runs at 100 MHz on the functional clock
port. The shift mode times scan_en from its input delay to every SE pin,
with no case analysis on it, so the paths of a capture cycle at the shift
clock are timed in that mode too, at SS and FF. The functional mode holds
scan_en at 0.
