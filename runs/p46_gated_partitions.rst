===============================================================================
P46: first build of the gated partitions
===============================================================================

P46 built both partitions of release 1.3 from synthesis with the flow of
release 1.2, to judge the RTL's new clock gates in layout before the top.
The slice ran with 8 threads and the reference partition with 4, side by
side. Neither reached the end of its ECO rounds. The RTL of P46 differs from
the final RTL of release 1.3 as described below, and every figure is the
flow's own report with the parasitics that the ECO stage extracts.

1 Reference partition
===============================================================================

The first attempt gated the output data register with the rest. Its first
ECO round found setup at -13.8 ps on the transmit inputs and hold at
-17.3 ps, and its setup repair stopped with a segmentation fault in
repair_timing (UnbufferMove, in estimateSlewsAfterBufferRemoval). With the
output data on the free clock again, the second attempt reached the ECO
stage at -0.5 ps of setup and -6.5 ps of hold. That stage's clock net
repair then found six clock nets over 40 um and put 14 buffers on them::

    [INFO RSZ-0047] Found 6 long wires.
    [INFO RSZ-0048] Inserted 14 buffers in 6 nets.

After it, setup was -27.0 ps (TNS -831.7 ps) and hold -45.0 ps, and the
first ECO round's setup repair stopped with the same fault. The worst paths
show the cause. The port budgets count from the mean clock arrival at all
registers, 672 of the 772 are gated, and the gated registers arrived at
about 300 ps against 210 ps for the free port registers. The gate of the
interpolators' output registers came at 324 ps, behind three repair
buffers on a 121 um net from a leaf that fed four gates. Its registers, at
382 ps, then missed hold from the output data register, at 212 ps, by
45.0 ps. The tree builder treats the gates as macro sinks, clusters up to
four of them on a leaf over up to 88 um, and balances that tree against the
free registers before the long nets get their buffers.

The tree step was then tried on the placed database of the final RTL,
with the arrivals measured at the registers, grouped by the gate above each
register, as given in the following table (SS, placement parasitics).

=================================== ============ ============= ===========
Tree step                           Free (ps)    Gated (ps)    Hold (ps)
=================================== ============ ============= ===========
release 1.2's                       248 to 290   239 to 292    -1.0
with -balance_levels                identical    identical     -1.0
clock net repair after the tree     242 to 308   270 to 355    -1.0
gates two to a leaf within 20 um,   284 (mean)   268 to 289    -1.0
repair, early branches padded                    (means)
=================================== ============ ============= ===========

One gate to a leaf (-macro_clustering_size 1) stopped the tree builder with
a segmentation fault while it wrote the clock nets. With two gates to a
leaf within 20 um, four nets were still over 40 um and got seven buffers
right after the tree, and the branches' means lay between 260 and 289 ps.
Padding every branch up to the latest raised the partition's insertion to
about 355 ps. Padding only the branches that come more than 12 ps before
the mean arrival of all registers moved the free tree alone, by one BUFx8,
from 260 to 284 ps. That step is the reference partition's tree since P47.
In a run of the whole flow from it on P46's placed database, the ECO stage
started at +1.6 ps of setup and -6.9 ps of hold, found one long clock net,
and the two ECO rounds started at -1.7 and -11.1 ps, then -3.8 and
+0.8 ps.

2 Slice
===============================================================================

The slice of P46 also gated its configuration copies, the filter's history
samples and the update's delayed samples. After the tree its skew was
211.9 ps against 188.2 ps in P45, with the macros' clock pins counted. Its
ECO stage started at +3.8 ps of setup and +0.7 ps of hold and buffered 13
long clock nets with 20 buffers. The second ECO round then started at
-29.8 ps (TNS -432.7 ps) and +2.2 ps of hold, and its setup repair stopped
with RSZ-0074 (a tree from the global routes that reaches 1 of 8 pins).

All four worst paths ran from the update's delayed samples to its
multipliers. The delayed samples' gate sat behind a clock net repair buffer
and clocked them at 347.6 ps, while the multipliers' registers on the free
clock took the edge at 256.8 ps. Those samples, like the filter's history
samples, load in 32 of 36 cycles, so their gates saved almost nothing. Both
are on the free clock again in the final RTL. The configuration copies are
free in the final RTL as well. Gated while the slice is stopped, their 80
flops would save about 0.09 mW, and the mutant check's control draw then
picked their enable, which no run of the locked bench can see, and caught
13 of 20 (at least 14 are needed). The slice keeps release 1.2's tree step.

3 Not checked
===============================================================================

Neither partition was signed off, and no power was measured in P46. The
tree trials were judged on placement parasitics and, for the chosen step,
on one run of the reference partition's routing stages.
