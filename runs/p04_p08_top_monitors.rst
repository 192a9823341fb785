===============================================================================
P04 and P08: the top's residual monitors
===============================================================================

The top's first placement with placeholder partition views missed by 149 ps
(P04), all in the residual monitors: a 48-bit window sum, the window compare
and the result mux in one cycle, spread along the north corridor. The
monitors were pipelined (carry-save squares, and a sum resolved 12 bits a
cycle), which closed them on the flow of that time.

A fence then held the monitors, the register file and their fan-in cones in
the east region (P08). The global placer diverged when given the fence as a
placement group, and the workaround of a second placement pass left the
residual stations and part of the monitors' fan-in up to 300 um from the
fence, so the run missed by 523.5 ps on station to monitor paths. The fence
was removed, and the top's logic is now placed by timing alone (P11).
