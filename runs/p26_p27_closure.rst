===============================================================================
P26 and P27: partitions closed, top clock wires and post-route ECO
===============================================================================

P26 reran both partitions from their ECO round with a new hold step, and
built the top again from synthesis on their views, with its clock nets
routed on M4 to M7, a slew margin at global route and a post-route ECO of
its own. The partitions' rounds ran at commit 91a68e5 (the round script of
that commit), and the top's stages to its detailed route at 91a68e5 and its
ECO and final stages at 9601ead. P27 is P26's top from its routed database
on, with a slew step added to the ECO and the shift mode's hold misses
added to its hold step, at commit 97ad8c4. P27's ECO ran in a scratch
folder with the flow's script and settings and was put in the build, whose
make then ran the final stages.

1 Partitions
===============================================================================

The slice's round buffers every hold endpoint that its repair leaves within
1 ps of a miss, where setup keeps 22 ps. In P22 and P22c only endpoints
under zero in the flow's own session were buffered, under a setup guard of
40 ps, and sign-off read three configuration inputs 0.25 to 0.4 ps below
that session. Their setup slack was 24 ps. The round's log gives::

    eco round: 7 buffers ahead of the 7 hold endpoints that the repair left
    eco round: 126 cells new, resized or moved, 251 nets to route again

The second round began at setup -0.2 ps and hold +1.4 ps, resized four
cells and routed 24 nets again. The reference partition's rounds found
nothing to repair and passed its database on. Both partitions now pass
sign-off, as given in the following table.

=============================== ================ ================
Figure                          P22              P26
=============================== ================ ================
reference_path verdict          PASS             PASS
reference_path setup / hold     +14.8 / +3.2 ps  +14.8 / +3.2 ps
canceller_slice verdict         OPEN             PASS
canceller_slice setup / hold    +1.9 / -0.25 ps  +2.0 / +1.3 ps
=============================== ================ ================

2 Top clock wires
===============================================================================

P25's tree was balanced on clock wires estimated on M5, and the router laid
its risers and the clock gate's branches on M2 and M3, at about twice M5's
resistance per micron. A riser's middle net in P25 held 77 um of M3, the
gate's second feed net 124 um of M3. At FF the gated registers' mean
arrival moved from 16 ps after the ungated registers' at the tree stage to
53 ps after them once routed, and the hold misses at FF lay between the
two clocks. The top's global route now holds clock nets to M4 to M7, whose
resistance is at or below the estimate's. On P25's placement that route
ended with 154 overflows against 147. The mean clock arrivals at FF are
given in the following table.

=================================== ======== ======== ======== ========
Mean arrival at FF, ps              P25 tree P25 rtd  P26 tree P26 rtd
=================================== ======== ======== ======== ========
top's clk_core registers            300.6    294.5    301.8    265.9
top's clk_axi registers             315.9    347.4    317.9    289.3
clk_axi after clk_core              +15.3    +52.9    +16.1    +23.4
=================================== ======== ======== ======== ========

The tree column comes from the tree stage's database with placement
parasitics, the routed column from the extraction after the detailed route.

3 Global and detailed route
===============================================================================

Global route repairs slew and capacitance with a margin of 20%, since P25
repaired to the limit there and ended with 140 pins over it after routing.
It found 156 slew violations, inserted 194 buffers and resized 39 cells.
The route ended with 60 overflows (P25: 147), 13 on M2, 21 on M4 and 26 on
M6, and the detailed route took 40.7 minutes and left no fault.

4 Post-route ECO of the top
===============================================================================

The repair commands are not used on the routed top. In P25 one round of
them changed 239 cells and the router began the 473 nets again from 11,854
faults, which took as long as a full route. The ECO has two steps, each in a
session with one corner.

The setup step, at SS, swaps the LVT cells of every path under 5 ps to their
SLVT twins, which keep every pin, so no wire changes. It also writes each
endpoint's setup slack. In P26 it swapped 13 cells and took setup from
-38.4 ps to above +5 ps. On P25's database the same step swapped 32 cells
and took -43.8 ps to above +5 ps.

The hold step, at FF, puts BUFx2 cells ahead of the data pin of each
endpoint under +5 ps, enough to lift it to +5 ps at about 10 ps a buffer,
where the endpoint's setup slack keeps 25 ps a buffer and 10 ps more. Only
the new buffers are legalized and only the nets that they split are routed
again. The figures are given in the following table.

=================================== ================ ================
Hold step                           trial on P25     P26
=================================== ================ ================
worst hold at FF before             -46.5 ps         -28.4 ps
endpoints under +5 ps               371              89
buffers                             654              112
nets routed again                   1,025            201
=================================== ================ ================

Two faults of the step's route were found on the way. The trial on P25's
database held clock nets to M4 and up in the ECO session, and its router
stopped after 64 rounds with 128 faults, many of them between the untouched
clock trunk and the grid; the step now uses the detailed route's layers.
P26's first hold step started the incremental global route after the
netlist changes, so the router got no guides for the 201 nets. It ended
with no fault and left them unrouted, and the stage stopped::

    [INFO DRT-0199]   Number of violations = 0.
    Error: eco_route.tcl, 237 the design has unrouted nets after the hold ECO

The incremental route now starts before the changes.

5 Sign-off of P26's top
===============================================================================

P26's top passed routing, DRC, LVS, the grid, power, clocks and port skew,
and setup and hold in the functional mode at every corner. It failed hold
in the shift mode on 58 AXI write data inputs to the register file (-16.7
ps at FF, -11.5 ps at TT, -4.4 ps at SS), which the hold step had not
timed, and slew on 25 pins at SS and 6 at TT and FF, all on long
configuration nets. Flat timing passed in the functional mode (setup +2.1
ps at SS, hold +3.0 ps at FF) and failed in the shift mode at FF on the
same AXI inputs (-5.7 ps). In shift the AXI inputs are timed from the mean
clock arrival of all registers, and the gated registers' clock comes about
23 ps after it at FF.

6 P27: slew and shift-mode hold steps
===============================================================================

The slew step repairs slew and capacitance at SS on the routed wires with a
margin of 10% and routes the changed nets again. It found 27 slew
violations, inserted 26 buffers and resized 4 cells, and routed 59 nets
again (the router began from 1,360 faults and ended with none, in 18.5
minutes). The hold step then took the worst of each endpoint's slack in the
functional mode and in the shift mode, which a step of its own lists: 130
endpoints under +5 ps, 214 buffers, 344 nets routed again in 16 minutes,
with no fault left.

The slew step's repair estimated its new nets' wires, and some of them came
out longer once routed. A BUFx2 that it inserted (wire5545) drives 127 um
of wire to five OR3 inputs and gives them 545 ps at SS, and a scan enable
net of 26 loads reads 349 ps at SS and 364 ps at FF. The flow's own
sessions on P27's final database count 16 slew faults at SS and 15 at FF
and TT, against 25, 6 and 6 in P26.

A second slew step after the hold step, with a 20% margin, was tried on
P27's ECO database in a scratch folder (commit 351765b). It found 56 slew
violations on the routed wires, inserted 51 buffers and routed 102 nets
again, and the router began from 2,089 faults and ended with none. The
flow's sessions then counted 22 slew faults at SS and 15 at TT and FF, the
worst 407.6 ps at a buffer that the step had inserted, so the repair again
made nets whose routed wire exceeded its estimate. The step was taken out
of the flow again, and P27 stands as the top's final database.

7 Sign-off of P27
===============================================================================

P27 was signed off on P26's partition views and passed every check of the
command but slew and the VSS drop: setup +45.7 ps at SS, hold +3.8 ps at SS,
+5.5 ps at TT and +4.5 ps at FF in the functional mode and +5.1 ps at FF in
the shift mode, port skew 21.3 ps, no router or deck fault, and LVS. Slew
failed on 16 pins at SS and 15 at TT and FF, the worst 544.8 ps at SS
behind the buffer of section 6. The VSS drop read 4.41% as in P25 and P26,
since the command draws each partition strap's current at one node in its
middle (the grid study on P21's placement); it stands as a fault of the
command, and ``make ir-top``, which draws each partition's power along its
straps, reads VDD 0.645% and VSS 0.380%, 1.117% with the slice's own 0.472%.

Flat timing of P27 with P26's partitions passed at SS and FF in both modes:
setup +2.1 ps at SS and hold +3.2 ps at FF in the functional mode, and every
bus across the boundaries with at least 38 ps of hold at SS. The scan shift
simulation flushed all twelve chains, the latency simulation gave 3 cycles
at every slice on RTL and netlists, and every measurement passed (SLVT 0.4%
at the top).

8 Violations by class
===============================================================================

The top's misses from P19 to P27 are given by class in the following table.
P19 is the first full pass, P25 the top rebuilt with its stations and
designed tree, P26 and P27 the runs of this record.

========================= ================ ================ ================ ================
Class                     P19              P25              P26              P27
========================= ================ ================ ================ ================
setup at SS               -139.9 ps, 67    -44.1 ps, 4      passes           passes
hold, functional, FF      -12.6 ps, 64     -46.5 ps, 339    passes           passes
hold, shift, FF           n/r              -46.5 ps, 367    -16.7 ps, 58     passes
slew over 320 ps, SS      50 pins          140 pins         25 pins          16 pins
port skew                 48.9 ps          passes           passes           21.3 ps, passes
router faults             2                none             none             none
deck classes beyond stock 46,840 markers   none             none             none
IR drop, VSS              could not run    4.41%            4.41% (tool)     4.41% (tool)
equivalence, RTL          20 scan inputs   passes           passes           passes
shift output setup        passes           -1,071.8 ps      passes           passes
flat hold, FF             -10.9 ps         -46.5 ps         -5.7 ps (shift)  +3.2 ps
========================= ================ ================ ================ ================

9 Not run or not checked
===============================================================================

* ``make signoff`` was not run as one command from a clean checkout. Each
  level was built by make in one build folder, and P27's ECO ran in a
  scratch folder with the flow's script and settings before make ran its
  final stages in the build.
* The top's tree was built and balanced at SS; at FF the gated registers'
  mean arrival lies 22 ps after the others' after routing (P27, ``make
  measure``), which the post-route hold step absorbs with 214 buffers.
* The slew faults of P27 were not repaired: a second slew step made new
  ones (section 6).
