===============================================================================
Top grid: mid-height band (grid study on P30's routed top)
===============================================================================

Release 1.0 (run P30) left the top at SIGNOFF OPEN on one item, the sign-off
command's static drop on VSS, 4.41% against the top's share of 2%. This
study found where that drop lies, tried grids of the top against it in both
load models, and chose the grid that the flow now builds: a band of six
narrow M8 straps about the partitions' mid-height and M9 pairs at 6.4 um.
The partitions did not change. All figures below are from this study unless
a run is named.

1 Where the drop lay
===============================================================================

The sign-off command writes the current of every segment of its grid model
(ir/VSS.current.csv and ir/VDD.current.csv of P30's sign-off run of the top).
It ties the middles of a partition's supply pin straps to one node and draws
the partition's whole current there, at y = 79.92 um. The path from that node
to the M8 mesh was followed in both files, with the platform's values: 3.86
Ohm/um for a 0.12 um M5 strap, and 28.2 Ohm for one row of V5, V6 and V7
cuts, so 4.70 Ohm for a stack of six rows. The split is given in the
following table.

===== ======== ======================================= ============ =========== ========
Rail  Total    Partition M5 strap                      Stack        Mesh        Where
===== ======== ======================================= ============ =========== ========
VSS   30.9 mV  21.5 mV, 3.168 um down at 1.76 mA       7.5 mV,      1.9 mV      u_slice3
               to the stack at y = 76.752 um           1.59 mA                  x 397.14
VDD   11.6 mV  none, a stack stands on the load point  11.0 mV,     0.6 mV      u_slice3
                                                       2.33 mA                  x 397.33
===== ======== ======================================= ============ =========== ========

The rest of each VSS strap's current, 0.74 mA, went up 9.44 um of the strap
to the next stack at y = 89.36 um, which drops 27 mV on the way, so about a
third of the current takes that path. VDD passed because the M8 offset had
put a VDD strap on the load point. The old grid had one M8 pair there, so
VSS's nearest stack lay a strap's pitch away, and the strap's 0.12 um of M5
made up two thirds of the drop.

2 Method
===============================================================================

Each candidate grid was built on P30's routed top: a scratch OpenROAD
session read 6_final.odb, removed the VDD and VSS special wiring, their
supply pins and the M7 reservation, sourced the candidate's copy of
flow/top/pdn.tcl and wrote the database. flow/top/grid_ir.tcl then solved
both rails in both load models (LOAD=pins, the command's, and LOAD=straps,
each partition's power drawn evenly along its straps), with the top's cells
at the power of P30's sign-off run (8.124 mW), the slice at 55.060 mW and
the reference partition at 7.526 mW. On P30's own grid the script read
1.63% on VDD and 4.40% on VSS, against the command's 1.66% and 4.41% on the
same database. Each solve took about one minute at two threads.

3 Candidates
===============================================================================

The deck's M8 rules set the shape of the band. Every M8 strap longer than
1 um must stand 1.0 um from the next (M8.S.8), so two rails cannot both
have a strap closer than about half a strap's width plus 0.5 um to the
load point. A stack holds one column of cuts on the partitions' 0.12 um M5
straps, so its resistance falls only with more rows, that is, with a wider
M8 strap and a taller M6 pad. The candidates are given in the following
table, with the worst drop of the partitions' loads on each rail.

===== ============================================= ========== ========== ========== ==========
Name  Grid                                          VDD, pins  VSS, pins  VDD, even  VSS, even
===== ============================================= ========== ========== ========== ==========
base  P30: M8 pairs of 1.6 um at 12.608 um, one     1.63%      4.40%      0.65%      0.38%
      pair at the mid-height, stacks of 6 rows,
      M9 at 10.8 um
v1    band of four 0.7 um straps (VDD nearest       1.92%      1.82%      0.61%      0.35%
      below, VSS above), at most 8 rows
v3    as v1 with 1.0 um straps at 2.048 um          2.03%      1.92%      0.61%      0.35%
v4    band of six 0.7 um straps at 1.728 um,        1.72%      1.82%      0.61%      0.35%
      at most 8 rows
v4b   v4 with at most 6 rows                        1.93%      1.89%      0.65%      0.38%
v6    six 0.6 um straps at 1.6 um                   9.56%      1.73%      0.99%      0.36%
v7    six 0.86 um straps at 1.856 um, 8 rows        9.56%      1.86%      0.99%      0.35%
v8    v4b with M9 pairs at 6.4 um                   1.81%      1.77%      0.62%      0.36%
v9    v4b with M9 of 1.2 um at 4.4 um               1.79%      1.75%      0.62%      0.36%
v11   v8 with at most 7 rows                        1.65%      1.72%      0.60%      0.34%
===== ============================================= ========== ========== ========== ==========

The grid generator did not make the band's VDD straps in v6 and v7, so
those VDD figures are of a grid without them and do not judge the band.
Eight rows help only where the strap is wide enough to hold them: the 0.7
um straps hold six, and v4's gain over v4b comes from eight rows in the
1.6 um straps outside the band, which would close twelve M6 tracks at every
stack instead of nine. A denser M9 shortens the M8 path from each stack to
a feed. v8 was chosen. It keeps six rows, so every stack closes nine M6
tracks as before, and its M9 pitch is the least for 1.6 um pairs. v11 reads
0.1% less on VDD for one more M6 track at each of the 3,700 or so stacks.

The band is placed by query: pdn.tcl takes the slice's mid-height, finds the
M8 pair nearest to it and puts the band about that pair's VDD strap, whose
place between the M6 tracks is that of every other strap.

4 Drop with the chosen grid
===============================================================================

The split of v8's worst drop on each rail, found as in section 1, is given
in the following table.

===== ======== ==================================== ================ ======== ========
Rail  Total    Partition M5 strap                   Stack            Mesh     Where
===== ======== ==================================== ================ ======== ========
VSS   12.4 mV  5.4 mV, 0.832 um down at 1.67 mA     6.0 mV, 1.29 mA  1.0 mV   u_slice3
VDD   12.7 mV  5.7 mV, 0.896 um up at 1.66 mA       6.0 mV, 1.27 mA  1.0 mV   u_slice1
===== ======== ==================================== ================ ======== ========

Each rail's second stack, 2.5 to 2.6 um away on the other side, takes about
a third of the current. The strap and the stack now share the drop about
equally. The next step would be a wider partition strap, which lowers both,
at a cost in the slice's M5 tracks.

With the slice's own drop of 0.47% (P30), the sums are 2.28% on VDD and
2.25% on VSS in the command's model, and 1.09% and 0.83% with the even load,
against 3%.

5 Routing cost
===============================================================================

The top's flow ran again from the floorplan to global route on P30's
partitions with the new grid (run P31). The figures are given in
the following table.

======================== ============ ============
Figure                   P30          New grid
======================== ============ ============
M6 capacity              1,187,580    1,183,982
M7 capacity              1,327,145    1,333,409
overflow, M2             15           18
overflow, M4             29           32
overflow, M6             39           27
overflow, total          84           78
hold buffers, tree       1,595        1,595
setup at global route    -68.5 ps     -73.0 ps
hold at global route     -91.4 ps     -92.0 ps
======================== ============ ============

The band costs 0.3% of M6's capacity, and global route is no worse.

6 Not tried
===============================================================================

* Wider or more partition straps. Both change the slice, which closes setup
  by 2.0 ps (P30), and both cost M5 tracks that the slice routes on. The top
  alone brought both rails under 2% in the command's model, so neither was
  built.
* Straps at the partitions' feet for the even load. Its worst point is still
  a strap's foot at 0.62%, well inside the limit.

7 Not checked here
===============================================================================

* The band's detailed route and sign-off come from runs P31 and P33
  (record: P31 to P33). A scratch stream of P31's floorplan database,
  checked with the sections M5 to M9 of the platform's deck, found no marker
  beyond the V5 and V7 cut rules that mark every stack of the old grid too
  (25,656 each, 22,164 on P30's grid).
* ASAP7 sets no current limits. The worst stack carries 1.37 mA in the
  command's model, 0.23 mA for each of its six cuts.
