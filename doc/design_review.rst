===============================================================================
Duskwing design review
===============================================================================

The plan was reviewed twice before design work, from the requirements and
the plan alone. Each finding gives a failing case worked through the plan.
The first review was made before any RTL existed. The second review's table
was entered in the repository with the first testbench, after the first RTL
of every level had been committed, so the record does not show whether each
of its fixes reached the plan before that RTL or the RTL after it. The
station change after the first full layout pass had a review of its own, and
so had ECO 1, which changes the top after release 1.1. The bench runs named in
the last column are runs of the top-level testbench (``+test=NAME``). The
RTL is frozen at commit 98c3479, and every later change needs a reason from a
report, a review or a failing test.

1 First review
===============================================================================

The findings of the first review are listed in the following table.

==== ================================================ ======== =========================================== ==========================
Item Failing case                                     Severity Fix                                         Covered by
==== ================================================ ======== =========================================== ==========================
R1   clk_axi from a core-domain toggle can start in   serious  clk_axi_en from the modem's clock generator  core_reset, reset_sweep,
     either phase after a reset; in the wrong one an           gates clk_axi; no reset changes the phase    reset_edges; AXI budgets
     AXI output has 67 ps left inside the block                                                             in func timing
R2   macros and P never cleared: after a core reset   serious  zeros written to all macros and P cleared     core_reset, both_resets;
     P goes negative and the taps diverge                      after each core reset and each enable         four-state simulation
R3   no headroom where the reference narrows: FINE    serious  Farrow saturates to 16 bits; the mixer      full_scale (bit-exact)
     32 on -32768, 32767, 32767, -32768 gives 40959            keeps one bit; the decimator range fits
                                                               18 bits
R4   update started 40 cycles after e[n] writes the   serious  update of e[n] in step with frame n + 2's     RTL assertions on the
     last tap at e[n] + 73 and reads an overwritten            pass, through the write-to-read bypass        bound, window and bypass
     delayed window                                                                                          in every run
R5   two lanes packed the full-precision tap copy to  serious  one lane only (section S3); taps kept at     workload (converged
     16 bits, so adaptation stops 36 dB down                   32 bits                                       residual against model)
R6   partition origins at an 82 um pitch lie off the  minor    origins on a 0.432 um by 2.16 um grid;        floorplan script
     M5 tracks                                                 slice pitch 82.08 um, 104.112 um since the    assertion; top route P19
                                                               outlines were derived again
R7   Ck balanced to the slice trees would spend 330   minor    budgets from the mean arrival at each         port budgets and skew in
     ps of the 427 ps output budget                            interface's port registers                    the top's sign-off, P19
R8   a 48-bit monitor result read as two words can    minor    reading the low word captures the high word   monitor, window_count
     tear across a window boundary
==== ================================================ ======== =========================================== ==========================

2 Second review
===============================================================================

The second review worked further cases through the plan. Its findings are
listed in the following table.

==== ================================================ ======== =========================================== ==========================
Item Failing case                                     Severity Fix                                         Covered by
==== ================================================ ======== =========================================== ==========================
S1   no rule tied a frame to the receive and          serious  receive valid starts each frame; reference    workload, delay, config
     reference valids; a slice enabled later grouped           samples grouped by arrival before it;
     other reference samples                                   missing reference is zero
S2   clk_axi_en had no timing budget                  serious  405 ps outside on clk_core, counted from     func timing of the top
                                                               the mean arrival at the port registers
S3   two lanes need 72 history bits per cycle from    serious  the lane count is fixed at one               not applicable
     one 64-bit port, and 64 samples fill u_history
S4   clears after release were counted in the         serious  initialization times stated apart from the   core_reset, reset_sweep
     minimum reset length; early samples were lost             minimum lengths; samples ignored until then
S5   the top's drop analysis had no load for the      serious  each partition's supply pins carry its own   the top's ir check in
     partitions                                                run's power                                   sign-off, make ir-top,
                                                                                                             run P26
S6   slice state after a disable or AXI reset was     serious  a disable drops the frame and pending        axi_reset, config
     open                                                      update; an enable clears the memories
==== ================================================ ======== =========================================== ==========================

3 Review of the station change
===============================================================================

After run P19 the core reset was distributed through a trunk station and one
station per partition, monitor and region, and each monitor's result was
carried to the AXI read multiplexer through a result station (Duskwing
specification, section 6). The change was reviewed from the requirements, the
plan and the change alone, with directed simulations of the reset edges and of
reads around a window close. No functional fault was found. The findings are
listed in the following table, with the fix that followed each.

==== ================================================ ======== =========================================== ==========================
Item Failing case                                     Severity Fix                                         Covered by
==== ================================================ ======== =========================================== ==========================
A1   MON_POWER_LO reads served on edges 1 to 4 of a   minor    the interface states that results read 0    no bench run; reads are
     core reset return the window from before it,              from the fifth edge, with the earlier       kept clear of the first 7
     where the interface said 0 during a reset                 reads in its table of concurrent events     cycles of a core reset
A2   a read on the clk_axi edge that ends the close   minor    the outcome given per edge: C and C + 1     monitor, 101 LO and HI
     cycle returns the old window, which the phase             old, C + 2 and later new                    pairs around a close,
     sentence of the interface contradicted                                                                whole windows only
A3   the minimum core reset was raised to 9 cycles,   minor    the minimum stays 8; the stations add to    core_reset, both_resets,
     although a station delays the fall and the                the initialization times only               reset_sweep, reset_edges
     rise alike
A4   the model's figures and the cases kept the old   minor    figures set to the interface's; cases       every bench run
     reset and initialization times                            generated again
A5   nothing placed the monitor reset stations; in    minor    each branch reset station is placed at the  top placement, run P22
     the east region the first monitor's reset                 centre of its loads, the trunk at the
     path missed by 140 ps as before                           centre of the branch stations
A6   the specification gave 140 ps for both path      minor    both figures given (139.9 and 54.9 ps)      not applicable
     groups of P19
==== ================================================ ======== =========================================== ==========================

The review found the following sound:

* the reset edges of every branch
* the reset of every top ``clk_core`` register from a branch station
* the initialization times as upper bounds (72 and 264 cycles against 70 and
  262 measured)
* whole windows on every read in both ``clk_axi`` phases
* the result station's crossing into ``clk_axi`` as a one-cycle path with no
  exception
* the bus latencies (reference 3 cycles at every slice, receive 2, cancelled
  1, residual 2)

Another change of the top after the freeze gates the AXI slave's
ready and valid outputs with the synchronized AXI reset. Its reason is the
bench run reset_edges, which caught a transfer taken on the first clk_axi
edge of an AXI reset. In test mode the gate is held open, so that rst_axi_n
reaches no output in scan shift (run P25).

4 Review of ECO 1
===============================================================================

ECO 1 adds the window flags of the residual power monitors (MON_FLAGS,
Duskwing interface, section 4.3) and revision 2 to the top, as a change of the
routed top database after release 1.1. The change was reviewed from the
requirements, its plan, the interface and the specification, with the cases
worked through the first draft of the plan, in which the flags were bits of
STATUS. The findings are listed in the following table, with the fix that
followed each.

==== ================================================ ======== =========================================== ==========================
Item Failing case                                     Severity Fix                                         Covered by
==== ================================================ ======== =========================================== ==========================
E1   with WINDOWS 0 = 7 and both flags 0 after a LO   serious  the east region's reset station clears the  flags_reset (core reset
     read, a core reset takes the station word to 0            flags synchronously, a one-cycle path from  alone and AXI reset alone,
     on edge 4; the register file, which the core              clk_core to clk_axi; while either reset is  flags set and WINDOWS
     reset does not reach, sees WINDOWS change and             asserted the last WINDOWS seen is loaded    non-zero)
     sets the READY flag of monitor 0                          from the station word
E2   with MON_WINDOW 0 = 1, window n is seen on       serious  the flags get a register of their own,      flags_missed (windows
     C + 2 and read as READY; window n + 1 replaces            MON_FLAGS at 0x00C, and STATUS stays as it  closing faster than reads,
     it on C + 38 and sets MISSED; the LO read on              was; a LO read clears READY alone, and      MISSED against the model's
     C + 40 returns n + 1 and clears both, so the              MISSED is cleared only by writing 1 (W1C),  count of windows never
     loss of window n never shows                              the set winning on the same edge            returned, W1C on the edge
                                                                                                           of a set)
E3   the draft's rule for reads on edges C and C + 1  serious  the flags are defined on the station word   flags_edges (LO and
     could not be built from the station word: a LO            as the register file samples it; a window   MON_FLAGS reads on every
     read on C returns window n - 1 while the                  is seen on C + 2 or C + 3 by the phase of   edge from C - 2 to C + 4
     register file samples the same word as on                 clk_axi, a LO read returns and clears what  in both clk_axi phases)
     C - 2, and a read of the flags on C + 2 in one            its edge sampled, the clear wins over the
     phase could not yet show a window closed on C             set, and a window seen while READY is 1
                                                               sets MISSED
E4   keeping every placed cell contradicted the       minor    every base cell that the ECO does not       frozen check of the ECO's
     removal of the gates that the change replaces             remove keeps its place; removed cells are   sign-off configuration
                                                               listed as exceptions of the frozen check,   duskwing_eco1
                                                               with a reason
E5   MON_WINDOW 0 written from 4 to 0 with three      minor    the stop takes effect once the write has    window_stop (MON_WINDOW
     samples counted; with the write response on edge          reached the monitor, at most 24 cycles      written to 0 one sample
     E, a sample at the pin on E + 4 still counts              after the write response; a close within    before a close)
     under W = 4, closes the window by E + 16 and              that time is stated as allowed
     sets READY while MON_WINDOW reads 0
==== ================================================ ======== =========================================== ==========================

The review found the following sound:

* the ID change, which touches only the read path
* the comparison of WINDOWS, which misses no close, since at most one close
  falls between two ``clk_axi`` edges, the wrap from 65535 to 0 included
* the path from the result station to the flags, a one-cycle path like the
  read path of the base
* LO and HI still taken from one station word
* the new registers beside the register file, which shift in scan with the
  clock gate's test enable
