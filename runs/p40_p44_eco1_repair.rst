===============================================================================
P40 to P44: repair of the ECO's long nets
===============================================================================

P40 to P44 ran ``make eco1`` in the build of P39, on release 1.1's
databases (a copy of P34's build, which make found up to date). Their edit
step is P39's: its script did not change, and make kept its database. They
change only the repair of the ECO's own paths. No run of ``make signoff``
from an empty build has been made with the ECO.

1 Cause
===============================================================================

P39 left 76 pins over the slew limit at SS. Traced one by one on its routed
database, they are the inputs of repeaters and gates at the end of long
two-pin nets. Their routes run about 320 um whatever the distance between
the pins, for example::

    net5910  BUFx2 at (391, 154) to BUFx2 at (445, 98)   route 318 um: M7 173, M5 59, M6 56
    net5849  BUFx2 at (408, 158) to BUFx2 at (379, 157)  route 339 um: M7 304, M6 27

The second net joins two cells in the north corridor 28 um apart. Its route
goes down M7 over the slices, crosses on M6 near the south edge and comes
back up. In the global router's view the corridor has no horizontal
capacity left for a new net, and M6 over the slices carries the long buses,
so a new net crosses where it finds a free M6 track. Every net that the ECO
adds between the configuration registers in the corridor and the window
beside the register file takes such a detour, and so does every piece that
a repeater on the straight line between its pins makes of it. The slack on
these paths is 400 to 900 ps at SS (register reads on clk_axi), so only
their slew is at stake.

2 P40
===============================================================================

P40 estimated the nets that the slew repair changes at three times the
platform's wire parasitics, as the base's slew step does, except on nets
with less than 150 ps of setup slack (the one-cycle paths from the result
stations, which missed setup in P38 with that estimate), and put the slew
repair and the hold buffers into one route::

    eco1 repair: 911 nets at 3 times the wire estimate
    [INFO RSZ-0038] Inserted 421 buffers in 53 nets.
    eco1 repair: 12 nets at 1 times the wire estimate
    [INFO RSZ-0038] Inserted 22 buffers in 10 nets.

After the route 96 pins were over the limit, more than in P39, and each
again sat behind a piece of about 320 um route::

    eco1 slew: 96 slew and 0 capacitance faults on the routed wires
    wire6100/A  933.91 ps  net6097 from wire6101  route 319 um, bounding box 73 um

Its second slew round then stopped on its own check, because repair_design
had resized 32 of the ECO's own buffers, which that check did not yet tell
apart from base cells. P40 was not signed off. Its route also stopped once
with DRT-1231 on windows_seen[34]/SE, as P39's slew step had, and routed
again with that net's wire taken up, which cost about eight minutes.

3 P41
===============================================================================

P41 puts the repeaters on the routed path itself (flow/eco1/repeaters.py).
For each net over a limit on its extracted wires, the route is read from the
database as a graph, and each load's path from the driver is cut 50 um along
the route and every 100 um after that, with no cut in the last 15 um. A
BUFx4 goes at each cut, shared by the loads whose paths share it, on the
nearest run of the top's fill that holds it with a site to spare on each
side. A cut over a partition, which has no rows, goes to the nearest
channel. Nets whose loads all lie near the driver are left to repair_design
on the platform's estimate. Before each route after the edit, the scan
enable nets of the new registers are taken up, since their pin access
failed in the later routes of P39 and P40 (DRT-1231).

A first try placed each repeater on the nearest fill cell, and the
legalizer failed on ten of them beside the rows' end caps, without stopping
the step (its error does not reach the Python session, which now checks the
placement itself). With the fill runs the legalizer moved no repeater. The
step's own lines::

    eco1 repair: 250 slew and 2 capacitance faults on the routed wires, 52 nets
    eco1 repair: 114 repeaters along the routes of 49 nets
    eco1 repair: 3 nets with near loads to repair_design
    eco1 repair: 125 buffers added, 0 of the ECO's cells resized
    eco1 hold: 27 endpoints under 5.0 ps, 28 buffers, 0 left
    eco1 repair: 232 nets to route again

After its route one pin was over the limit, on a net of the ECO that the
step had not repaired: 246 um of route from the base's read multiplexer
into the window, at 326.5 ps. The last round mended it with two repeaters
and a route of three nets. P41 was stopped there, since that second route
costs as much as the first, and the repair step now also takes every net of
the ECO within a tenth of the limit.

4 P42
===============================================================================

P42 repaired 63 nets, 11 of them within a tenth of the limit, with 135
repeaters, and no pin was over a limit after its route; the last round
changed nothing. The lists after the route showed endpoints under 0 ps
of hold at FF, down to -4.8 ps (windows_seen[42]/D). Against the lists of
the routed edit, the hold at FF of 397 endpoints had fallen by 9.5 to 10.2
ps, the register file's capture registers with and without the new
repeaters in their paths alike. The route had rerouted 21 clock nets that
the step did not change, among them the clk_axi branch through the AXI
clock gate (clk_early_gate_1_net, clk_early_gate_2_net), by 0.02 to 0.4 um
each. P42 was not signed off.

5 P43
===============================================================================

P43 lifts the repair step's endpoints to 15 ps of hold instead of 5 ps, to
cover that shift, and its last round lifts any endpoint still under 1 ps
from lists of the repaired database::

    eco1 repair: 250 slew and 2 capacitance faults on the routed wires, 63 nets
    eco1 repair: 135 repeaters along the routes of 60 nets
    eco1 repair: 3 nets with near loads to repair_design
    eco1 repair: 146 buffers added, 0 of the ECO's cells resized
    eco1 repair: 83 endpoints under 15.0 ps of hold, 111 buffers, 0 left
    eco1 repair: 403 nets to route again

No pin was over a limit after the route, the last round changed nothing,
and the ECO's endpoints read +5.3 ps of hold at FF (windows_seen[12]/D)
and +117.5 ps of setup at SS. The flow's routed report at SS then showed
one path under zero, from coarse_delay[0] on clk_axi to
ref_cfg_coarse_delay[0] on clk_core, a one-cycle path into the reference
partition's configuration::

    _13724_/Y (INVx3)                      45.3   603.4
    eco1_repair_repeater_64/Y (BUFx4)      67.8   671.2
    eco1_repair_repeater_65/Y (BUFx4)     100.3   771.5
    eco1_repair_repeater_66/Y (BUFx4)      92.5   864.0
    place2460/Y (BUFx3)                   103.8   967.8
    ...
                                                 -23.7   slack (VIOLATED)

The edit had routed coarse_delay[0] again, since its read multiplexer load
moved into the window, and its branch to the configuration chain now runs
331 um, down over the slices and back, for a bounding box of 145 um. On
P43's wires, with its repeaters changed to BUFx6f, the path read +40.3 ps;
with BUFx12f, +47.0 ps. With every repeater of the step changed, the worst
setup at SS was +24.2 ps and the worst hold at FF stayed +5.3 ps. P43 was
not signed off.

6 P44
===============================================================================

P44 makes the repeaters BUFx6f and changes nothing else (commit 46d5a63).
Its repair step matched P43's line for line, its route left no router
violation, and its last round changed nothing. The repair and the last
round took 32.5 minutes together; with the edit, the ECO's build takes
about an hour. The sign-off command on P44 (signoff 1.6d) passed every
check of duskwing_eco1 but one in its first run, levels, since an earlier
stopped ``make signoff`` had emptied the slice's sign-off folder; the slice
was signed off again and the ECO's run repeated (section 7).

The figures before and after the ECO are given in the following table,
from the sign-off command (P35 for release 1.1, P39 for the ECO's first
signed-off attempt).

======================== ================ ================ ================
Figure                   Release 1.1      P39              P44
======================== ================ ================ ================
setup at SS              +29.3 ps         +29.5 ps         +16.2 ps
hold at SS / TT / FF     +21.4 / +10.3 /  +19.0 / +12.2 /  +24.1 / +13.1 /
                         +1.9 ps          +3.1 ps          +4.8 ps
slew pins over at SS     0                76               0
cells added / removed    -                693 / 214        754 / 214
cells moved / resized    -                0 / 0            0 / 0
nets rerouted            -                1,536            1,575
DRC, LVS                 pass             pass             pass
IR drop (command's)      VDD 1.82%        1.82%            1.82%
======================== ================ ================ ================

P44's 754 added cells are the edit's 497 (72 registers and 425 gates), 135
repeaters on 60 nets, 11 buffers that repair_design put on 3 nets with
near loads, and 111 hold buffers on 83 endpoints. Its worst setup path at
SS is a base path, from scan_in[2] to the reference partition's scan
input, at +16.2 ps against +39.7 ps in release 1.1: the first net of its
buffer chain carries 17.0 fF against 12.9 fF, since the ECO's detailed
route moved that net's wire, and the next buffer's delay rose from 51.5 to
72.1 ps. The ECO's own endpoints read +106.6 ps of setup at SS in the
flow's lists.

7 Sign-off and checks of P44
===============================================================================

The first sign-off run of P44 failed only the levels check::

    FAIL  levels       1 of 2 items passed, 0 s
            fail canceller_slice: no run of its own has judged this GDS; see 'signoff help levels'

A ``make signoff`` on the same build had been started and stopped while it
signed off the slice again, and a run empties its folder first. The slice
was signed off again on the same database (SIGNOFF PASS, 30 checks), and
the ECO's run was repeated with ``--record``::

    SIGNOFF PASS duskwing_eco1: 31 passed; not applicable: antenna, rebuilt, record

Its timing, frozen and goal figures are those of the first run. The IR
drop differs: the first run, with the slice's folder empty, counted 15.7
mW of power against 236.0 mW and read 1.28%, and the repeated run read
1.82%, as release 1.1. The table gives the repeated run's.

The project's checks on the ECO's top with the partitions (``make
eco1-CHECK``) pass: four-state, scan shift through all twelve chains (the
top's chain 0 5,616 cells long), reference latency 3, 3, 3, 3 on the
patched RTL and the ECO's netlist, flat timing (func SS setup +2.1 ps and
hold +17.8 ps, func FF hold +3.2 ps, shift setup +761.4 ps at SS and +830.5
ps at FF) and the measurements (top SLVT 0.6%, M7 2,462 of 7,385 tracks
reserved with no signal inside, clock skew at SS 47.4 ps on clk_axi and
37.6 ps on clk_core). ``make handoff`` wrote and read back every level's
folder, the top's from the ECO::

    read  duskwing.func.sdc  OpenSTA  clocks clk_axi, clk_core, no warnings, 410 of 417 ports
          compared in 4920 figures within 0.0000 ps of the original, 7 reached by no clocked path
    PASS  duskwing.lef: 2462 of 7385 M7 tracks free, the reservation holds 2462 in 69 bands

``make handoff-cases`` failed each read-back on its damaged copy, as it
must. runs/duskwing_eco1_final.png is the routed top after the ECO, and
runs/duskwing_eco1_closeup.png the window beside the register file with
the ECO's cells outlined.
