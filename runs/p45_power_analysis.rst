===============================================================================
P45 power analysis: release 1.2
===============================================================================

Release 1.2 was built and signed off in P45. Its power was never analysed
beyond the sign-off command's total, so this record breaks that total down
by level, cell class, unit and register, and derives the targets of the
low-power revision from it. Nothing was rebuilt. The figures come from the
power checks of P45's four sign-off runs (the workload run of the top-level
testbench on the final netlists with routed parasitics, typical corner,
func mode, the macros at 2 mW each on top of their Liberty power) and were
grouped by ``make power-analysis`` on P45's build at commit b96aee5. The
load rate of every register comes from the same workload run on the RTL
(80,063 cycles), in which a probe counts the cycles in which the register
takes a new value. ``scripts/power_breakdown.py`` stops on an instance that
the netlist lacks, and ``scripts/register_activity.py`` on a netlist without
named flops. Each was seen to stop once, on the slice's power table read with
the reference partition's netlist and on a DEF given as netlist.

1 Levels
===============================================================================

The command's breakdown per level is given in the following table, in mW.
The partitions' macro column holds the macros' Liberty power at workload
activity and the 2 mW per macro that the sign-off configuration adds. The
top's macro column holds its partitions, each at its own run's power.

================= ======= ======== ========= ======= ===== ========== ============= ========
Level             Total   Internal Switching Leakage Clock Sequential Combinational Macro
================= ======= ======== ========= ======= ===== ========== ============= ========
reference_path    7.53    4.67     0.71      0.14    0.79  1.12       0.50          5.11
canceller_slice   55.06   38.33    8.08      0.64    4.78  7.24       10.59         32.45
duskwing          235.89  6.09     2.01      0.03    3.72  3.98       0.43          227.76
duskwing_eco1     235.97  6.14     2.03      0.03    3.75  4.03       0.43          227.76
================= ======= ======== ========= ======= ===== ========== ============= ========

The 17 macros draw 134.9 mW of the block's 236.0 mW: 24.45 mW of Liberty
power and 8 mW of the macro figure in each slice, and 3.11 mW and 2 mW in
the reference partition. Their clocks stay free, and their figures are
estimates that rest on the abstract models. The block's cells draw the
other 101.1 mW (22.61 mW in each slice, 2.41 mW in the reference partition
and 8.21 mW in the top after ECO 1), so a saving of 11.8 mW is 11.7% of the
power that the design can change.

2 Cell classes
===============================================================================

The cells of each level are grouped by class in the following table, in mW.
Clock buffers are the cells found by tracing every register's and macro's
clock pin back to the root. Hold buffers carry the names that the hold
repair gives them, and repair and port buffers are the other buffers that
the flow inserted. The arithmetic class is the XOR, XNOR and majority cells,
which make up the multipliers and adders.

=============================== ================ ================ ================
Class                           reference_path   canceller_slice  duskwing_eco1
=============================== ================ ================ ================
macros (Liberty power)          3.112 (1)        24.448 (4)       partitions
flops behind a clock gate       0 (0)            0.214 (646)      0.492 (708)
flops on the free clock         1.118 (772)      7.029 (3,922)    3.536 (2,480)
clock gates                     0 (0)            0.012 (16)       0.002 (1)
clock buffers                   0.793 (85)       4.765 (637)      3.746 (541)
hold buffers                    0.022 (416)      0.299 (2,614)    0.025 (2,519)
repair and port buffers         0.039 (249)      1.844 (2,853)    0.205 (2,394)
arithmetic (XOR, XNOR, MAJ)     0.188 (2,647)    4.828 (13,583)   0.074 (1,576)
other logic                     0.253 (7,210)    3.620 (27,384)   0.126 (9,734)
=============================== ================ ================ ================

The figure in parentheses is the number of cells. A flop on the free clock
draws 1.2 uW at the typical corner even when its data never changes (279
such flops in the slice), and one behind a gate 0.33 uW on average. The
leaf buffers, whose output nets reach the flops, carry 73% of the slice's
clock buffer power and 78% of the reference partition's, so a gated group
whose leaves are built below its gate saves about 0.76 uW per flop more.
The top's 2,519 hold buffers draw 0.025 mW in all, because they sit on
paths whose data rarely changes, so removing them would save almost
nothing.

3 Registers by unit
===============================================================================

The flops of the two partitions are grouped by unit in the following table.
The load fraction is the mean, over the unit's flops, of the fraction of
workload cycles in which their register takes a new value.

================= =================== ====== ====== =========== ==========
Level             Unit                Flops  Gated  Power (mW)  Load
================= =================== ====== ====== =========== ==========
canceller_slice   u_filter            930    90     2.106       0.831
canceller_slice   u_update            1,001  49     1.947       0.749
canceller_slice   u_decimator         1,048  36     1.433       0.107
canceller_slice   u_mixer             445    0      0.686       0.147
canceller_slice   u_power             381    124    0.398       0.125
canceller_slice   u_step              488    346    0.359       0.186
canceller_slice   boundary registers  275    65     0.313       0.069
reference_path    boundary registers  292    0      0.433       0.153
reference_path    u_farrow_i          240    0      0.343       0.102
reference_path    u_farrow_q          240    0      0.343       0.102
================= =================== ====== ====== =========== ==========

The filter's and update's flops are their multiply-accumulate pipelines,
which load in 32 of 36 cycles and stay free. The decimator's delay line
(510 flops), its pre-add (288) and its weighted groups (214) all load once
per 9 cycles (0.110), with one new reference sample, and none of them is
gated: the line's clear has priority over its load, and the other two have
no enable. The mixer's multiplier pipelines, phase, sine, cosine and output
load at 0.110 to 0.165. The configuration copies (nco_step, epsilon, mu)
load once after reset. In the reference partition the 32-bit sample
windows, the read data and the Farrow lanes' Horner and coefficient
registers load at 0.110, and none is gated.

In the top, the 668 boundary flops (result station, configuration stations)
load in fewer than 0.01% of cycles and draw 0.92 mW, and the four monitors'
1,368 flops load at 0.113 and draw 1.97 mW. The top's RTL, synthesis and
clock structure stay as in release 1.2, so they stay on the free clock.

4 Targets
===============================================================================

The ungated registers of the partitions whose load fraction is at most 0.3
are the candidates for a clock gate. Their saving is estimated from their
flop power, the 0.1 uW that a gated flop keeps, and half of their share of
the clock buffers, each times the fraction of cycles in which the gate
stays closed. The estimates are given in the following table.

================= ============ ============== ================ ===============
Level             Candidates   Flop power     Estimated saving Target
================= ============ ============== ================ ===============
canceller_slice   2,032 flops  2.94 mW        3.35 mW          at most 52.2 mW
reference_path    756 flops    1.08 mW        1.25 mW          at most 6.9 mW
================= ============ ============== ================ ===============

Not every candidate can be gated. Boundary registers that load on the edge
their valid arrives, and registers whose every load must follow the
interface's reset and valid rules, stay free, which leaves about 1,800 of
the slice's candidates and about 440 of the reference partition's. At the
same rate per flop that is 3.0 mW and 0.73 mW. The targets keep about 0.15
mW of each for the gates, the enable registers and their decode: the slice
at most 52.2 mW (2.86 mW or 5.2% below 55.06 mW) and the reference
partition at most 6.9 mW (0.63 mW or 8.4% below 7.53 mW).

The top's own cells stay at their 8.13 mW, since its recovery is physical
and the analysis finds little to recover there: its hold buffers draw 0.025
mW and its repair buffers 0.2 mW. With four slices and the reference
partition at their targets, the top before ECO 1 comes to 4 x 52.2 + 6.9 +
8.13 = 223.83 mW, so its target is at most 223.9 mW. ECO 1 added 0.08 mW
in P45, which leaves the whole block (duskwing_eco1) at about 223.91 mW
against its target of at most 224.2 mW, 5% below release 1.2's 236.0 mW.

Downsizing on paths with slack, at the end of route, is the physical
recovery that can add to these figures. Its room is in the slice's
arithmetic and other logic (8.4 mW) and repair buffers (1.8 mW), where the
slice's worst setup slack at SS was +2.0 ps in P45; it is left out of the
targets.

5 Downsizing trial
===============================================================================

Downsizing on paths with slack was tried once on P45's routed slice, with
the sign-off run's SS, TT and FF parasitics, its workload activity and the
flow's cell choice: ``repair_timing -recover_power 100 -setup_margin 3``
inside an incremental global route session (without that session the
command stopped with a segmentation fault in the global router's dirty net
callback). It changed 1,268 cells, 1,083 of them SLVT to LVT swaps and 185
smaller sizes, and the power of the slice's cells and macros fell from
47.0 to 46.9 mW at TT, 0.1 mW or 0.2%, about 0.4 mW for the block. The
trial was not routed. A routed repair of that many cells in each slice is
not worth 0.4 mW, so downsizing was left out of the flow and of the targets.

6 Not covered
===============================================================================

The activity comes from a simulation without cell delays, so glitch power
is left out, as the sign-off command notes. The macros' power is an
estimate on their abstract models. The clock buffer share in the estimate
is an assumption (half of the per-flop share, against the 73% that the
leaves carry). The analysis was not repeated at the slow corner.
