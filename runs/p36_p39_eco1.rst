===============================================================================
P36 to P39: ECO 1 on release 1.1's routed top
===============================================================================

ECO 1 adds the window flags (MON_FLAGS) and revision 2 to the top as a
change of release 1.1's routed top (specification, section 4). P36 to P39
ran ``make eco1`` in a copy of P34's build, whose levels are release 1.1's
databases: the base's scripts did not change after P34, and make found every
base level up to date. No run of ``make signoff`` from an empty build has
been made with the ECO.

1 How the change was found and placed
===============================================================================

The patched top is synthesized with the base's settings. The edit step
(flow/eco1/edit.py) cuts both netlists at every register and partition pin
into combinational modules with the same cut points, and Yosys proves them
point by point (equiv_make, equiv_simple). The step's own lines::

    eco1: comparison: Found 4050 $equiv cells in equiv:; unproven cut points: 82
    eco1: 72 new registers, 10 changed registers

The ten changed registers are axi_rdata[7:0], axi_rresp[1] and axi_bresp[1]
of the register file, and the 72 new ones are window_ready[3:0],
window_missed[3:0] and windows_seen[63:0]. No output port or partition
input changed. A first version compared the cones by their structure, and
on a netlist of a trial change it found 1,330 changed registers, most of
them in the monitors: ABC maps the whole flattened top at once, and a
change in the register file moves the mapping of unrelated logic. A first
equivalence run stopped because the new registers' cut points had no match
in the base (``Can't match gate port``); both modules now carry the union
of the cut points.

The cones of the changed and new registers are copied from the patched
netlist gate by gate. Where a routed base gate has the same structure over
the same registers and ports, its output is used as it stands. The base
gates that then drive nothing are removed, until none is left. The new
registers are the kit's scan flops, on the clk_axi leaves of the nearest
register file flops (at most six on a leaf, 13 leaves), and join chain 0
as one run in the order of a nearest-neighbour walk::

    eco1: cells added: 497 (72 registers), base gates used as they stand: 95
    eco1: cells removed: 214
    eco1: window (444.744, 61.830) to (459.540, 80.730) um, 1301 fill cells taken out
    eco1: new cells placed, farthest 171.3 um from its start, no base cell moved
    eco1: 72 registers joined scan_in[0] between u_registers.axi_rdata\[8\]$_SDFFE_PN0P_
          and gen_monitor\[3\].u_monitor.sum_carries\[41\]$_SDFF_PP0_
    eco1: 923 nets to route again

The fill and decap cells of the window are taken out, the new cells are
legalized into it with every base cell locked, and the wires of the 923
nets whose pins or cells changed are taken up and routed again inside the
global router's incremental session. The step took 1,709 s.

2 P36
===============================================================================

P36 was the first run, with the edit above and the hold repair of the ECO's
endpoints (their data pins, the chain links and every register on the clock
leaves that the new registers load). Before the hold step the ECO's
endpoints read -5.49 ps of hold at FF (windows_seen[50], fed straight from
the result station on clk_core); the step added 27 buffers on 26 endpoints
and read +5.86 ps after its route. Its detailed route stopped once with
DRT-1231 on a scan enable pin that it had not touched, and routed again
with that net's wire taken up::

    [ERROR DRT-1231] Pin u_registers.windows_seen\[34\]$_DFF_P_/SE does not have access point
    eco1 hold: u_registers.windows_seen\[34\]$_DFF_P_/SE has no access point, route of net763 taken up

The sign-off command on P36 (SIGNOFF FAIL) found the layout equivalent to
the resynthesized RTL (equiv PASS), the routing, grid, IR drop, DRC and LVS
clean and the goals met, and failed on the following.

================ ================================================ ===================
Check            Finding                                          Cause
================ ================================================ ===================
electrical       250 pins over the slew limit at SS, worst        new gates in the
                 eco1_18716_/A1 724.4 ps; 2 drivers over the      window draw their
                 capacitance limit, worst _13690_/Y 51.1 fF       inputs from far
                                                                  registers
slack            hold at FF -0.2 ps, u_registers.epsilon[108] to  the ECO's route moved
                 slice_cfg_epsilon[108] (+1.9 ps in release 1.1)  a neighbouring wire
frozen           214 removed cells                                not yet listed
bench, gatesim,  the base's bench read the old ID                 the bench's patch was
coverage,                                                         not yet in the ECO's
mutants                                                           copy
================ ================================================ ===================

The fixes were a slew step at SS on the ECO's nets, the hold lists extended
to every endpoint below +1.0 ps (the base's own worst hold is +1.9 ps), and
the exceptions of the frozen check, written from the edit step's report by
flow/eco1/frozen_except.py.

3 P37
===============================================================================

P37 placed each new cell at the mean of the cells it connects to, in fill
taken out around that point, to shorten the nets from the configuration
registers. Its slew step first held every base cell, and repair_design
stopped after 11 buffers::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin '_18272_/B' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net2405

With buffers as the only cells it may use instead, it inserted 390 buffers
in 56 nets. The ECO's endpoints then read -391.3 ps of setup at SS: the new
read multiplexer gates lay between the result stations and the
configuration registers, and result_station[7] reached axi_rdata[7] through
13 of the step's buffers on a one-cycle path from clk_core. P37 was stopped
before its hold step, and the window of P36 came back.

4 P38
===============================================================================

P38 went back to P36's window, and its edit step repeated P36's to the
figure. Its slew step, with the base's estimate of three times the
platform's wire parasitics for the nets that it changes, inserted 488
buffers in 63 nets::

    eco1 slew: 250 slew and 2 capacitance faults, 923 nets of the ECO free to change
    [INFO RSZ-0038] Inserted 488 buffers in 63 nets.

The ECO's endpoints then read -272.4 ps of setup at SS, again at
axi_rdata[7], with 14 of the step's buffers between result_station[7] and
the read multiplexer. P38 was stopped before its hold step.

5 P39
===============================================================================

P39 estimates the nets that the slew step changes with the platform's own
wire parasitics::

    [INFO RSZ-0038] Inserted 150 buffers in 63 nets.
    eco1 slew: 209 nets to route again

Before the hold step the ECO's endpoints read +36.4 ps of setup at SS
(axi_rdata[7]) and -11.5 ps of hold at FF. The hold step added 46 buffers
on 37 endpoints::

    eco1 hold: 37 endpoints under 5.0 ps, 46 buffers, 0 left
    eco1 hold: 83 nets to route again

After the hold step's route the ECO's endpoints read +44.1 ps of setup at
SS and +3.1 ps of hold at FF in the flow's own timing. The sign-off command
on P39 (signoff 1.6d, at commit c7e5648) passed 30 checks and failed one,
electrical, so the top after ECO 1 is not signed off::

    FAIL  electrical   7 of 13 items passed, 64 s
            fail slew/func/SS: 76 pins over; worst wire5913/A 0.6702 ns (at most 0.32), wire5864/A 0.6441 ns (at most 0.32)
    PASS  slack        36 of 36 items passed, 66 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  frozen       6 of 6 items passed, 99 s
    PASS  drc          3 of 3 items passed, 1606 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF FAIL duskwing_eco1 (not signed off): 30 passed; failed: electrical; not applicable: antenna, rebuilt, record

In the flow's report at SS, 51 of the 76 pins are inputs of the slew step's
own buffers and 12 inputs of the ECO's new gates; the other 13 are base
pins that were not traced one by one. The step's estimate of the nets that
it buffers is short of their routes, and no slew round follows the route.
The row stands in signoff/pending. A second slew round on the routed
result, as the base's flow runs one after its hold rounds, is the next
step; it was not run.

The figures before and after the ECO are given in the following table,
from the sign-off command (P35 for release 1.1).

======================== ================ ================
Figure                   Release 1.1      P39
======================== ================ ================
setup at SS              +29.3 ps         +29.5 ps
hold at SS / TT / FF     +21.4 / +10.3 /  +19.0 / +12.2 /
                         +1.9 ps          +3.1 ps
slew pins over at SS     0                76
cells added / removed    -                693 / 214
cells moved / resized    -                0 / 0
nets rerouted            -                1,536
DRC, LVS                 pass             pass
IR drop (command's)      VDD 1.82%        1.82%
======================== ================ ================

The project's checks on the ECO's top with the partitions (``make
eco1-CHECK``) passed: four-state on the patched RTL, scan shift through all
twelve chains (the top's chain 0 5,616 cells long), reference latency 3, 3,
3, 3 on the patched RTL and the ECO's netlist, flat timing (func SS setup
+2.1 ps and hold +17.8 ps, func FF hold +3.1 ps, shift setup +761.4 ps at SS
and +830.5 ps at FF) and the measurements (top SLVT 0.6%, M7 2,462 of 7,385
tracks reserved with no signal inside, clock skew at SS 47.8 ps on clk_axi
and 41.1 ps on clk_core). runs/duskwing_eco1_final.png is the routed top
after the ECO, and runs/duskwing_eco1_closeup.png outlines the edit's cells
and the hold buffers beside the register file (the slew step's buffers,
which the resizer names, are not outlined).
