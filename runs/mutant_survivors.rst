===============================================================================
Surviving mutants
===============================================================================

The mutant checks of the sign-off command pass on every level within the
command's limits, but a few mutants of each draw survive the bench. Each
survivor was worked through the RTL, and the top's mutant 109 was also
simulated side by side with the original RTL. These are studies on the RTL
and not runs of the flow.

1 Slice
===============================================================================

The survivors of the slice's draw were each simulated side by side with the
slice for two million cycles at five seeds, with disables, core resets and
full-scale inputs. None of them can be seen at a port. The reasons why no
test sees them are given in the following table.

========= =====================================================================
Mutant    Reason
========= =====================================================================
7         the output register's enable ignores a disable in the one cycle in
          which a residual is ready, so that frame's sample is still sent, as
          if the disable came a cycle later; the interface bounds a disable's
          effect at 24 cycles and does not fix it to the cycle
18        the filter pass runs on for the first cycle of a core reset, while
          the output register is held in reset, and every value that it
          writes is cleared or loaded again before it is read
29        the inverted exponent bit also feeds the register's own hold path,
          so it flips every cycle, and the step reads it after an odd number
          of flips through the same inverter, which gives the true value
91        the decimator's I result is read one cycle after its load, so a load
          in every cycle gives the same value there
101, 104  the step slot holds partial values until the true step lands, and
          every update reads it before or after that span; after a reset an
          early read uses delayed windows that initialization has cleared,
          so every increment is zero
103       a stray multiply step after the clear never raises the residual
          flag, and the first real pass presets its sums
========= =====================================================================

2 Top
===============================================================================

The top's draw leaves four survivors (runs P26 to P35). The first is a tap
write address bit stuck at 0, which leaves words 32 to 63 uncleared, and
those words are never read. The second and third are the slice's 103 and a
copy of its 104 above. The fourth, mutant 109, loads the power unit's
denominator in every cycle instead of at step 7.

The denominator is read only in steps 8 and 9, and the sum that it loads
does not change from step 7 to step 9, because the power sum changes only in
steps 3 to 6 and epsilon is static while the slice runs. The power sum is
cleared only in the slice's clearing state, in which the step register is
held at zero. EPSILON, protected by SLICE_EN, reaches the slice's input
register in the same cycle as the enable, whose fall clears the steps before
a step 9 can read the new sum.

3 Mutant 109 side by side
===============================================================================

``scripts/mutant_side_by_side.sh`` builds the original RTL and mutant 109 as
two Verilator models in one harness, drives both from one seeded stimulus
and compares every output port after each clock edge, together with slice
1's power unit, step and tap writes. The stimulus follows the Duskwing
interface: sustained traffic with adaptation, slice 1 disabled and
reconfigured in mid-frame, core and AXI resets alone and together, zero
input (the zero sum replaced by 1) and full-scale input. Before any seed the
script runs a variant that loads twice the sum, and fails unless that
variant differs at a port. The results are given in the following table.

========================= ======= ============ ==================================
Run                       Seeds   Cycles each  Result
========================= ======= ============ ==================================
harness before a cleanup  1-20    10,000,000   every output and step equal
committed harness         101-120 1,000,000    every output and step equal
probe (``--probe``)       1-8     2,000,000    EPSILON written while slice 1
                                               runs: 5 of 8 differ at
                                               cancel1_data
========================= ======= ============ ==================================

No port differed in the 220 million cycles of the first two runs. In the 200
million cycles of the first, ``denominator`` itself differed in 16.5 million
cycles, but never in a cycle in which step 8 or 9 reads it. The probe writes
EPSILON into the register file behind the AXI slave, which refuses such a
write while the slice runs (SLVERR), so that case cannot be reached at the
ports.

4 ECO 1's draw
===============================================================================

The draw on ECO 1's patched RTL (duskwing_eco1, runs P44 and P45) catches 29
of 30 mutants, and 18 of 20 in control logic. Its three survivors, 18, 103
and 105, make the same changes at the same lines as the top draw's 18, 103
and 104, in the slices' tap register file and step unit, which ECO 1 does
not patch. The power unit's line of mutant 109 is not drawn there. No
survivor lies in the control registers or the top level, the two files that
ECO 1 patches.

5 Not checked
===============================================================================

* Both models of the side-by-side harness start from an all-zero state, and
  no four-state or random power-up run was made.

4 Release 1.3 draws
===============================================================================

The clock enables of release 1.3 change the RTL, so the command draws its
mutants afresh. Its mutant checks pass on the RTL of commit 51d4dc7 with
the figures of the following table, run with the lock, design, bench and
coverage checks on each configuration.

================= ============= ============= ==================================
Configuration     All           Control       Survivors
================= ============= ============= ==================================
reference_path    29 of 30      18 of 20      34, 101, 106
canceller_slice   27 of 30      14 of 20      18, 27, 29, 91, 99, 101, 103,
                                              104, 108
duskwing          28 of 30      16 of 20      6, 18, 93, 104, 105, 109
duskwing_eco1     28 of 30      17 of 20      6, 18, 94, 104, 106
================= ============= ============= ==================================

The slice's control draw is caught exactly at the command's bar of 70%.
Mutants 18, 29, 91, 101, 103 and 104 of the slice are those of section 1
or of the same kind. The reasons for those that are new come from reading
the RTL, and none was simulated side by side.

- Reference partition 34 (a stage enable of the interpolator stuck at 1)
  loads that stage in every cycle, as release 1.2 did, which changes no
  port while FINE is static. 101 (the FINE copy's load inverted) differs
  only while the partition is stopped, when the output is held at 0. 106
  survived release 1.2's draw as well.
- Slice 27 and 99 (the cancelled data's or valid's enable ignores a disable
  in the one cycle in which a residual is ready) are of the kind of
  mutant 7. 108 (the power unit's oldest sample loaded in every cycle) is
  read only in the cycle after its own load.
- Top 6 (the decimator's pre-add enable register stuck at 1) loads the
  pre-add and the weighted groups in every cycle, as release 1.2 did. Top
  93 (ECO 1's 94) inverts that register, so the pre-add and the groups
  take each new value one cycle late. The result register reads the groups
  later than that in the slice's frame, so no bench run sees it; this was
  not proved.
