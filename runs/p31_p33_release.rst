===============================================================================
P31 to P33: mid-height grid band and the top's post-route hold
===============================================================================

Release 1.0 (P30) left the top at SIGNOFF OPEN on the sign-off command's
VSS drop alone. The grid study (record: Top grid, mid-height band) put a
band of narrow M8 straps about the partitions' mid-height and M9 pairs at
6.4 um into the top's grid. P31 built the top with that grid on P30's
partitions and signed it off. It passed the drop and failed hold, which led
to the post-route hold changes that P33 ran with.

1 P31: the band on P30's partitions
===============================================================================

P31 ran the top from its floorplan to GDS at commit 64ae81d on a copy of
P30's build, so its partitions and their views were P30's. It was signed off
with signoff 1.6d from a worktree, where the lock check reads N/A.

The drop check passed on both rails::

    PASS  ir           2 of 2 items passed, 440 s
    Percentage drop  : 1.82 %      (VDD)
    Percentage drop  : 1.78 %      (VSS)

The grid solver had read 1.81% and 1.78% on P30's routed top with the same
grid. DRC, LVS and routing passed. Global route ended with 78 overflows
(P30: 84), and setup read +28.1 ps at SS (P30: +38.2 ps). The slack check
failed on hold alone::

    fail hold/func/SS: -0.0091 ns (at least 0), u_registers.monitor_window[6]$_SDFFE_PN0P_/QN
         to gen_monitor[2].u_monitor.count[10]$_SDFFE_PP0P_/SI; 10 of 6892 endpoints miss
    fail hold/func/TT: -0.006709 ns ... 19 of 6892 endpoints miss
    fail hold/func/FF: -0.005644 ns ... 37 of 6892 endpoints miss

Every miss is a scan input of a monitor register in clk_core, fed from a
register of the register file in clk_axi.

2 Cause
===============================================================================

The flow's post-route hold step timed the functional mode at FF, with the
shift mode's FF misses listed beside it, and ran twice. At FF on the first
step's database, the worst path above read +12.15 ps. The second step added
31 buffers and routed 62 nets again, and the router moved the clock root's
net as well, which ends at the trunk buffer clk_trunk_2_1. The net's
resistance in the SPEF went from 3,117 to 6,829 Ohm, its length stayed
237.0 um, and the path through that buffer became 13.2 ps longer at FF. The
capture clock of the monitor registers came 17 ps later, and the path read
-5.6 ps on the final database, in the flow's own FF report as at sign-off.
The launch clock, clk_axi, comes down a separate branch from the clock
port and did not move.

At SS the same shift between the two trees is larger, and the step never
timed SS or TT, so the ten SS misses were unseen by the flow. P28 had lost
15.8 ps on such a path in the same way (record: P28 and P29), which is why
the step ran twice.

3 Fix
===============================================================================

The hold step now lifts each endpoint from its worst slack over four
timings, each in a session of its own: the functional mode at FF (the step's
own session), at SS and at TT, and shift at FF. The lists and the step run
three rounds. Endpoints of paths between clk_axi and clk_core are lifted to
20 ps instead of 5 ps, to cover the 15.8 and 17 ps that a route has taken
from them. On P30's slew-step database, 184 such endpoints lay under 20 ps
at FF, and the first round added 409 buffers instead of 263.

The three rounds without the crossing margin were tried on P31's
slew-step database. The first two repeated P31's steps exactly (161 and 32
endpoints, 263 and 31 buffers). Before the third, the lists read 27
endpoints under 5 ps at SS, 48 at TT and 131 in shift at FF, so the second
round's route had again moved the clock, and the third round added 137
buffers and routed 268 nets again. On the third round's database, with
the parasitics extracted after its route, hold read +9.9 ps at SS, +6.0 ps
at TT and +5.5 ps at FF, with no endpoint under zero, in the flow's own
timing. That trial ran to the setup step only, without fill, GDS or
sign-off.

4 P32 and P33
===============================================================================

P32 was ``make signoff`` from a fresh clone at commit 49dfd26, with
``build/`` linked to an empty folder. It built both partitions (reference
partition 1,375 s, slice 6,699 s) and was stopped as the top's placement
began, once P31 had shown the hold misses.

P33 is ``make signoff`` at commit 941bed6 in the same clone and build. The
commits between 49dfd26 and 941bed6 change no script that the partitions'
stages read, so make found both partitions up to date and built the top
from its placement on. Make read the Makefile of commit 50c2c59, which equals that of 941bed6,
and the top's stages from placement on ran with the scripts of 941bed6.
The top's synthesis and floorplan, which P32 had finished, have the same
scripts there.

The sign-off verdicts of P33 are given in the following table.

================= ======= ============ ============================== ============
Level             Verdict Setup (SS)   Hold (worst corner)            IR drop
================= ======= ============ ============================== ============
reference_path    PASS    +14.8 ps     +3.2 ps (FF)                   0.15%
canceller_slice   PASS    +2.0 ps      +1.3 ps (FF)                   0.47%
duskwing          FAIL    +27.9 ps     +5.0 ps (FF), +11.6 ps (TT),   1.82% VDD,
                                       +19.8 ps (SS)                  1.78% VSS
================= ======= ============ ============================== ============

The partitions' figures equal P30's. The top passed 30 checks, the drop,
slack, DRC, LVS and routing among them, and failed one::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 7 pins over; worst eco_hold_765/A 0.403 ns (at most 0.32),
               _17988_/A1 0.3908 ns (at most 0.32)
          fail slew/shift/SS: 7 pins over; ...

The seven pins lie on three configuration nets of the register file
(nco_step[121], epsilon[106] and epsilon[108]), each driven by an INVx1
after a QN-only register and each given a hold buffer by the rounds, whose
input is one of the seven. The flow's slew step runs before the hold
rounds, and nothing repairs slew after them. P30's two hold steps had added
373 buffers, and P33's three rounds added 455, 44 and 316, of which 176
and 182 endpoints in the first and third rounds were lifted for the
crossing margin. The second round's route moved the clock again: before
the third, 182 crossing endpoints lay under 20 ps and the worst hold at FF
read -0.7 ps. The misses stand in signoff/pending.

Global route ended with 78 overflows and detailed route took 29 min. Port
skew read 24.8 ps and the top's clock skew 48.1 ps in the command.

P33 ran from 13:53 to 16:39 (2 h 46 min) and ended with one failed step,
the top's sign-off::

    signoff: duskwing_signoff: SIGNOFF FAIL duskwing (not signed off): 30 passed;
             failed: electrical; not applicable: frozen, antenna, rebuilt
    signoff: handoff passed (350 s)
    signoff: 1 steps failed

``make handoff`` wrote and read back every level's hand-off folder, with the
stand-alone SDC and the partitions' output capacitance limits. The project's
checks on P33's databases all passed, as given in the following table.

================= ==============================================================
Check             Result
================= ==============================================================
flat timing       func SS: setup +2.1 ps, hold +17.8 ps; func FF: hold +3.2 ps;
                  shift SS and FF: setup +760.0 and +829.8 ps
scan shift        all twelve chains
latency           3, 3, 3, 3 cycles on the RTL and the final netlists
four-state        pass
ir-top            VDD 0.620%, VSS 0.360%, 1.092% with the slice's 0.472%
measure           SLVT 14.5% / 3.1% / 0.6%, utilization 55.8% / 54.7%,
                  channels 10.368 / 9.936 um, M7 2,462 of 7,385 tracks; top
                  clock skew at SS 36.4 ps (clk_core) and 51.1 ps (clk_axi)
================= ==============================================================

The figures before and after for the top are given in the following table.

=========================== ============ ============ ============
Figure                      P30          P31          P33
=========================== ============ ============ ============
VDD drop, command           1.66%        1.82%        1.82%
VSS drop, command           4.41%        1.78%        1.78%
setup at SS                 +38.2 ps     +28.1 ps     +27.9 ps
hold, worst corner          +1.3 ps      -9.1 ps      +5.0 ps
slew faults at SS           0            0            7 pins
post-route hold buffers     373          294          815
global route overflow       84           78           78
verdict                     OPEN (ir)    FAIL (slack) FAIL (slew)
=========================== ============ ============ ============

5 Not checked
===============================================================================

* No run from an empty build at 941bed6 has been made. P33's partitions are
  P32's, built at 49dfd26 with the same partition scripts.
* The crossing margin of 20 ps ran only in P33. Whether the three rounds
  alone would have closed hold on P33 was not tried; on P31's database they
  did, in the flow's own timing.
* The seven slew faults were not repaired. A slew step after the hold
  rounds would route those nets again, and was not run.
* The bus plan document still gives P30's measured bus table. P33's bus
  report was written (bus_report passed) and not compared with it.
* The flow's routed shift-mode reports read hold misses of about -260 ps
  at SS from scan_en into the slices. Sign-off holds scan_en constant in
  shift and passes hold there, as in P30, and this was left alone.
