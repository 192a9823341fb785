===============================================================================
P06 and P07: the tap accumulate behind the register file's read port
===============================================================================

After the RTL's other long paths were split (P06), every failing endpoint of
the slice was again the tap accumulate, at -85.7 ps. The adder had been
rewritten as a carry-increment and then as a Kogge-Stone network in the RTL,
yet the mapped netlist still held a chain of about 18 cells.

::

   239.8  u_taps_next.u_regfile/rdata_out[0] (fakeregfile_64x64)
   287.2  MAJx2 ... 692.0 AO221x1 (18 stages)
   919.4  u_taps_next.u_regfile/wdata_in[12]
   -92.1  slack (VIOLATED)

ABC maps each flat module with every input arriving at time zero, so it saw
the full period for a path whose first 240 ps are the macro's clock-to-output,
and traded the prefix network for area. The tap accumulate is now a module of
its own that synthesis keeps apart and maps for 300 ps before the rest of the
slice is mapped and flattened. The slice then placed at -3.0 ps (P07), with
the worst paths in the update's multiplier stages.

============================== ============ ============
Figure                         P06          P07
============================== ============ ============
worst setup slack              -85.7 ps     -3.0 ps
total negative slack           -16.8 ns     -15.1 ps
SLVT share                     5.1%         12.8%
============================== ============ ============
