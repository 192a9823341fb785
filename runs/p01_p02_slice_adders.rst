===============================================================================
P01 and P02: slice adders mapped as ripple chains
===============================================================================

The first placement of the canceller slice missed by 694 ps. Every failing
path was a carry chain, the worst the one-cycle tap accumulate from the read
port of u_taps_next to the write ports of both tap memories.

::

   239.8  u_taps_next.u_regfile/rdata_out[1] (fakeregfile_64x64)
   ...    27 MAJx2 and AO21 stages of one carry chain
   1521.3 u_taps_next.u_regfile/wdata_in[4]
   -694.1 slack (VIOLATED)

Synthesis had mapped every add as a ripple of full adders. Booth multipliers
and Kogge-Stone carry chains in the generic synthesis, and a buffer tree for
scan_en, which had been held constant and left unbuffered with a 35 ns slew,
brought the slice to -163.2 ps (P02). The tap accumulate stayed the worst
path.

============================== ============ ============
Figure                         P01          P02
============================== ============ ============
worst setup slack              -694.1 ps    -163.2 ps
total negative slack           -286.8 ns    -57.1 ns
SLVT share                     0.0%         6.2%
============================== ============ ============
