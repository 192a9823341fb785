===============================================================================
P30: the release run
===============================================================================

P30 is ``make signoff`` run once from a fresh clone at commit 24d62ca, with
``build/`` linked to an empty folder under /var/cache. It built every level
from synthesis to GDS, the post-route ECOs included, signed each level off,
ran the project's checks and wrote the hand-off views and the bus table.
The flow of 24d62ca is that of commit 149162e; the commits between them
change documents and records only. The run ended with exit status 0::

    signoff: reference_path_signoff: SIGNOFF PASS reference_path: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: canceller_slice_signoff: SIGNOFF PASS canceller_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    signoff: duskwing_signoff: SIGNOFF OPEN duskwing (not signed off): 30 passed; open: ir; not applicable: frozen, antenna, rebuilt
    signoff: 0 steps failed

1 Steps
===============================================================================

The steps of ``scripts/signoff.sh`` and their times are given in the
following table. The two partitions were built side by side, and signed
off while the top was built.

=========================== ============ ======================================
Step                        Time         Result
=========================== ============ ======================================
reference_path build        17 min       GDS and views
canceller_slice build       88 min       GDS and views
reference_path sign-off     2.5 min      PASS
canceller_slice sign-off    13 min       PASS
duskwing build              108 min      GDS and views
duskwing sign-off           19 min       OPEN, ir (VSS)
four-state simulation       5 s          passes
scan shift                  3.8 min      passes, 12 of 12 chains
latency                     2.4 min      passes, 3, 3, 3, 3 cycles
flat timing                 1.8 min      passes
make ir-top                 1.1 min      passes
make measure                1.4 min      passes
make handoff                2.0 min      passes
bus table                   2 s          written
total                       3 h 48 min
=========================== ============ ======================================

The top's post-route ECO logged the same steps as in P29::

    eco setup: 13 cells swapped to SLVT
    eco slew: 28 slew and 0 capacitance faults
    eco slew: 166 nets to route again
    eco hold: 161 endpoints under 5.0 ps, 279 buffers, 0 left
    eco hold: 440 nets to route again
    eco hold: 93 endpoints under 5.0 ps, 94 buffers, 0 left
    eco hold: 187 nets to route again
    eco setup: 10 cells swapped to SLVT

The first setup line is the ECO's first step on the routed top, the last
its closing SLVT swaps. The top's global route ended with 84 overflows
(M2 15, M4 29, M5 1, M6 39), and its detailed route took 32 min.

2 Results
===============================================================================

Every figure of the sign-off reports of the three levels equals P29's
(for the partitions, P28's), and so do the logs of the project's checks
and the bus table, apart from times and folder names. The main figures are
given in the following table.

=================================== ============================================
Figure                              P30
=================================== ============================================
reference_path                      PASS, setup +14.8 ps, hold +3.2 ps (FF),
                                    IR 0.15%
canceller_slice                     PASS, setup +2.0 ps, hold +1.3 ps (FF),
                                    IR 0.47%
duskwing, setup at SS               +38.2 ps
duskwing, hold SS / TT / FF         +4.3 / +2.2 / +1.3 ps, both modes
duskwing, port skew                 22.9 ps
duskwing, IR drop                   VDD passes, VSS 4.41% (open, tool)
flat timing, func SS                setup +2.1 ps, hold +4.3 ps
flat timing, func FF                setup +167.8 ps, hold +2.7 ps
flat timing, shift SS / FF          setup +771.4 / +835.9 ps, hold +4.3 /
                                    +2.7 ps
make ir-top                         VDD 0.645%, VSS 0.380%, 1.117% with the
                                    slice's 0.472%
make measure                        SLVT 14.5 / 3.1 / 0.7%, utilization 55.8 /
                                    54.7%, channels 10.368 / 9.936 um, M7
                                    2,462 of 7,385 tracks
clocks at SS                        top clk_core skew 35.4 ps, clk_axi 57.6
                                    ps; slice 96.2 ps, reference 18.6 ps
top hold buffers                    1,595 after the tree, 279 and 94 in the
                                    post-route ECO
=================================== ============================================

The sign-off command's line for the open item reads::

    OPEN  ir           1 of 2 items passed
            fail drop/VSS: 4.4123 % (at most 2), 30.9 mV at u_slice3 (397.14, 79.92)

The same check read the same 4.4123% with signoff 1.6d on P29's database,
run again while P30 was building, and in the recording run on P30's
database after it. The row stays in signoff/pending as a
fault of the command, with ``make ir-top`` in its place.

After the run the three levels were signed off again with ``--record``
on P30's build, so that runs/signoff.csv holds P30's figures in place of
P27's.

3 Not run or not checked
===============================================================================

* The partitions' views still give their outputs no capacitance limit,
  and the hold step's margin is still taken at FF only. Neither was
  changed for the release, and both are described in the record of P28
  and P29.
* The flow's own final report of the top loads both corners, which mixes
  the clk_axi latency; its figures are not used in any document.
* The placed pictures and placed timing excerpts under runs/ were made
  from P30's placed databases by ``make place-LEVEL`` after the run, which
  found every stage up to placement up to date.
