===============================================================================
P47 to P49: trees of the gated partitions
===============================================================================

P47 to P49 built the partitions of release 1.3 from synthesis on the final
RTL (commit 51d4dc7), in the build of ``make`` at the commits named below,
each partition beside the other (the slice with 8 threads, the reference
partition with 4). They changed only the partitions' clock tree step, after
P46 had shown that the tree builder balances the gated branches against the
free registers only roughly (record "P46: first build of the gated
partitions").

1 P47
===============================================================================

P47 (commit 73bb2f3) gave the reference partition the balancing step of the
record of P46: the gates two to a leaf within 20 um, the long clock nets
buffered right after the tree, and the early branches padded to the mean
arrival of all registers. The slice kept release 1.2's tree step. The
reference partition was stopped in its ECO stage once a trial build of the
same flow in a scratch clone had shown, at sign-off, 58.9 ps of port skew
at SS (45.2 ps allowed). The free tree has only 100 registers there, and
reached the configuration registers at the north edge through three repair
buffers on a net of about 85 um, at 334 ps against 247 to 280 ps for the
other port registers. -sink_clustering_max_diameter (25 and 40 um),
-sink_clustering_size (5 and 8) and -distance_between_buffers (20 and
30 um) did not move them by more than a few picoseconds.

The slice's ECO stage started at +4.3 ps of setup and -4.1 ps of hold and
buffered five long clock nets with ten buffers. Its first ECO round started
at -35.7 ps (TNS -3,126.8 ps) and -17.3 ps of hold, and its setup repair
stopped with RSZ-0074. The worst paths ran from the update's gain
registers, gated since release 1.2, to its multipliers::

    u_update.gain_q[14]$_DFFE_PP_/CLK             354.9 ps  (gate _85876_ at 287.0)
    u_update.u_multiplier_qi.partial_high[28]/CLK 273.7 ps  (free)
    slack                                         -35.7 ps

With twice as many gated registers as in release 1.2, the gated branches
now set the slice's timing as well.

2 P48
===============================================================================

P48 (commit 475d6a3) added a second step to the balancing: the earliest
port registers' leaves are padded to within 30 ps of the latest port
register. On the reference partition it padded six leaves in its first
round and five in its second, and the port registers then lay between 312
and 329 ps after the tree. Its ECO stage started at +5.4 ps of setup and
-5.4 ps of hold, and its two ECO rounds at +2.4 and -0.1 ps, then closed.
The netlist equals that of the trial build of the same scripts in a
scratch clone. The partition was signed off on P48's build at commit
239cb7d, whose tree step differs from 475d6a3's only by the slice's target
option, with ``--record``::

    SIGNOFF PASS reference_path: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its port skew was 40.2 ps at SS (fine_delay_q[4] at 297.2 ps, mean
257.0 ps), setup +0.28 ps (scan_in[0] to tx_data_q[0]), hold +2.6 ps at FF
and +31.7 ps at SS, and the drop 0.18% on VDD and 0.14% on VSS. The
record check's rows in runs/signoff.csv are now P48's.

The partition's power against release 1.2's is given in the following
table, by the command's figure and by ``scripts/power_breakdown.py`` on
P48's sign-off run, in mW at TT.

=================================== ============ ============ ===========
Figure                              P45          P48          Change
=================================== ============ ============ ===========
power_mw                            7.526        6.506        -1.020
flops (772)                         1.118        0.373        -0.745
clock buffers and gates             0.793        0.542        -0.251
hold buffers                        0.022 (416)  0.034 (817)  +0.012
repair and port buffers             0.039        0.022        -0.017
arithmetic and other logic          0.441        0.424        -0.017
macro (Liberty power)               3.112        3.113        0.000
=================================== ============ ============ ===========

The 672 gated flops draw 0.211 mW and the 100 free ones 0.162 mW. The
gated flops' units load at 0.10 to 0.15 of the workload's cycles. The
clock tree has 152 cells against 85, the pads of the balancing step
included, and still draws a third less, since most leaves now sit behind
a gate. The power goal of at most 6.9 mW is met by 0.39 mW.

3 P49
===============================================================================

P49 (commit 239cb7d, then e69a64d for its ECO rounds) gave the slice the
balancing step with the target at the latest branch instead of the mean. After the tree the free registers'
branch came at 399.4 ps against 326.8 ps before its pads, every branch
within 13 ps of 392 ps, and the port registers between 396.9 and 406.3 ps,
with setup at -1.9 ps and hold at -7.3 ps. The ECO stage started at
+5.3 ps of setup and -18.4 ps of hold, put 960 hold buffers in and left
-9.0 ps, and found no long clock net. The first ECO round started at
-5.9 ps and -15.3 ps, and the second at -9.3 ps and -7.9 ps, whose setup
repair stopped with the segmentation fault in buffer removal that P46's
reference partition had met. The rounds leave buffer removal out since
commit e69a64d, and P49's rounds were run again from its ECO stage. Both
then finished, and the flow's final report gave setup at no miss at SS and
hold at -8.0 ps at FF (func) and -4.2 ps (shift). Part of the sign-off
(power, slack and clocks) was run on P49's database::

    FAIL  slack   hold/func/FF: -0.007959 ns, cfg_epsilon[5] to epsilon[5]$_DFF_P_/D; 64 of 9484 endpoints miss
    PASS  clocks  10 of 10 items passed
    PASS  power   3 of 3 items passed
    figures: power_mw=51.923 period_ns=0.90422 setup_slack_ns=0.001723 hold_slack_ns=-0.007959

The slice draws 51.92 mW against release 1.2's 55.06 mW, 3.14 mW or 5.7%
less, within its goal of at most 52.2 mW. The hold misses are on the
configuration and other input paths, whose registers now take the clock at
about 400 ps after the pin against about 274 ps in P45. P49 is not signed
off, and its other checks were not run.
