===============================================================================
P28 and P29: make signoff from a clean clone, and the top's ECO again
===============================================================================

P28 is ``make signoff`` run once from a fresh clone at commit 13cae13, with
``build/`` linked to an empty folder under /var/cache. It built every level
from synthesis, signed each off and ran the project's checks. P29 is
``make signoff`` at commit 6835429 in a fresh clone on a copy of P28's
build. Its stamps left both partitions and the top up to its routed
database as P28 made them, so that it built the top again from its
post-route ECO and then signed off every level and ran every check.

1 Changes since P27
===============================================================================

Two faults of P27 were fixed at their cause before P28.

The partitions' Liberty views gave their inputs no slew limit, since
write_timing_model writes none. The top therefore drove partition pins at
any slew and its checks saw nothing. On P27's database with sign-off's
parasitics, nine slice and reference inputs read up to 456.4 ps at SS
(``u_slice1/scan_in[2]``), against the 320 ps of the cells behind them. The
views now give every input the platforms' default_max_transition of 320 ps,
so that the top's repair and sign-off treat them like any other pin.

The post-route slew step of P27 estimated the wires of the nets that it
changed at the platform's resistance and capacitance per micron. Rerouted
into the corridor north of the partitions, those nets ran up to 3.4 times
their bounding box, with up to 3.1 times the estimated capacitance, and 16
pins missed at sign-off behind the step's own buffers and resized drivers.
The step now estimates the nets that it changes at three times the
platform's figures. On P27's database in a scratch folder it inserted 104
buffers in 27 nets (26 in P27), routed 138 nets again with no fault left,
and the hold step after it added 235 buffers with none left. The flow's
extraction of the result counts no slew fault at SS or FF on any cell pin,
where the same check reads P27's 16 pins at SS.

``make signoff`` now builds the two partitions side by side and signs them
off while the top is built, so that its longest path is the slice and the
top in turn.

2 P28
===============================================================================

P28 took 3 h 23 min on 15 cores: the slice 88 minutes to its views, the
reference partition 17 minutes beside it, the top 86 minutes and its
sign-off 16.5 minutes. Both partitions came out as in P26, to the
picosecond, and passed. The top's slew passed at every corner and mode,
and the command reported the six pending slew rows as having nothing left
under them. Two new misses failed the top, as the command's log gives::

    fail setup/func/SS: -0.033396 ns (at least 0), gen_monitor[0].u_monitor.power[29]$_SDFFE_PN0P_/QN
         to result_station[29]$_DFF_P_/D; 1 of 6895 endpoints miss
    fail hold/func/SS: -0.007863 ns (at least 0), u_registers.axi_rdata[13]$_SDFFE_PN0P_/QN
         to gen_monitor[3].u_monitor.sum_carries[24]$_SDFF_PP0_/SI; 8 of 6892 endpoints miss

The setup miss lies behind four repeaters (wire5673 to wire5676) that the
slew step put on the monitor's result path in the north corridor, which
had 153 ps of slack in P27. The hold misses are short scan paths from
clk_axi registers to clk_core registers. The hold step had read the worst
of them at +10.4 ps at FF, over its 5 ps margin, and sign-off read -5.4 ps
at FF after the step's route, which took 440 nets up again and with them
moved neighbouring wires. Flat timing read the same paths. The record check
failed on the setup figure alone (-33.4 ps against P27's +45.7 ps).

The following table gives P28's verdicts and project checks.

=================== ======= ===============================================
Level or check      Result  Figures
=================== ======= ===============================================
reference_path      PASS    setup +14.8 ps, hold +3.2 ps at FF, IR 0.15%
canceller_slice     PASS    setup +2.0 ps, hold +1.3 ps at FF, IR 0.47%
duskwing            FAIL    slack and record as above, the six slew rows to
                            be removed; ir open ('tool:' row, 4.41%)
flat timing         FAIL    setup -33.4 ps at SS, hold -7.9 ps at SS
scan shift          PASS    12 of 12 chains
latency             PASS    3, 3, 3, 3 cycles on RTL and netlists
four-state          PASS    2,085 cycles
make ir-top         PASS    VDD 0.645%, 1.117% with the slice's 0.472%
make measure        PASS    SLVT 14.5 / 3.1 / 0.6%, clk_core skew 39.3 ps
make handoff        PASS    every view written and read back
=================== ======= ===============================================

The top's hold buffers were 1,595 after the tree and 279 in the post-route
ECO. Global route ended with an overflow of 84 (60 in P27), and detailed
route took 29 minutes with no fault left.

3 P29
===============================================================================

The hold step's route takes up the changed nets and moves wires beside
them, clock nets among them, so that paths which the step had read well
over its margin came out under it. The ECO therefore lists the shift
mode's misses and runs the hold step a second time on the first step's
routed and extracted result, and ends with the SLVT swaps of the setup
step, which change no wire. The second hold step's buffer names skip the
first step's (P29's first attempt stopped there, on an instance name that
already existed, and was run again at commit 149162e). The steps' logs
give::

    eco hold: 161 endpoints under 5.0 ps, 279 buffers, 0 left
    eco hold: 440 nets to route again
    eco hold: 93 endpoints under 5.0 ps, 94 buffers, 0 left
    eco hold: 187 nets to route again
    eco setup: 10 cells swapped to SLVT

Both routes ended with no fault. The top then passed every check of the
command but the VSS drop, which stays open as a fault of the command. Its
record check passed, with setup within 2% of the period of P27's figure.
The following table compares the top in P28 and P29.

=================================== ================ ================
Figure                              P28              P29
=================================== ================ ================
verdict                             FAIL             OPEN (ir, tool)
setup at SS                         -33.4 ps         +38.2 ps
hold, SS / TT / FF                  -7.9 / -7.0 /    +4.3 / +2.2 /
                                    -5.4 ps          +1.3 ps
slew, every corner and mode         passes           passes
port skew at SS                     21.5 ps          22.9 ps
hold buffers, post-route ECO        279              279 and 94
flat timing, setup SS / hold FF     -33.4 / -5.4 ps  +2.1 / +2.7 ps
=================================== ================ ================

P29 took 1 h 50 min. Its partitions were signed off again and passed as in
P28, and every project check passed: scan shift through all twelve chains,
latency 3, 3, 3, 3 cycles on RTL and netlists, the four-state simulation,
``make ir-top`` (VDD 0.645%, VSS 0.380%, 1.117% with the slice's 0.472%),
``make measure`` (SLVT 14.5 / 3.1 / 0.7%, clk_core skew 35.4 ps and clk_axi
57.6 ps at SS) and ``make handoff``.

4 Violations by class
===============================================================================

The top's misses from P19 to P29 are given by class in the following table.
P19 is the first full pass, P25 the top rebuilt with its stations and
designed tree, P27 the last run before the release runs.

========================= ================ ================ ================ ================ ================
Class                     P19              P25              P27              P28              P29
========================= ================ ================ ================ ================ ================
setup at SS               -139.9 ps, 67    -44.1 ps, 4      passes           -33.4 ps, 1      passes
hold, functional          -12.6 ps, 64     -46.5 ps, 339    passes           -7.9 ps, 8 (SS)  passes
hold, shift               n/r              -46.5 ps, 367    passes           -7.9 ps, 8 (SS)  passes
slew over 320 ps, SS      50 pins          140 pins         16 pins          passes           passes
port skew                 48.9 ps          passes           21.3 ps, passes  21.5 ps, passes  22.9 ps, passes
router faults             2                none             none             none             none
deck classes beyond stock 46,840 markers   none             none             none             none
IR drop, VSS              could not run    4.41%            4.41% (tool)     4.41% (tool)     4.41% (tool)
equivalence, RTL          20 scan inputs   passes           passes           passes           passes
flat hold, FF             -10.9 ps         -46.5 ps         +3.2 ps          -5.4 ps          +2.7 ps
========================= ================ ================ ================ ================ ================

P27's slew row counts cell pins only; the partitions' inputs had no limit
in their views until P28.

5 Not run or not checked
===============================================================================

* A single ``make signoff`` from an empty build at commit 149162e was not
  run. P28 ran so at 13cae13, and P29 at 149162e on P28's build, where the
  stamps left every stage before the top's post-route ECO as P28 made it.
  That run came later, as P30 at commit 24d62ca, whose flow is 149162e's.
* The partitions' views give their outputs no capacitance limit. The
  largest load that the top puts on a partition output is 48.8 fF
  (``u_slice0/scan_out[2]``, P27), against 92.16 fF for the BUFx2 that
  drives every partition output at SS; this was read on P27 only.
* The hold step's margin is taken at FF. In P28 the misses were worst at
  SS, between clk_axi and clk_core; P29's second step cleared them, but the
  step does not list SS misses of its own.
* P29's picture of the top and its bus table come from P29's database; the
  placed picture of the top (runs/duskwing_place.png) was still P25's; it
  was replaced from P30.
