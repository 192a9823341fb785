===============================================================================
P45: release 1.2 run, first part
===============================================================================

P45 is release 1.2's ``make signoff`` from a fresh clone at commit b96aee5
with ``build/`` linked to an empty folder. The flow scripts and sign-off
configurations at that commit are those of P44 (commit 46d5a63), since the
commits between them change only documents and records. P45 was stopped
before the end, and no release is made from it yet.

1 Run
===============================================================================

P45 started at 10:36 on 15 cores. Every stage took longer than in P34,
release 1.1's run from an empty build on the same scripts, by a factor of
1.1 to 1.6, as given in the following table. Its logs equal P34's line for
line, except for times and memory.

======================================= ============== ============== ======
Stage                                   P34 (s)        P45 (s)        Ratio
======================================= ============== ============== ======
reference_path, build and views         1,150          1,484          1.29
canceller_slice, build and views        5,551          7,555          1.36
canceller_slice, detailed route         1,197          1,705          1.42
duskwing, global route                  238            375            1.58
duskwing, detailed route                1,594          2,225          1.40
duskwing, first slew step               1,107          1,521          1.37
duskwing, three hold rounds             3,280          3,930          1.20
duskwing, second slew step              1,233          1,313          1.06
duskwing, build and views               8,443          10,401         1.23
duskwing, sign-off                      1,144 (P35)    1,419          1.24
duskwing_eco1, edit step                1,559 (P39)    1,705          1.09
======================================= ============== ============== ======

At that pace the whole run, whose levels alone took 4 h 28 min in P34,
with about an hour for the ECO and half an hour for its sign-off and
checks after them, could not end within the time available. P45 was
therefore stopped at 16:11, after the top's sign-off and ECO 1's
edit step, as its repair step began. The build is kept, so that
``make signoff`` can go on at the same commit in the same clone and build,
where make finds every stage that P45 finished up to date.

2 Partitions
===============================================================================

Both partitions were built from synthesis and signed off. The sign-off
verdicts are given in the following table.

================= ======= ============ ============================== ============
Level             Verdict Setup (SS)   Hold (SS, TT, FF)              IR drop
================= ======= ============ ============================== ============
reference_path    PASS    +14.8 ps     +36.8, +21.8, +3.2 ps          0.15% VDD,
                                                                      0.14% VSS
canceller_slice   PASS    +2.0 ps      +17.8, +9.8, +1.3 ps           0.47% VDD,
                                                                      0.41% VSS
================= ======= ============ ============================== ============

The command's last lines::

    SIGNOFF PASS reference_path: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS canceller_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of both reports, 83 each, equals that of the partitions' last
sign-off in P44's build, except the bench's simulation time, and every
item's text differs only in the build's path. The partitions' netlists,
LEF and Liberty views are byte for byte those in P44's build, as is the
reference partition's database. The SPEF files differ only in
their date line. The slice's database differs in 38 bytes and the GDS files
in 560 and 1,064 bytes, which were not traced.

3 Top
===============================================================================

The top was built from synthesis on the partitions' views in 10,401 s and
signed off::

    SIGNOFF PASS duskwing: 31 passed; not applicable: frozen, antenna, rebuilt

Its database, netlist, DEF, LEF and Liberty views are byte for byte those in
P44's build, which are P34's and on which P44 made the ECO, and every figure of its report equals
P35's (setup +29.3 ps at SS, hold +21.4, +10.3 and +1.9 ps at SS, TT and
FF, IR drop 1.82%) except the bench's simulation time. Its three post-route
hold rounds gave P34's lines, for example the last::

    eco hold: 209 endpoints under 5.0 ps, 316 buffers, 0 left
    eco hold: 525 nets to route again

ECO 1's build then began on this database. The edit step took 1,705 s,
printed the lines of P39's edit step, which P40 to P44 kept, and wrote a
database byte for byte P39's.

4 Not checked
===============================================================================

* ECO 1's repair and final stages, its sign-off, the project's checks on
  the ECO's top, the hand-off and the bus table were not reached in P45.
* No flat timing, scan shift, latency, four-state or measurement check ran
  on P45's databases.
