===============================================================================
Duskwing runs
===============================================================================

Every run that decided something is listed in the following table. P01 to
P11 are placed figures at SS (0.63 V, 100 C) with 5% OCV, 27 ps setup
uncertainty and ideal clocks, from the flow's own report of each run. P12 and
P13 are routed figures from the sign-off command, with extracted parasitics,
propagated clocks and hold at FF. n/m: not measured by that run.

==== ================ ========= ========== ============ ===== ======== ===== ============
Run  Level            Stage     WNS (ps)   TNS (ps)     Hold  Overflow DRC   Cell area um2
==== ================ ========= ========== ============ ===== ======== ===== ============
P01  canceller_slice  placement -694.1     -286,829.2   n/m   n/m      n/m   6,432.0
P02  canceller_slice  placement -163.2     -57,129.5    n/m   n/m      n/m   6,326.9
P03  reference_path   placement -98.2      -2,459.5     n/m   n/m      n/m   1,572.9
P04  duskwing         placement -149.0     n/r          n/m   n/m      n/m   n/r
P05  reference_path   placement -4.3       -22.4        n/m   n/m      n/m   1,348.7
P06  canceller_slice  placement -85.7      -16,797.7    n/m   n/m      n/m   6,850.4
P07  canceller_slice  placement -3.0       -15.1        n/m   n/m      n/m   6,497.4
P08  duskwing         placement -523.5     -173,992     n/m   n/m      n/m   n/r
P09  canceller_slice  placement -1.4       -3.5         n/m   n/m      n/m   6,517.2
P10  reference_path   placement +4.6       0.0          n/m   n/m      n/m   1,294.5
P11  duskwing         placement +169.6     0.0          n/m   n/m      n/m   2,538.3
P12  reference_path   routed    +14.5      0.0          +0.3  0        0     1,341.4
P13  canceller_slice  routed    -6.0       -29.9        -4.2  0        0     6,831.8
P14  duskwing         global rt n/m        n/m          n/m   7,158    n/m   n/m
P15  duskwing         det route -2.7 pl.   -26.5 pl.    +9.7  963      57*   n/m
P16  duskwing         det route n/m        n/m          n/m   963      54*   n/m
P17  reference_path   routed    +10.2      0.0          +3.1  0        0     1,349.1
P18  canceller_slice  routed    +3.4       0.0          -5.3  0        0     6,727.2
P19  duskwing         routed    -139.9     -3,841.0     -12.6 882      2     2,752.9
P20  duskwing         ECO round -368.0 fl. -87,108 fl.  -5.1  n/m      2     n/m
P21  duskwing         global rt 0.0 pl.    0.0 pl.      +10.7 123      n/m   n/m
P22  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P22  canceller_slice  routed    +1.9       0.0          -0.3  0        0     6,784.6
P23  duskwing         det route n/m        n/m          +10.0 241      0     n/m
P24  duskwing         det route n/m        n/m          +10.0 151      0     n/m
P25  duskwing         routed    -44.1      -80.4        -46.5 147      0     2,723.3
P26  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P26  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P26  duskwing         routed    +52.4      0.0          -16.7 60       0     2,741.6
P27  duskwing         routed    +45.7      0.0          +3.8  60       0     2,751.2
P28  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P28  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P28  duskwing         routed    -33.4      -33.4        -7.9  84       0     2,770.6
P29  duskwing         routed    +38.2      0.0          +1.3  84       0     2,777.4
P30  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P30  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P30  duskwing         routed    +38.2      0.0          +1.3  84       0     2,777.4
P31  duskwing         routed    +28.1      0.0          -9.1  78       0     2,770.4
P33  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P33  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P33  duskwing         routed    +27.9      0.0          +5.0  78       0     2,808.3
P34  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P34  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P34  duskwing         routed    +29.3      0.0          +1.9  78       0     2,809.7
P36  duskwing_eco1    routed    +26.7      0.0          -0.2  n/m      0     2,858.8
P39  duskwing_eco1    routed    +29.5      0.0          +3.1  n/m      0     2,871.9
P44  duskwing_eco1    routed    +16.2      0.0          +4.8  n/m      0     2,886.2
P45  reference_path   routed    +14.8      0.0          +3.2  0        0     1,349.1
P45  canceller_slice  routed    +2.0       0.0          +1.3  0        0     6,785.1
P45  duskwing         routed    +29.3      0.0          +1.9  78       0     2,809.7
P45  duskwing_eco1    routed    +16.2      0.0          +4.8  n/m      0     2,886.2
P46  reference_path   ECO round -27.0 fl.  -831.7 fl.   -45.0 n/m      n/m   n/m
P46  canceller_slice  ECO round -29.8 fl.  -432.7 fl.   +2.2  n/m      n/m   n/m
P47  canceller_slice  ECO round -35.7 fl.  -3,126.8 fl. -17.3 n/m      n/m   n/m
P48  reference_path   routed    +0.3       0.0          +2.6  n/m      n/m   1,375.8
P49  canceller_slice  routed    +1.7       0.0          -8.0  n/m      n/m   n/m
P50  reference_path   routed    +1.4       0.0          -4.8  n/m      n/m   n/m
P50  canceller_slice  routed    0.0 fl.    0.0 fl.      -5.4  n/m      n/m   n/m
P51  reference_path   routed    +7.4       0.0          +7.7  n/m      n/m   1,360.0
P51  canceller_slice  routed    +0.9       0.0          +7.1  n/m      n/m   6,910.9
P52  duskwing         ECO slew  +37.7 an.  0.0 an.      n/m   80       0     n/m
P52  duskwing         ECO hold  n/m        n/m          n/m   n/m      177   n/m
P52  duskwing         ECO hold2 +38.6 an.  0.0 an.      n/m   n/m      0     n/m
P52  duskwing         ECO hold3 n/m        n/m          n/m   n/m      0     n/m
P52  duskwing         routed    +41.9      0.0          +3.0  n/m      0     2,763.0
==== ================ ========= ========== ============ ===== ======== ===== ============

n/r: not recorded by that run's report. The DRC column is the detailed
router's count. P12, P13 and P15 have their record in
p12_p15_first_full_pass.rst. P14 is the top's first global route at a
placement density of 0.60 (three rounds). P15's slack is the placed
estimate and its hold the clock tree stage's estimate, and its DRC count
(\*) is the router's in round 9, which had not finished when that pass
ended. P16 continued P15's detailed route and was stopped in its tenth
iteration (\*: the count after the ninth). P17 to P19 are sign-off figures
and were the runs of that time's published figures; P17 to P20 have their
record in "P16 to P20: partitions through sign-off, the top to GDS". The top's figures in P19 are its own registers'
and ports' paths on the partitions' Liberty views, and its cell area is
that of its own cells; its sign-off DRC deck found 46,840 markers in the
grid's via stacks besides the router's two faults. P20 was not signed off:
fl. marks the flow's own final report, whose hold is the functional
mode's. P21 is the top with the four fixes made after P19, in a scratch
build on the views of P17 and P18, taken to global route only: pl. is the
placed estimate and its hold the clock tree stage's.

P22 are the partitions from their global route on, signed off; the slice's
row is its second sign-off, after the round ran twice. P23 and P24 are the
top taken to detailed route, with the clock tree stage's hold estimate; P24
differs from P23 in its grid and was stopped in its first post-route round.
P25 is P24 from the clock tree on, signed off with its post-route rounds
off; its TNS is sign-off's sum over the failing setup endpoints.
P22 to P25 have their record in p22_p25_closure.rst.

P26 are the partitions from their ECO round on and the top built again from
synthesis on their views, signed off; the top's hold is the shift mode's at
FF, since its post-route hold step timed the functional mode only. P27 is
P26's top from its routed database on, with the slew and shift-mode hold
steps in its ECO, signed off; its hold is the worst over both modes and the
three corners. P26 and P27 have their record in p26_p27_closure.rst.

P28 is ``make signoff`` from a fresh clone at commit 13cae13 with an empty
build, every level from synthesis; its top's hold is the worst over both
modes and the three corners (at SS). P29 is ``make signoff`` at commit
149162e on P28's build, which built the top again from its post-route ECO;
its partitions, signed off again, are P28's. P28 and P29 have their record
in p28_p29_release.rst.

P30 is the release run, ``make signoff`` from a fresh clone at commit
24d62ca with an empty build, every level from synthesis. Its figures equal
P28's for the partitions and P29's for the top. Its record is
p30_release.rst.

P31 built the top again from its floorplan on a copy of P30's build, with
the mid-height band in its grid (commit 64ae81d). Its hold figure is the
worst over the corners (SS). P32 was ``make signoff`` from a fresh clone at
commit 49dfd26, stopped once both partitions were built, and P33 is ``make
signoff`` at commit 941bed6 in the same clone and build. Their record is
p31_p33_release.rst.

P34 is the release run of 1.1, ``make signoff`` from a fresh clone at commit
0bb33bc with an empty build, every level from synthesis. Its partitions'
figures equal P30's, and its top's equal P33's up to the last hold round.
Its top's hold is the worst over both modes and the three corners (FF). P35
is ``make signoff`` at commit e211015 in P34's clone and build, which found
every level up to date and ran the sign-off command and the project's
checks again. Their record is p34_p35_release.rst.

P36 to P39 made ECO 1 on release 1.1's routed top with ``make eco1``, in a
copy of P34's build whose base levels make found up to date. P36 placed the
ECO's cells in one window and had no slew step; P37 placed them next to
their own connections and was stopped after its slew step; P38 went back to
the window with a slew step on three times the wire parasitics and was
stopped before its hold step; P39 has the slew step on the platform's own
parasitics. Their figures are the sign-off command's; the global route's
overflow of an ECO is not measured. Their record is p36_p39_eco1.rst.

P40 to P44 changed only the ECO's repair, in the same build. P40 estimated
the nets that it buffers at three times the wire parasitics and left 96
pins over the slew limit; P41 put repeaters on the routed paths and left
one; P42 added the nets within a tenth of the limit and left none, but its
route took about 10 ps of hold at FF from the register file's endpoints;
P43 lifted them to 15 ps and missed setup by 23.7 ps behind three BUFx4
repeaters; P44 has BUFx6f repeaters. P40 to P43 were not signed off. Their
record is p40_p44_eco1_repair.rst.

P45 is release 1.2's ``make signoff`` from a fresh clone at commit b96aee5
with an empty build, made in two invocations at that commit in the same
clone and build. The first built both partitions and the top from
synthesis and signed them off, with P34's and P35's figures, and was
stopped after ECO 1's edit step; the second found those stages up to date,
signed the levels off again, built the rest of the ECO, signed it off as
duskwing_eco1 with P44's figures and ran the project's checks on the ECO's
top. Its record is "P45: release 1.2".

P46 built the partitions of release 1.3, with their new clock gates, on
release 1.2's flow, and was stopped in the ECO rounds, where the setup
repair of each partition stopped with a fault of the tool (fl.: the flow's
own figures at the start of the last round). The reference partition's
gated registers came 80 to 110 ps after its free port registers, and the
slice's gated delayed samples 90 ps after the multipliers that they feed.
Its record is "P46: first build of the gated partitions".

P47 to P49 balanced the gated partitions' clock trees on the final RTL of
release 1.3. P47's slice stopped in its first ECO round, where the gated
gain registers came about 80 ps after the multipliers that they feed. P48's
reference partition, with its gated branches and port registers padded,
is signed off at 6.51 mW against release 1.2's 7.53 mW, and its figures
are now the record check's. P49 gave the slice the same step and reads
51.92 mW, but misses hold by 8.0 ps at FF at 64 input endpoints, and only
its power, slack and clocks checks were run. Their record is "P47 to P49:
trees of the gated partitions".

P50 built both partitions again on the mended RTL with the shift mode
that times scan_en, and P51 built them with a share of 20 ps of each
input's hold requirement given to the top and the port registers' clock
brought to the mean arrival. P51's reference partition is signed off.
So is its slice, at 51.92 mW with +0.9 ps of setup at SS. Their record is "P50 and P51: partition inputs and port
registers".

P52 builds the top on P51's partitions. Its first post-route slew step put
repeaters over the partitions on the four scan input chains, which had
missed setup by up to 26.2 ps at SS after detailed route, and an. marks
the run's own analysis at SS on that step's database. Its overflow is the
global route's, left to the detailed router. The route of its first hold
step left 177 faults, which the second step's route cleared. The third
hold step and the last slew step routed clean, and the top gives SIGNOFF
PASS at 222.35 mW. Its record is "P52: the top on P51's partitions".

The views study on P17 to P19's databases and the grid study on P21's
placement are not runs of the flow. The first compared the boundary paths
flat and on the partitions' views and changed how the views are written
(record: Partition views and the boundary hold misses). The second set the
top's via stacks and M8 straps after P21 (record: Top grid, IR drop, via
stacks and deck). The grid study on P30's routed top chose the band
(record: Top grid, mid-height band). The mutants that survive the bench
are studied in the record "Surviving mutants", and release 1.2's power is
broken down by class, unit and register in the record "P45 power analysis:
release 1.2", which sets release 1.3's targets. The partitions' RTL is
compared with release 1.2's, port by port, in the record "Partition RTL
against release 1.2".
