===============================================================================
Partition RTL against release 1.2
===============================================================================

Release 1.3 adds clock enables to registers of reference_path and
canceller_slice, and no port of either partition may change in any cycle.
``make rtl-compare`` checks this on the RTL. For each partition it simulates
the RTL in the tree beside the RTL of release 1.2 (commit b96aee5, the make
variable RTL_COMPARE_BASE) in one Verilator bench, both on one clock and
driven by the same inputs, and compares every output port in every cycle.
This is a study on the RTL and not a run of the flow.

1 Bench
===============================================================================

The release copy is read from git (the partition's folder and rtl/common),
and every module that it declares is renamed with the prefix ``release12_``.
Both copies use the macro models of rtl/macro_models and the kit clock gate
model of the four-state check, so that a clock_gate instance simulates as
the cell does. A pin added to or resized in either copy fails the build.

Each bench also holds the current partition's data output to 0 in every
cycle in which its valid is low (ref_data with ref_valid, cancel_data with
cancel_valid), the rule that the Duskwing specification, section 2, gives
for ref_data. A cycle that breaks it fails the run as a mismatch whose line
names the rule, and the rule is checked before the ports are compared.
Release 1.2's reference partition can leave a sample on ref_data for one
cycle with ref_valid low, when a sample is due on the edge on which a core
reset clears ref_valid. Its ref_data is therefore compared as 0 while its
ref_valid is low, and every other port is compared as it is.

The inputs of both partitions are driven as given in the following table.

=================================== ===========================================
Input                               Stimulus
=================================== ===========================================
tx_valid, ref_valid, rx_valid       exact grids of 9, 9 and 36 cycles in most
                                    episodes, grids with one valid in eight
                                    left out, gaps jittered by a third of the
                                    period, random rates of 1 in 2 to 1 in
                                    150, valid in every cycle, or none
tx_data, ref_data, rx_data          random, small signed or full-scale halves,
                                    ref_data and rx_data 0 while their valid
                                    is low in half the episodes
cfg_coarse_delay, cfg_fine_delay,   0, 1, all ones, small or random values,
cfg_nco_step, cfg_mu, cfg_epsilon   changed as the profile allows
cfg_enable                          on for 1 to 40,000 cycles, off for 1 to
                                    1,000
cfg_adapt                           toggled at random, from 1 in 60 to 1 in
                                    60,000 cycles
rst_n                               random until a first reset of 3 to 24
                                    cycles, then pulses of 1 to 40 cycles at
                                    random times, traffic included
scan_en, scan_in                    scan_en 0, scan_in random
=================================== ===========================================

Every episode of 2,000 to 40,000 cycles draws its modes again. The
protected profile follows the Duskwing interface, section 4.1. A
configuration word changes only from the cycle in which the enable falls
(an AXI reset changes both in that cycle) to four cycles before it rises.
The free profile changes the configuration at any time, while the partition
runs too, which the register file never does (Duskwing interface, section
7). Scan is not part of the comparison.

2 Power-up
===============================================================================

With --x-initial unique, every register and memory word of each copy
starts from its own random value, so the ports are compared and the data
rule is checked from the end of the first reset on. A run stops at its
first mismatch, which is then run again with the same stimulus from every
register of both copies at 0, and at 1. A mismatch that both reruns repeat
in the same cycle and port is reported as a function change, any other as a
difference of power-up values.

3 Results
===============================================================================

A run of ``make rtl-compare`` is eight seeds of 2,000,000 cycles in the
protected profile, and RTL_COMPARE_PROFILES="free protected" runs both.
Its results in both profiles on a tree whose partition RTL is release
1.2's, and
those of ``make rtl-compare-cases`` are given in the following table. Each
bench builds in about 6 s, and both partitions run in about 35 s on four
cores. These runs and those of section 3.1 were made before the data rule
was checked, and the runs with it are given in section 3.2.

=============== =============== =========== ==================== ===============
Case            Partition       Cycles      Result               One core (s)
=============== =============== =========== ==================== ===============
tree            reference_path  31,999,638  PASS                 44
tree            canceller_slice 31,999,654  PASS                 40
skipped_window  reference_path  396,841     mismatch, 16 of 16   n/a
skipped_receive canceller_slice 629,823     mismatch, 16 of 16   n/a
=============== =============== =========== ==================== ===============

skipped_window keeps the reference window's newest sample in slots with
write pointer 77 and a read word ending in 5, about one slot in 2,048.
skipped_receive keeps the previous receive word in frames with index 40 and
a receive word whose five low bits are 0, about one frame in 2,048. The
first mismatch of each is as follows.

.. code-block:: text

   skipped_receive: canceller_slice: FAIL, MISMATCH in 16 of 16 runs (629823 cycles compared),
     first in seed 1 free: cycle 74654 port cancel_data release12 0xcacfbdce current 0x33468000
     (function change, repeats with every register at 0 and at 1)
   skipped_window: reference_path: FAIL, MISMATCH in 16 of 16 runs (396841 cycles compared),
     first in seed 1 free: cycle 25651 port ref_data release12 0x292683bc current 0x299283e0
     (function change, repeats with every register at 0 and at 1)

On the tree both copies hold release 1.2's RTL with different power-up
values, and no port differs. Under this stimulus no register that the reset
leaves uncleared therefore reaches a port after the first reset.

Seven more mutants were run once and not kept. Six were caught in every
run, among them a receive gap of 35 cycles, a lost NCO carry with reference
valids in consecutive cycles and a tap overflow test of the wrong width. The
seventh replaces a zero denominator by 2 instead of 1 and is not seen,
because a zero window power means that every sample of the window is 0, so
every increment is 0 whatever the step.

3.1 Release 1.3 RTL
-------------------------------------------------------------------------------

On the RTL of release 1.3, with the reference partition's and the slice's
clock enables, the protected profile passes on both partitions (15,999,819
and 15,999,827 cycles), and so does the free profile on the slice
(31,999,654 cycles in both profiles). The reference partition fails the
free profile in 8 of 8 runs, first in seed 1 at cycle 2733, where ref_data
is 0xfffe0005 against release 1.2's 0xffe6fff9, 11 cycles after COARSE and
FINE changed with the partition enabled. Its read address and the
interpolator's copies of FINE now load only in the cycles that follow a
sample, so a change of either while the partition runs reaches ref_data
later than in release 1.2. The partition's configuration inputs are
specified static while its enable is set (Duskwing specification, section
2), as the register file keeps them (Duskwing interface, section 4.1), so
the check runs the protected profile and the free profile's miss stands as
that input rule.

3.2 Data rule
-------------------------------------------------------------------------------

Commit 5543657 made ref_data load under ref_valid's own condition, reset
included, so that the sample of section 1 is no longer left on ref_data. The
case reset_edge_data takes reset_n out of that condition again and must fail
by the rule. The runs with the rule and the masked ref_data, at commit
f0e65df in the protected profile, are given in the following table.

=============== =============== =========== ==================== ===============
Case            Partition       Cycles      Result               One core (s)
=============== =============== =========== ==================== ===============
tree            reference_path  15,999,819  PASS                 44
tree            canceller_slice 15,999,827  PASS                 48
5543657^        reference_path  1,163,190   rule, 8 of 8         n/a
release 1.2     reference_path  1,163,190   rule, 8 of 8         n/a
release 1.2     canceller_slice 15,999,827  PASS                 46
reset_edge_data reference_path  1,163,190   rule, 8 of 8         n/a
skipped_window  reference_path  226,350     mismatch, 8 of 8     n/a
skipped_receive canceller_slice 363,445     mismatch, 8 of 8     n/a
=============== =============== =========== ==================== ===============

5543657^ is the tree with the reference RTL of the commit before 5543657,
and release 1.2 the tree with both partitions' RTL of b96aee5. Every failing
run is a function change. reset_edge_data, 5543657^ and release 1.2 break
the rule in the same runs and cycles, first in seed 1 at cycle 1131 with
0x120001 on ref_data, as they hold the same ref_data register. The other
two cases fail by their port against release 1.2, as before. In both
profiles the tree's slice keeps the rule over 31,999,654 cycles, and the
reference partition fails only the free profile's runs, as in section 3.1.
A slice that loads cancel_data with the residual in every cycle of its
enable was run once and not kept, and it broke the rule in 8 of 8 runs.

Three runs of the slice each way took 41 to 47 s on one core with the
bench before the rule and 46 to 52 s with it, on a machine loaded by other
jobs, so the rule's cost lies within the spread.

4 Limits
===============================================================================

The simulation has two states. Power-up values are random ones and zeros,
and an unknown that a gate-level simulation would carry to a port is seen
only if some draw of values makes the copies differ there.

scan_en is held at 0. The scan chains are stitched after synthesis, so
scan_out is 0 in both RTL copies, and neither shift nor the clock gates'
test enables are compared.

The macro models are shared and behavioural. A change that reads or
enables a macro more or less often but returns the same data is not seen.

The comparison is by random simulation and proves nothing for states that
the stimulus does not reach. A difference that has not reached a port when
a run ends is not seen. Timing, the gated clocks' skew and power are left
to the flow and the sign-off.
