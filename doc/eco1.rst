===============================================================================
Duskwing ECO 1
===============================================================================

ECO 1 adds the window flags of the four residual power monitors to release
1.1's routed top and makes it revision 2 of the design. The register
MON_FLAGS holds a READY and a MISSED flag for each monitor, so that software
finds a new window with one read and can tell when a window was never
returned, and the ID reads 0x44570002. The function is given in the Duskwing
specification, section 4, the register in the Duskwing interface, section
4.3, and the review of the change in the Duskwing design review, section 4.
The top after the ECO is signed off as duskwing_eco1 and is the top of
release 1.2.

1 Method
===============================================================================

The change is kept as patches in eco/, which make applies to a copy of the
sources. The patched top is synthesized with the base's settings. The edit
step in flow/eco1/ finds the changed registers by proving the two
synthesized netlists equal, cut point by cut point, and copies the cones of
the new and changed registers into release 1.1's routed top database. Every
base cell that the change does not replace keeps its place. The removed
cells are listed as exceptions of the frozen check, with a reason. ``make
eco1`` builds the top after the ECO in build/duskwing_eco1 from the top's
final database, and signoff/duskwing_eco1.toml is its sign-off
configuration.

The new nets from the configuration registers in the north corridor to the
window beside the register file take about 320 um of route whatever their
length, because the corridor has no horizontal track left for them. Buffers
placed on the straight line between the pins, at any wire estimate,
therefore leave pins over the slew limit once the nets are routed. The
repair step instead puts BUFx6f repeaters on each such net's routed path,
one every 100 um of route, and lifts the hold of the ECO's endpoints to
15 ps in the same route. How the edit and the repair were reached is
recorded in "P36 to P39: ECO 1 on release 1.1's routed top" and "P40 to
P44: repair of the ECO's long nets".

2 Targets
===============================================================================

The ECO's own targets were set from the plan before the first run on the
committed patch. They are given in the following table with the figures of
the frozen check in run P45, release 1.2's run.

=============== ============ ==================================================
Figure          Target       P45
=============== ============ ==================================================
cells added     <= 1,500     754: 72 registers, 425 gates of the new cones,
                             135 repeaters, 11 slew buffers, 111 hold buffers
cells removed   listed       214, the gates of the old read, read-response
                             and write-response cones
cells moved     0            0
nets rerouted   <= 2,000     1,575
=============== ============ ==================================================

The check does not count the fill and decap cells taken out of the window
beside the register file (1,301) or under the repeaters and buffers.

3 Timing before and after
===============================================================================

The top's timing before and after the ECO is given in the following table.
The figures are the sign-off command's on P45's duskwing and duskwing_eco1,
with extracted parasitics. The flat timing of release 1.1 is that of P34 and
P35, since P45 ran the project's checks on the ECO's top only.

=============================== ========== ================ ================
Figure                          Limit      Release 1.1      After ECO 1
                                           (duskwing)       (duskwing_eco1)
=============================== ========== ================ ================
setup at SS                     >= 0       +29.3 ps         +16.2 ps
setup at TT                     >= 0       +117.0 ps        +99.9 ps
setup at FF                     >= 0       +166.9 ps        +149.9 ps
hold at SS                      >= 0       +21.4 ps         +24.1 ps
hold at TT                      >= 0       +10.3 ps         +13.1 ps
hold at FF                      >= 0       +1.9 ps          +4.8 ps
slew at SS, TT and FF           <= 320 ps  no pin over      no pin over
flat timing, func, SS           >= 0       setup +2.1 ps,   setup +2.1 ps,
                                           hold +17.8 ps    hold +17.8 ps
flat timing, func, FF hold      >= 0       +1.9 ps          +3.2 ps
=============================== ========== ================ ================

The worst setup path after the ECO is a base path, from scan_in[2] to the
reference partition, at +39.7 ps in release 1.1. The ECO's detailed route
moved the wire of its first net, as recorded in "P40 to P44: repair of the
ECO's long nets", section 6.
