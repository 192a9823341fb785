===============================================================================
P45: release 1.2
===============================================================================

P45 is release 1.2's ``make signoff`` from a fresh clone at commit b96aee5
with ``build/`` linked to an empty folder. The flow scripts and sign-off
configurations at that commit are those of P44 (commit 46d5a63), since the
commits between them change only documents and records. P45 was made in
two invocations of ``make signoff`` at that commit, in the same clone and
build: the first built every level from synthesis and ECO 1's edit step and
was stopped there (sections 1 to 3); the second found those stages up to
date, signed the levels off again, and built, signed off and checked the
top after ECO 1 (sections 4 to 6). Release 1.2 is made from P45.

1 First invocation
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
edit step, as its repair step began. The build was kept, so that
``make signoff`` could go on at the same commit in the same clone and
build, where make finds every stage that P45 finished up to date.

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
their date line. The slice's database differs in 38 bytes, which were not
traced. The GDS files differ in 560 and 1,064 bytes; KLayout's layout
comparison (LayoutDiff, read after the second invocation) finds the same
cells, hierarchy and shapes as in P44's build, so the bytes that differ
carry no geometry.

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

The placed timing reports and pictures of the three levels are not made
by ``make signoff``. Made afterwards in P45's build with ``make
build/LEVEL/reports/3_place.func.timing.txt``, which found the placed
databases up to date, the pictures are byte for byte those committed in
runs/ (P30's for the partitions, P34's for the top), and the first 36 lines
of each functional report equal the committed excerpts.

ECO 1's build then began on the top's final database. The edit step took 1,705 s,
printed the lines of P39's edit step, which P40 to P44 kept, and wrote a
database byte for byte P39's.

4 Second invocation
===============================================================================

The second ``make signoff`` started at 16:27 in the same clone and build at
b96aee5 and ended at 17:35, after 68 min 29 s, with "0 steps failed". Make
found every level and ECO 1's synthesis and edit step up to date (the three
level steps passed in 1 to 2 s, and the edit step's database kept its
time). The times of its steps are given in the following table.

======================================== ==============
Step                                     P45 (s)
======================================== ==============
reference_path, sign-off                 125
canceller_slice, sign-off                592
duskwing, sign-off                       1,348
duskwing_eco1, build after the edit      1,755
duskwing_eco1, repair step (within it)   1,511
duskwing_eco1, sign-off                  1,089
four-state simulation                    4
scan shift simulation                    199
reference latency                        136
flat timing                              112
measurements                             88
hand-off                                 1,016
hand-off bad-input cases                 18
bus table                                1
top IR drop along the partitions' straps 62
======================================== ==============

The top's sign-off took 1,144 s in P35 and the ECO's repair step 1,567 s
in P44. As scripts/signoff.sh starts them, the partitions' and the top's
sign-off ran beside the ECO's build, and the ECO's sign-off beside the
checks, the hand-off and the bus table; the top's drop along the partitions'
straps ran last, on the power that the ECO's sign-off wrote.

The three levels were signed off again with the verdicts and figures of
the first invocation (sections 2 and 3); every figure of the three reports
equals that of P44's build, except the bench's simulation time.

5 ECO 1
===============================================================================

The repair step printed the lines of P44's, for example::

    eco1 repair: 250 slew and 2 capacitance faults on the routed wires, 63 nets
    eco1 repair: 135 repeaters along the routes of 60 nets
    eco1 repair: 146 buffers added, 0 of the ECO's cells resized
    eco1 repair: 83 endpoints under 15.0 ps of hold, 111 buffers, 0 left
    eco1 repair: 403 nets to route again

and the last step found nothing to do::

    eco1 last: 0 endpoints under 1.0 ps of hold, 0 buffers, 0 left

The logs of the repair, last and final steps equal P44's line for line
apart from times and memory. The repaired, post-route and final databases,
the final netlist and DEF are byte for byte P44's; the SPEF differs only in
its date line, and the GDS in 1,080 bytes, with the same cells, hierarchy
and shapes in KLayout's layout comparison. The routed and close-up
pictures equal those committed from P44.

The sign-off command gave::

    SIGNOFF PASS duskwing_eco1: 32 passed; not applicable: antenna, rebuilt

Every figure of its report equals P44's, except the bench's simulation time:
setup +16.2 ps at SS, +99.9 ps at TT and +149.9 ps at FF; hold +24.1,
+13.1 and +4.8 ps at SS, TT and FF; shift setup +761.4 ps at SS; IR drop
1.82%; port skew 15.7 ps; 14,331 logic cells, 2,886.2 um2; cells added 754,
removed 214, moved 0, resized 0, nets rerouted 1,575; no DRC or router
violation. It has one check more than P44's 31: the record check, which had
no earlier row of duskwing_eco1 in runs/signoff.csv in P44, compared its 16
figures with P44's row and passed.

6 Checks on the top after ECO 1
===============================================================================

The project's checks on the ECO's top with the partitions passed, with
P44's results:

* four-state simulation of the patched RTL: PASS.
* scan shift simulation: 12 of 12 chains (the top's chain 0 is 5,616
  cells long).
* reference latency: 3, 3, 3, 3 cycles at slices 0 to 3 on the patched RTL
  and on the netlists, limit 5.
* flat timing: func SS setup +2.1 ps, hold +17.8 ps; func FF setup
  +148.7 ps, hold +3.2 ps; shift SS and FF setup +761.4 and +830.5 ps; no
  unannotated net.
* measurements: SLVT 14.5%, 3.1% and 0.6% (slice, reference, top);
  utilization 55.8% and 54.7% of the die; channels 10.368 and 9.936 um; 2,462
  of 7,385 M7 tracks in 69 bands with no signal shape inside; clock skew at
  SS 47.4 ps on clk_axi and 37.6 ps on clk_core (43.0 and 28.0 ps at FF).
* top IR drop with the partitions' power along their straps: 0.620% on VDD
  and 0.360% on VSS, 1.092% with the slice's worst 0.472%.
* hand-off: every view read back; the func constraints agree with the
  original at 410 of 417 ports in 4,920 figures within 0.0000 ps at SS, TT
  and FF, and 7 ports reached by no clocked path are listed by name; in
  shift 370 ports agree and 47 are listed; the top's abstract leaves the
  2,462 reserved M7 tracks free.
* hand-off bad-input cases: each read-back fails on its damaged copy, as
  it must.
* bus table: written from the ECO's top.

7 Release bars
===============================================================================

After the second invocation, ``signoff run --release`` was run on each of
the four configurations in P45's build, each with its own output folder,
so that P45's reports were kept. The four ran side by side, four cores
each, and gave::

    SIGNOFF PASS reference_path: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS canceller_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS duskwing: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS duskwing_eco1: 32 passed; not applicable: antenna, rebuilt

in 5 min 37 s, 21 min 56 s, 44 min 0 s and 44 min 33 s. Every figure of
the four reports equals that of P45's, except the bench's simulation time.
No configuration has a fault that only the release bars add, and no bench
is given as an extra bench.

8 Not checked
===============================================================================

* No ``make signoff`` ran from an empty build to its end in one invocation
  at b96aee5; the two invocations together are P45.
* The bytes in which the slice's database and the GDS files differ from
  P44's build were not traced one by one.
* The first invocation's sign-off reports of the three levels were
  replaced by the second's, since a sign-off run empties its folder; their
  figures had been compared with P44's build before.
* The stages' times depend on the machine's load and were not repeated.
