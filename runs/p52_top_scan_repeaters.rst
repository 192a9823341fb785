===============================================================================
P52: the top on P51's partitions
===============================================================================

P52 builds release 1.3's top on the partitions signed off in P51, in the
build of ``make`` with 8 threads. Synthesis to detailed route ran at
commit f382705 and the post-route ECO steps at commit f83e65d. Commit
c11779a splits those steps into make targets of their own and changes no
command.

1 Detailed route
===============================================================================

Detailed route took 4,375 s and ended with no fault. In the ECO's first
session at SS, setup missed at four endpoints only, the reference
partition's scan inputs, and the next endpoint had +27.8 ps::

    u_reference/scan_in[3] (reference_path) 1200.91 1227.09  -26.18 (VIOLATED)
    u_reference/scan_in[2] (reference_path) 1198.73 1216.42  -17.69 (VIOLATED)
    u_reference/scan_in[1] (reference_path) 1205.77 1220.69  -14.92 (VIOLATED)
    u_reference/scan_in[0] (reference_path) 1224.94 1200.51   24.44 (MET)

The partition views carry the scan inputs' setup arcs whatever scan_en
holds, so the functional mode times each chain from its pin on the east
edge, 405 ps after the mean clock arrival, to the reference partition at
the west end of the row, about 465 um away. Placement had buffered each
chain along the south corridor with BUFx5 and BUFx3 cells, and the router
kept those nets on M2 (46 ohm/um). On the trial top routed on P50's
partitions the path of scan_in[2] took 353 ps from pin to partition::

     4.3   21.2    8.3  896.4 v scan_in[2] (in)
    19.6   12.3   20.6  917.0 v wire734/Y (BUFx12f_ASAP7_75t_SL)
    23.1   31.3   76.5  993.4 v place3751/Y (BUFx5_ASAP7_75t_SL)
    30.6   59.5  115.9 1109.3 v place3750/Y (BUFx5_ASAP7_75t_SL)
    21.6   74.3  118.3 1227.7 v place3749/Y (BUFx3_ASAP7_75t_SL)
           96.1   21.8 1249.4 v u_reference/scan_in[2] (reference_path)

with 79.7 um of the second net and 108.5 um of the third on M2. The
setup step swaps thresholds only and found no cell to swap on them.

2 Change
===============================================================================

The top's first post-route slew step (commit f83e65d) now replaces the
buffers of every input that reaches a single partition pin through buffers
alone over more than 200 um. The port buffer stays, and a BUFx12f is
placed in the east region and in each channel on the way, 30 um above the
partition pins, so that each piece between two channels is shortest on M6
over a partition. The repeaters' nets are kept from the step's slew repair,
which estimates changed nets at three times the platform's wire resistance
and capacitance and would split them into buffers over the partitions. The
step reported::

    eco repeat: scan_in[0] to u_reference/scan_in[0], 468.3 um, 3 buffers removed (place3746 place3745 place3744), 5 repeaters at y 36.6 um
    eco repeat: 4 chains
    eco slew: 163 nets to route again

The ECO's steps have one make target each since commit c11779a, so that a
stopped build resumes after the last step that finished. The slew step,
whose route took up 163 nets, took 3,423 s on 8 threads, since the
router's first two passes walk the whole top whatever the number of
changed nets.

3 Results after the slew step
===============================================================================

The figures below were taken on the slew step's database with its own
extraction, one corner a session, by the analysis scripts of the run
(not by the sign-off command).

=============================== ============== ===============
Figure                          After DR       After slew step
=============================== ============== ===============
worst setup at SS, func         -26.2 ps       +37.7 ps
scan_in[0..3] to u_reference    -14.9 to +24.4 +82.3 to +116.2
scan_in[0], pin to partition    295.7 ps       215.1 ps
=============================== ============== ===============

The worst setup path after the step is u_registers.axi_rdata[2] at SS.
The routed M7 reservation on the same database, counted by
``scripts/measure_layout.py m7``, holds 2,473 of the 7,385 tracks open
from the south edge to the north edge (33.49%), with no reserved track
closed and no signal shape inside a band.

4 Hold steps
===============================================================================

The hold lists taken on the slew step's database gave, for endpoints under
5 ps, 11 endpoints in the functional mode at SS (worst +1.1 ps), 11 at TT
(worst -17.3 ps, the SI pin of u_registers.nco_step[75]) and 212 in shift
at FF (worst -32.1 ps, the same pin). The step lifted 422 endpoints with
578 buffers (P45's last round: 209 endpoints, 316 buffers)::

    eco hold: 212 endpoints between clocks under 20.0 ps
    eco hold: 422 endpoints under 5.0 ps, 578 buffers, 0 left
    eco hold: 1000 nets to route again

Its route stopped once on a pin without an access point and was run
again with that net's wire taken up::

    [ERROR DRT-1231] Pin result_station\[47\]$_DFF_P_/D does not have access point
    eco hold: result_station\[47\]$_DFF_P_/D has no access point, route of net3277 taken up

The second route ran its 64 iterations and left 177 faults (95 shorts, 66
spacing and 16 end-of-line faults, 145 of them on M2). Of these, 93 lie
in the north corridor between x = 290 and 450 um and 44 along the south
corridor; 62 involve a clock net (17 of them a riser in a channel or the
east region) and 40 a supply net. The step checks only that every net is
routed, so it wrote the database with those faults. The step took 6,706 s.

The lists taken on its database for the second hold step are nearly
clean: none in the functional mode at SS or TT, and 11 in shift at FF, the
worst +3.7 ps at u_slice3/rx_data[18]. The second step lifted 13
endpoints with 13 buffers and routed 26 nets again in 3,568 s. Its route
took the faults from 177 to 55 in its first pass and ended with none. On
its database the lists hold one endpoint under 5 ps (shift at FF,
u_registers.write_word[9], +4.4 ps), and the run's own analysis at SS in
the functional mode gives setup +38.6 ps (u_registers.axi_rdata[2]), the
scan inputs +70.4 to +104.6 ps, and hold +17.5 ps. The third hold step
lifted 37 endpoints, 36 of them paths between clk_axi and clk_core under
their margin of 20 ps, with 37 buffers, and began to route 74 nets.

The build was resumed at commit 4b21ff6, where the ECO script is that of
f83e65d, and ``make final-duskwing`` began with the third hold step's
lists. That step's route of the 74 nets ended with no fault after 3,219 s.

5 Last slew and setup steps
===============================================================================

On the third hold step's database the last slew step found no slew or
capacitance fault at SS on the extracted wires. Its repair, which
estimates the nets that it changes at three times the platform's wire
resistance and capacitance, still buffered two nets::

    eco slew: 0 slew and 0 capacitance faults
    [INFO RSZ-0038] Inserted 9 buffers in 2 nets.
    eco slew: 11 nets to route again

Its route had 5 faults after its fourth pass and none at the end, and the
step took 3,674 s. The setup step then found no path under its margin of
5 ps and swapped no cell. The final stage took 18 s, and its report gives
no setup miss in either mode and a worst hold of +3.0 ps at FF and
+19.5 ps at SS.

The figures of the post-route steps are given in the following table.

=============================== ========= ========== =========== ========== ==========
Figure                          Slew step First hold Second hold Third hold Last slew
=============================== ========= ========== =========== ========== ==========
setup at SS, func (analysis)    +37.7 ps  n/m        +38.6 ps    n/m        n/m
hold endpoints under 5 ps       234       11         1           n/m        n/m
buffers added                   100       578        13          37         9
nets routed again               163       1,000      26          74         11
router faults at the end        0         177        0           0          0
step time                       3,423 s   6,706 s    3,568 s     3,219 s    3,674 s
=============================== ========= ========== =========== ========== ==========

The hold endpoints are those of the lists taken on the step's database
for the next step (func at SS and TT, shift at FF), counted once per list.
No list is taken after the third hold step.

6 Sign-off and the project's checks on the top
===============================================================================

The first sign-off of the top (``signoff run signoff/duskwing.toml
--record``) failed two checks. Its levels check found no run of the
partitions' own under build/signoff, since P51 signed them off into
folders of their own, and without those runs the partitions' power was
left out of the top's, which then read 8.16 mW, so that its pending power
row was reported as passing::

    fail reference_path: no run of its own has judged this GDS; see 'signoff help levels'
    fail pending/power_mw: nothing fails under the pending row duskwing:goals:power_mw: remove the row

Both partitions were signed off again into build/signoff on P51's GDS
(SIGNOFF PASS, 30 checks each, the record check comparing P51's rows),
their power rows were taken out of signoff/pending, and the top's figures
written by that first run were discarded. The second run, with
``--record``, gave::

    SIGNOFF PASS duskwing: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its figures and those of the project's checks on the top without ECO 1 are
given in the following table.

=============================== =============================================
Figure                          P52 top
=============================== =============================================
setup at SS, func               +41.9 ps (result_station[2] to axi_rdata[2])
hold at SS / TT / FF            +19.5 / +8.7 / +3.0 ps
port skew at SS, clk_core       31.2 ps (at most 45.2)
power, workload at TT           222.35 mW (goal at most 223.9)
IR drop, sign-off               1.72% VDD, 1.68% VSS (at most 2%)
IR drop, make ir-top            top 0.585%, with the slice 1.057%
flat timing, func SS / FF       setup +4.6 ps, hold +0.6 ps at FF
flat timing, shift SS / FF      setup +769.8 ps, hold +0.6 ps at FF
clock skew at SS (own regs)     49.8 ps clk_core, 56.6 ps clk_axi
scan shift                      12 of 12 chains
reference latency               3 cycles at each slice, RTL and netlist
M7 tracks open, whole height    2,473 of 7,385 (33.49%)
SLVT, slice / reference / top   11.2% / 2.5% / 0.6%
=============================== =============================================

The worst flat setup path lies inside slice 0's mixer
(u_mixer.sine[13] to a multiplier register), and the worst flat hold
path at FF runs from the configuration station slice_cfg_nco_step[109]
into slice 3, where sign-off, timing the slice by its view, reads
+3.0 ps on the same kind of path. The clock skew of the top's own
registers at SS is above P45's (37.6 and 47.4 ps), and the sign-off
clock checks, which judge port skew and clock slew, pass.

7 ECO 1 on the top
===============================================================================

ECO 1 was made again by its script on this top in the same build (``make
eco1``). Its edit step added 467 cells (72 of them registers) and removed
211, whose names make wrote into the frozen table's exceptions, and routed
896 nets. That route had 4,265 faults after its first pass and none at
the end, in 4,784 s. The repair step put 120 repeaters and buffers on the
nets over the slew limit and 186 hold buffers ahead of 114 endpoints, and
its route of 476 nets ended with no fault in 3,446 s. The last step found
no endpoint under its margin and changed nothing. The flow's final report
gives no setup miss and a worst hold of +2.7 ps at FF.

On ECO 1's top, flat timing passes with setup +4.6 ps at SS and hold
+0.3 ps at FF (``make eco1-flat-timing``), and the four-state simulation
passes. The sign-off of duskwing_eco1 had passed 21 checks and failed none
when the run was stopped in its drc check, so ECO 1 has no verdict.

8 Not done in this run
===============================================================================

ECO 1's sign-off did not finish, and its drop (``make eco1-ir-top``), the
hand-off views of the top and its shift-mode port list were not reached.
