===============================================================================
P50 and P51: partition inputs and port registers
===============================================================================

P50 and P51 built both partitions of release 1.3 in the build of ``make``,
the slice with 8 threads and the reference partition with 4, each beside
the other. P50 rebuilt them at commit 2f9ad8c on a new machine, with the
mended RTL and the shift mode that times scan_en. P51 rebuilt them from
global placement after the port budgets and the port registers' tree step
changed (commits 9be4e65 and 85c4140).

1 P50
===============================================================================

The reference partition's sign-off failed 4 of its checks. Hold missed by
4.8 ps at FF in both modes at ten configuration inputs, and the port skew
was 50.4 ps at SS against 45.2 ps allowed (coarse_delay_q[6] at 328.1 ps,
mean 277.7 ps). The record's exceptions (2 to 1) and timed endpoints (3,270
to 4,053) had changed with the shift mode's timing of scan_en. The slice's
own final report read -5.4 ps of hold at FF in both modes, and the slice
was not signed off. Every failing input path was a port input into a
register clocked after the mean, with its hold buffers already in place::

    cfg_coarse_delay[0] to coarse_delay_q[0], reference partition, FF
      input at the mean register's early clock        158.0 ps + 0
      six BUFx2 (four of them hold buffers)             57.5 ps
      capture clock, late                              205.3 ps
      hold slack                                        -4.8 ps
      setup slack of the same path at SS                +0.9 to +4.3 ps

A buffer adds about 10 ps at FF and 21 ps at SS, and a swap of the capture
clock's buffers to SLVT moved hold by +3 ps for -8 ps of setup (a study on
P50's database, not a run of the flow). With setup within a few
picoseconds on the same paths, neither the data nor the clock side could
close these inputs inside the partition. The configuration registers of
the reference partition sat at the north edge, 38 ps after the mean at the
tree's step and 50 ps at sign-off, since the step had padded the early
port registers up to the latest one instead of aiming at the mean.

2 Changes
===============================================================================

- Port budgets (commit 9be4e65): the top delivers every partition input
  that it drives from a register no earlier than 20 ps after the mean clock
  arrival at the partition's registers, in both modes; scan_en has no such
  share. The partitions' constraints set the earliest input delay to 20 ps,
  and their sign-off configurations allow it. The fastest scan flop takes
  22.9 ps from clock to output at FF into its least load (SDFHx1, SLVT).
  The partition's views are written from a zero input delay, so the top's
  checks still carry each input's whole hold requirement (Duskwing
  specification, section 9; integration notes, section 4.2).
- Tree step (same commit): each port register is brought within 25 ps of
  the mean arrival of all registers. An early one's leaf is padded as
  before; a late one's leaf buffer is fed from the net above its parent
  buffer, and a parent left without a load is removed.
- Final stage (commit 85c4140): port_clock.tcl, in a session of its own,
  swaps the LVT buffers on a late port register's clock path for their
  SLVT twins, leaf first, until it stands within 38 ps of the mean at SS on
  the routed parasitics; final.tcl applies the list. A first version that
  extracted in final.tcl's own session dropped the router's patches, and
  the sign-off's routing check then failed with 9,428 M2 minimum-area
  faults; that version never reached a commit.

3 P51: reference partition
===============================================================================

The tree step lifted two leaves (wire320 above wire321, wire322 above
wire323, both parents removed), and the port registers then lay from 266.6
to 307.0 ps against a mean of 288.7 ps. After routing, the ECO stage
started at +10.1 ps of setup and +7.8 ps of hold, against P50's +10.6 and
-2.0 ps. The ECO stage buffered the north leaf's long net again (wire676,
wire678), and the sign-off of the first final read 46.5 ps of port skew.
The final stage then swapped three buffers::

    port clock: round 1, mean 296.1 ps, latest port register coarse_delay_q\[6\]$_DFF_P_ 48.0 ps after it
    port clock: clkbuf_3_6__f_clk_regs to BUFx12_ASAP7_75t_SL
    port clock: clkbuf_1_1_0_clk_regs to BUFx12_ASAP7_75t_SL
    port clock: clkbuf_0_clk_regs to BUFx12_ASAP7_75t_SL
    port clock: round 4, mean 295.3 ps, latest port register coarse_delay_q\[6\]$_DFF_P_ 35.7 ps after it

Sign-off at commit 85c4140 plus the pending rows removed, with
``--record``: port skew 35.1 ps at SS (coarse_delay_q[6] at 310.7 ps, mean
275.6 ps), setup +7.4 ps at SS, hold +30.1 / +17.8 / +7.7 ps at SS / TT /
FF in both modes, power 6.510 mW, 4,053 timed endpoints, 1 exception. The
first run with ``--record`` failed only on the record check's two pending
rows, which no longer failed; the verdict of the run after their removal
is in runs/reference_path_signoff.txt.

4 P51: slice
===============================================================================

The tree step changed nothing on the slice (179 port registers from 396.9
to 406.3 ps, mean 396.0 ps). After routing, the ECO stage started at
+0.8 ps of setup and +5.4 ps of hold, the first ECO round at -6.7 ps and
+7.2 ps, and the second at -12.7 ps (reference_valid) and +6.9 ps, where
one pin swap gave +2.8 ps. The final stage swapped no buffer (latest port
register epsilon[1], 11.8 ps after the mean). The flow's final report gave
+7.1 ps of hold at FF in both modes and no setup miss.

Sign-off at commit 85c4140 with the slice's pending rows removed, with
``--record``, gave SIGNOFF PASS with 29 checks: setup +0.9 ps at SS,
hold +15.1 / +13.1 / +7.1 ps at SS / TT / FF in both modes, port skew
11.7 ps at SS, drop 0.47% on VDD and 0.41% on VSS, 51.92 mW (at most
52.2 mW), 23,648 timed endpoints and 1 exception (18,996 and 2 in
release 1.2's record). Its verdict is in runs/canceller_slice_signoff.txt.
The slice's build of the first make invocation stopped at its final stage,
which that invocation had read before port_clock.tcl was added; a second
invocation ran the final stage from the ECO rounds' database.

5 Top on P50's partitions (probe)
===============================================================================

A build of the top on P50's partitions, in a copy of that build, ran from
synthesis to the ECO stages and was stopped there to give the slice its
cores. Its figures are not the design's, since the partitions have changed
since, but they show where the top stands:

- M7 after the ECO stage's detailed route (measure_layout.py m7 on
  5_3_eco.odb): 73 bands hold 2,473 of 7,385 tracks open from the south to
  the north edge (33.49%), no reserved track closed and no signal shape
  inside.
- Detailed route took 7,199 s at a lower priority beside the partitions.
- Timing after detailed route, one corner a session, before the top's ECO
  stages: setup -52.5 ps at SS from the block's scan_in[2] to the reference
  partition's scan_in[2] in the functional mode (input delay 405 ps and
  a chain of repeaters along the corridor), and hold down to -22.6 ps at FF at
  the register file and the reference partition's transmit inputs, which
  the top's ECO stages repair. Not pursued further.
