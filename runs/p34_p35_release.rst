===============================================================================
P34 and P35: release 1.1
===============================================================================

P33 left the top at SIGNOFF FAIL on seven slew pins at SS, on three
register file nets that the third post-route hold round had routed again.
P34 is release 1.1's ``make signoff`` from a fresh clone with ``build/``
linked to an empty folder, at commit 0bb33bc, which runs the slew step once
more after the hold rounds.

1 Cause and fix
===============================================================================

The seven pins lie behind three INVx1 drivers after QN-only registers of the
register file (nco_step[121], epsilon[106] and epsilon[108]). Each net got a
hold buffer in the third round, whose route lengthened it, and the pins read
up to 403 ps at SS against 320 ps. The flow's own final report on P33 lists
the same seven pins::

    eco_hold_765/A                        320.00  403.02  -83.02 (VIOLATED)
    _17988_/A1                            320.00  390.82  -70.82 (VIOLATED)
    _13608_/Y                             320.00  387.29  -67.29 (VIOLATED)

The slew step (repair_design on the routed wires, with nets that it changes
estimated at three times the platform's wire parasitics) now runs a second
time on the third round's database, followed by the setup step. It was tried
first on a copy of P33's third-round database with the flow's script::

    eco slew: 7 slew and 0 capacitance faults
    [INFO RSZ-0039] Resized 1 instances.
    [INFO RSZ-0038] Inserted 19 buffers in 8 nets.
    eco slew: 28 nets to route again

The setup step then read -3.1 ps at SS and swapped 12 cells to SLVT. In the
flow's timing of the result, no pin exceeded the slew or capacitance limit
at SS, TT or FF, and the worst hold read +21.4 ps at SS, +10.3 ps at TT and
+1.9 ps at FF (slice_cfg_epsilon[108]$_DFF_P_/D, whose feed the step
buffered; it read at least 5.0 ps before). The step's buffers speed that
net, and no further hold round was added, so the FF margin is the step's
cost.

2 P34
===============================================================================

P34 is ``make signoff`` from a fresh clone at commit 0bb33bc with ``build/``
linked to an empty folder. It ran from 17:21 to 21:49 (4 h 28 min) on 15
cores. The reference partition took 1,150 s, the slice 5,551 s and the top
8,443 s, of which the second slew step took 1,233 s. Every level was built
from synthesis. The partitions' sign-off figures equal P30's, and the top's
stages up to the third hold round repeated P33's exactly (455, 44 and 316
hold buffers). The second slew step repeated the trial above.

The sign-off verdicts of P34 are given in the following table.

================= ======= ============ ============================== ============
Level             Verdict Setup (SS)   Hold (worst corner)            IR drop
================= ======= ============ ============================== ============
reference_path    PASS    +14.8 ps     +3.2 ps (FF)                   0.15% VDD,
                                                                      0.14% VSS
canceller_slice   PASS    +2.0 ps      +1.3 ps (FF)                   0.47% VDD,
                                                                      0.41% VSS
duskwing          FAIL    +29.3 ps     +1.9 ps (FF), +10.3 ps (TT),   1.82% VDD,
                                       +21.4 ps (SS)                  1.78% VSS
================= ======= ============ ============================== ============

No pin of the top exceeded the slew limit. The top failed on the two rows of
signoff/pending that P33 had left for the slew faults, under which nothing
failed any more::

    FAIL  electrical   13 of 15 items passed, 40 s
          fail pending/slew/func/SS: nothing fails under the pending row
               duskwing:electrical:slew/func/SS: remove the row
          fail pending/slew/shift/SS: nothing fails under the pending row
               duskwing:electrical:slew/shift/SS: remove the row

Every other check of the command passed on the top, DRC and LVS among them.
Global route ended with 78 overflows, detailed route took 1,594 s, and port
skew read 24.3 ps. The project's checks on P34's databases all passed, as
given in the following table.

================= ==============================================================
Check             Result
================= ==============================================================
flat timing       func SS: setup +2.1 ps, hold +17.8 ps; func FF: hold +1.9 ps;
                  shift SS and FF: setup +760.0 and +829.8 ps
scan shift        all twelve chains
latency           3, 3, 3, 3 cycles on the RTL and the final netlists
four-state        pass
ir-top            VDD 0.620%, VSS 0.360%, 1.092% with the slice's 0.472%
measure           SLVT 14.5% / 3.1% / 0.6%, utilization 55.8% / 54.7%,
                  channels 10.368 / 9.936 um, M7 2,462 of 7,385 tracks; top
                  clock skew at SS 36.4 ps (clk_core) and 51.1 ps (clk_axi)
handoff           every level written and read back; the stand-alone SDC
                  within 0.0000 ps of the original at every port figure
bus report        written (doc: bus plan, section 2)
================= ==============================================================

3 P35
===============================================================================

Commit e211015 empties signoff/pending. P35 is ``make signoff`` at that
commit in P34's clone and build. Make found every level up to date, built
nothing, and ran the sign-off command on each level and the project's checks
again. The sign-off verdicts of P35 are given in the following table.

================= ======= ============ ============================== ============
Level             Verdict Setup (SS)   Hold (worst corner)            IR drop
================= ======= ============ ============================== ============
reference_path    PASS    +14.8 ps     +3.2 ps (FF)                   0.15% VDD,
                                                                      0.14% VSS
canceller_slice   PASS    +2.0 ps      +1.3 ps (FF)                   0.47% VDD,
                                                                      0.41% VSS
duskwing          PASS    +29.3 ps     +1.9 ps (FF), +10.3 ps (TT),   1.82% VDD,
                                       +21.4 ps (SS)                  1.78% VSS
================= ======= ============ ============================== ============

The command's last line on the top::

    SIGNOFF PASS duskwing: 31 passed; not applicable: frozen, antenna, rebuilt

A sign-off run with ``--record`` on the same databases at e211015 also
passed on every level and wrote runs/signoff.csv.

P35 ran from 21:50 to 22:36 and ended with no failed step::

    signoff: duskwing_signoff: SIGNOFF PASS duskwing: 31 passed;
             not applicable: frozen, antenna, rebuilt
    signoff: 0 steps failed

The project's checks ran again and gave P34's figures (section 2), with one
exception: ``make handoff`` found its folders up to date and wrote and read
back nothing, so the hand-off figures are P34's.

The figures before and after for the top are given in the following table.

=========================== ============ ============ ============
Figure                      P30          P33          P34, P35
=========================== ============ ============ ============
VDD drop, command           1.66%        1.82%        1.82%
VSS drop, command           4.41%        1.78%        1.78%
setup at SS                 +38.2 ps     +27.9 ps     +29.3 ps
hold, worst corner          +1.3 ps      +5.0 ps      +1.9 ps
slew faults at SS           0            7 pins       0
post-route hold buffers     373          815          815
global route overflow       84           78           78
verdict                     OPEN (ir)    FAIL (slew)  PASS (P35)
=========================== ============ ============ ============

4 Not checked
===============================================================================

* No run from an empty build at e211015 has been made. P35's databases are
  P34's, built from an empty build at 0bb33bc, and the commits between the
  two change no flow script or sign-off configuration.
* The top's worst hold at FF is +1.9 ps at slice_cfg_epsilon[108], in the
  flow's timing and at sign-off. The second slew step's buffers sped its
  feed, and no hold round follows that step.
* The flow's routed shift-mode reports read hold misses of about -151 ps at
  FF and -265 ps at SS from scan_en into the slices. Sign-off holds scan_en
  constant in shift and passes hold there, as in P30 and P33, and this was
  left alone.
