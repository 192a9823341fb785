===============================================================================
Duskwing interface
===============================================================================

Duskwing removes transmit leakage from four receive subbands. It takes one
transmit baseband stream and four receive subband streams, and returns four
cancelled subband streams. Software configures it over AXI4-Lite and reads one
residual power figure per subband. The arithmetic that fixes each output bit
is given in the Duskwing datapath arithmetic.

This edition describes revision 2, which is release 1.1 with ECO 1 made in the
top. Revision 2 adds the window flags (register MON_FLAGS, section 4.3), and
its ID reads 0x44570002. Release 1.1 reads 0x44570001 in ID and leaves address
0x00C unmapped. Every other figure in this document, the timing budgets and
latencies included, is that of release 1.1, which the ECO leaves unchanged.

1 Clocks
===============================================================================

Two clocks run in the functional mode, both from the port ``clk``. The clocks
of the functional and the shift mode are listed in the following table.

=========== ============ =========== ==========================================
Clock       Frequency    Period      Source
=========== ============ =========== ==========================================
clk_core    1105.92 MHz  904.22 ps   port ``clk``
clk_axi     552.96 MHz   1808.44 ps  ``clk`` gated by ``clk_axi_en``
clk_shift   100 MHz      10 ns       port ``clk`` in scan shift
=========== ============ =========== ==========================================

``clk_axi`` is ``clk`` passed by one integrated clock gate whose enable is the
input ``clk_axi_en``. The modem's clock generator must drive ``clk_axi_en``
high in exactly every second ``clk_core`` cycle, the cycle before each rising
edge of its own 552.96 MHz clock, so that ``clk_axi`` rises on rising edges
1, 3, 5 and so on of ``clk_core``. The phase of ``clk_axi`` is therefore set outside
the block, and no reset of the block changes it. ``clk_axi_en`` is timed as an
input on ``clk_core`` with 405 ps outside the block, agreed with the clock
generator. In scan shift the gate passes every edge.

2 Ports
===============================================================================

All ports are synchronous to ``clk`` except the two resets. The ports and
their clocks are listed in the following table.

=================== ===== ===== =========== ===================================
Port                Dir   Width Clock       Use
=================== ===== ===== =========== ===================================
clk                 in    1     --          core clock, scan shift clock
clk_axi_en          in    1     clk_core    AXI clock enable
rst_core_n          in    1     async       core reset, active low
rst_axi_n           in    1     async       AXI reset, active low
tx_valid            in    1     clk_core    transmit sample valid
tx_data             in    32    clk_core    transmit I (31:16), Q (15:0)
rxk_valid           in    1     clk_core    receive sample valid, subband k
rxk_data            in    32    clk_core    receive I (31:16), Q (15:0)
cancelk_valid       out   1     clk_core    cancelled sample valid
cancelk_data        out   32    clk_core    cancelled I (31:16), Q (15:0)
axi_awvalid         in    1     clk_axi     write address valid
axi_awready         out   1     clk_axi     write address ready
axi_awaddr          in    12    clk_axi     write byte address
axi_wvalid          in    1     clk_axi     write data valid
axi_wready          out   1     clk_axi     write data ready
axi_wdata           in    32    clk_axi     write data
axi_wstrb           in    4     clk_axi     write byte strobes
axi_bvalid          out   1     clk_axi     write response valid
axi_bready          in    1     clk_axi     write response ready
axi_bresp           out   2     clk_axi     write response
axi_arvalid         in    1     clk_axi     read address valid
axi_arready         out   1     clk_axi     read address ready
axi_araddr          in    12    clk_axi     read byte address
axi_rvalid          out   1     clk_axi     read data valid
axi_rready          in    1     clk_axi     read data ready
axi_rdata           out   32    clk_axi     read data
axi_rresp           out   2     clk_axi     read response
scan_en             in    1     clk_shift   scan shift enable
test_mode           in    1     static      test mode, bypasses reset synchronizers
scan_in             in    4     clk_shift   scan chain inputs
scan_out            out   4     clk_shift   scan chain outputs
=================== ===== ===== =========== ===================================

In the functional mode ``scan_en`` and ``test_mode`` must be 0. Samples are
two's complement, I in the upper half-word.

3 Sample links
===============================================================================

3.1 Transmit link
-------------------------------------------------------------------------------

The transmit link carries one sample in every ninth ``clk_core`` cycle, marked
by ``tx_valid``. It has no backpressure. The source must keep exactly nine
cycles between samples. A sample that arrives fewer than nine cycles after
the last accepted one is dropped, and the next one on the nine-cycle grid is
taken. Samples are ignored while the reference path is disabled, in reset or
initializing (section 6).

3.2 Receive links
-------------------------------------------------------------------------------

Each receive link ``rxk`` carries one subband sample in every 36th
``clk_core`` cycle. Its valid starts a frame of slice k, and the decimator's
grouping of transmit samples is fixed relative to it (Duskwing datapath
arithmetic, section 2.2). A sample that arrives fewer than 36 cycles after the
last accepted one is dropped and gives no cancelled sample. A sample may also
come more than 36 cycles after the last accepted one, and starts its frame as
it arrives. A missing sample gives no cancelled sample and does not disturb
the adaptation. Samples are ignored, and give no output, while the slice is
disabled, in reset or initializing.

3.3 Cancelled links
-------------------------------------------------------------------------------

Each accepted receive sample gives exactly one cancelled sample on
``cancelk_valid`` and ``cancelk_data``, for one cycle, a fixed number of
cycles later (section 3.4). Cancelled samples of one slice leave in the order
of their receive samples, at most one per 36 cycles. ``cancelk_data`` is 0
whenever ``cancelk_valid`` is low. Both hold from the seventh cycle of the
first core reset on, since the registers keep their power-up values until that
reset has reached them (section 6.1).

3.4 Latency
-------------------------------------------------------------------------------

Latencies are counted in ``clk_core`` cycles from the cycle in which a valid
is high at an input pin to the cycle in which the result is high at the output
pin or at the named register. The latencies of the sample paths are listed in
the following table.

=========================================== ======= ===========================
Path                                        Cycles  Note
=========================================== ======= ===========================
tx pin to reference output register         11      fixed
reference output register to slice input    3       equal in all four slices
tx pin to slice reference input register    14      sum of the two above
rx pin to slice receive input register      2       staging register Sk
rx pin to cancelled pin                     RX2OUT  fixed, stated in section 3.5
=========================================== ======= ===========================

The first cycle of the transmit path is the reference partition's transmit
input register, which the tx pins feed through buffers only. The aligned
sample reaches the output register 10 cycles after that register.

3.5 Frame schedule
-------------------------------------------------------------------------------

Frame n of slice k starts in the cycle in which receive sample n is in the
slice's receive input register. The reference samples that belong to frame n
are those in the slice's reference input register in that cycle or earlier.
With samples on the nine-cycle and 36-cycle grids, four new transmit samples
belong to each frame, in a grouping fixed by the phase between ``tx_valid``
and ``rxk_valid`` at the pins. The cancelled sample of frame n is at the pin
RX2OUT cycles after receive sample n was at its pin. RX2OUT is 49.

4 Registers
===============================================================================

4.1 Access rules
-------------------------------------------------------------------------------

The AXI4-Lite slave has a 12-bit byte address space with 32-bit registers on
word addresses. Address bits 1:0 are ignored. Byte strobes select the bytes
that a write changes. The responses are listed in the following table.

================================================= ======= =====================
Access                                            Resp    Effect
================================================= ======= =====================
read of a mapped register                         OKAY    register value
write of a writable register                      OKAY    strobed bytes written
write of MON_FLAGS                                OKAY    strobed MISSED bits
                                                          written with 1 cleared
write of a protected register while its unit runs SLVERR  none
write of a read-only register                     SLVERR  none
read or write of an unmapped address              SLVERR  none, read data 0
================================================= ======= =====================

A register is protected while the enable bit of its unit is 1. The
configuration of an enabled unit is therefore static, and software must
disable the unit, write, and enable it again.

The slave serves one transfer at a time and serves none while a response is
held, so ``axi_bvalid`` and ``axi_rvalid`` are never high together. A write
starts once both its address and its data are valid, in either order. When a
read and a write are both waiting in the same cycle, they are served in turn.
The one that did not go last goes first, and a read goes first after reset.
A read and a write of one register in one cycle therefore return the old
value if the read goes first and the new value otherwise. The slave holds
``axi_bvalid`` or ``axi_rvalid`` until the master takes the response.

A transfer is served on the ``clk_axi`` edge after which its ``axi_bvalid`` or
``axi_rvalid`` is first high. A write takes effect on that edge, and a read
returns the values that the registers held just before it. When no response
is held and no other transfer waits, a transfer is served on the ``clk_axi``
edge after the one that took its address and, for a write, its data.

4.2 Register map
-------------------------------------------------------------------------------

The registers are listed in the following table, where slice k is 0 to 3.

============== =============== ==== ========== ==================================
Address        Name            Mode Reset      Contents
============== =============== ==== ========== ==================================
0x000          ID              RO   0x44570002 block identifier, revision 2
0x004          CONTROL         RW   0          enables and adaptation
0x008          STATUS          RO   0          running flags
0x00C          MON_FLAGS       W1C  0          window flags of the monitors
0x010          REF_DELAY       RWP  0          coarse and fine delay
0x100 + 0x20k  NCO_STEP k      RWP  0          NCO phase step, bits 31:0
0x104 + 0x20k  MU k            RWP  0          step size, bits 15:0
0x108 + 0x20k  EPSILON k       RWP  1          regularization, bits 31:0
0x200 + 0x10k  MON_WINDOW k    RW   0          monitor window, bits 15:0
0x204 + 0x10k  MON_POWER_LO k  RO   0          residual power bits 31:0
0x208 + 0x10k  MON_POWER_HI k  RO   0          window count and power bits 47:32
============== =============== ==== ========== ==================================

RWP registers are protected (section 4.1). REF_DELAY is protected by REF_EN
and the slice registers by SLICE_EN bit k. MON_FLAGS is read-only except that
writing 1 to a MISSED bit clears it (W1C). Bits outside the fields read as 0
and ignore writes. The fields of CONTROL, STATUS, MON_FLAGS, REF_DELAY and
MON_POWER_HI are given in the following table.

============== ======= ================ =========================================
Register       Bits    Field            Meaning
============== ======= ================ =========================================
CONTROL        0       REF_EN           reference path enable
CONTROL        4:1     SLICE_EN         slice enables, bit 1 for slice 0
CONTROL        8:5     ADAPT            tap adaptation, bit 5 for slice 0
STATUS         0       REF_RUN          reference path initialized and enabled
STATUS         4:1     SLICE_RUN        slice initialized and enabled
MON_FLAGS      3:0     READY            window not yet returned, bit 0 for
                                        monitor 0
MON_FLAGS      7:4     MISSED           window never returned, bit 4 for
                                        monitor 0
REF_DELAY      7:0     COARSE           whole samples, 0 to 255
REF_DELAY      13:8    FINE             sixty-fourths of a sample, 0 to 63
MON_POWER_HI   15:0    POWER_HIGH       residual power bits 47:32
MON_POWER_HI   31:16   WINDOWS          windows completed, modulo 65536
============== ======= ================ =========================================

A STATUS read served at least 70 cycles after the write response that sets
SLICE_EN k, or 74 after a core reset's release, shows SLICE_RUN k at 1, and
REF_RUN from 261 and 264. A read served at least 5 cycles after the write
response that clears an enable shows its bit at 0. Reads served earlier show
the old value.

MU is unsigned with 1.0 at 32768. Steps above 16384 (0.5) are not supported,
since each update lands two frames late and larger steps can diverge. EPSILON
is unsigned and is added to the window power, and a sum of 0 is taken as 1.
NCO_STEP is the phase added per transmit sample, with a full turn at 2^32.

4.3 Residual power monitors
-------------------------------------------------------------------------------

Monitor k sums eI^2 + eQ^2 (32 bits unsigned) of the cancelled samples of
slice k. With MON_WINDOW k = W > 0, every W cancelled samples close a window.
The sum of those W samples is then moved to the 48-bit result, WINDOWS is
incremented, and the sum restarts at 0. With W = 0 the monitor is stopped and
its sum and sample count are 0, while the result and WINDOWS keep their
values. A new W > 0 takes effect with the next cancelled sample, and a window
whose count already reaches the new W closes then.

A read of MON_POWER_LO k returns the result's bits 31:0 and, in the same
cycle, copies the result's bits 47:32 and WINDOWS into a holding register,
which MON_POWER_HI k returns. Reading LO then HI gives the two halves of one
window, whatever windows close between the reads. A read of MON_POWER_HI k
without a read of LO before it returns what the last LO read captured.

Reads take the result and WINDOWS from a result station beside the register
file, which copies them from the monitor as one 64-bit word on every
``clk_core`` edge. A window closes in the cycle in which its last sample
commits, and the monitor's result and WINDOWS change on the edge C that ends
that cycle. The station takes the new window on edge C + 1, 12 cycles after
the window's last cancelled sample was at the pin. A read that the slave
serves on edge C or C + 1 returns the old window, and a read served on edge
C + 2 or later returns the new one, whichever phase ``clk_axi`` has. LO and
the copy behind HI always come from one station word, so a read returns the
old or the new window as a whole, never a mix of the two.

MON_FLAGS tells software for each monitor whether a window waits to be read
and whether one was lost. The register file samples the station word of every
monitor on every ``clk_axi`` edge, and a window is seen on the first
``clk_axi`` edge on which the sampled WINDOWS differs from the WINDOWS sampled
on the ``clk_axi`` edge before. That is edge C + 2 when ``clk_axi`` rises on
edge C, and edge C + 3 when it rises on C + 1, 13 or 14 cycles after the
window's last cancelled sample was at the pin. Closes of one monitor are at
least 36 cycles apart, so every window is seen, the wrap of WINDOWS from 65535
to 0 included.

READY k is set when a window of monitor k is seen, and a MON_POWER_LO k read
clears it, since that read returns the window sampled on the edge that serves
it. MISSED k is set when a window is seen while READY k is 1, because the
window that set READY k can then no longer be read, and it is cleared only by
a MON_FLAGS write or a reset. The value of each flag after a ``clk_axi`` edge
is given in the following table, where the first condition that holds on the
edge applies. "Before" is the flag's value just before the edge.

======== ================================================= ====================
Flag     Condition on the edge                             Value after the edge
======== ================================================= ====================
READY k  either reset clears the flags (section 6)         0
READY k  MON_POWER_LO k read served                        0
READY k  window of monitor k seen                          1
READY k  none of the above                                 before
MISSED k either reset clears the flags (section 6)         0
MISSED k window of monitor k seen and READY k 1 before     1
MISSED k MON_FLAGS write served with byte 0 strobed and    0
         bit 4 + k written with 1
MISSED k none of the above                                 before
======== ================================================= ====================

On an edge on which a window is both seen and returned by a MON_POWER_LO k
read, READY k is therefore 0 after the edge, and MISSED k is set if READY k
was 1 before it, since the read returns the new window. A MON_FLAGS write on
the edge that sets MISSED k leaves it at 1. The flags of the other monitors
do not change on a MON_POWER_LO k read, and reads of MON_POWER_HI, MON_FLAGS
and STATUS change no flag. A MON_FLAGS read returns the flags as they were
just before the edge that serves it, so a flag that changes on a ``clk_axi``
edge is first read on the next one.

The outcome of one read of monitor k served near a close on edge C is listed
in the following table for both phases of ``clk_axi``, with READY k 0 before
the close and no other read of monitor k. Old and new are the window before
the close and the window that closes, and each of the two read columns gives
the outcome of that read alone.

======= ============ ========== ======================= =======================
Served  clk_axi      LO read    READY k after the LO    MON_FLAGS read
on edge rises on     returns    read                    returns READY k
======= ============ ========== ======================= =======================
C - 2   C            old        1, set on C + 2         0
C - 1   C + 1        old        1, set on C + 3         0
C       C            old        1, set on C + 2         0
C + 1   C + 1        old        1, set on C + 3         0
C + 2   C            new        0, the read wins        0
C + 3   C + 1        new        0, the read wins        0
C + 4   C            new        0, cleared on C + 4     1
C + 5   C + 1        new        0, cleared on C + 5     1
======= ============ ========== ======================= =======================

With READY k 1 before the close, MISSED k is set on the edge on which the
window is seen, C + 2 or C + 3, unless a MON_POWER_LO k read served before that
edge has cleared READY k. A read served from C - 2 to C + 1 returns the window
that set READY k, so MISSED k stays 0 and READY k is set again. A read served
on C + 2 or C + 3 returns the new window, and MISSED k is set. A MON_FLAGS read
shows MISSED k from C + 4 or C + 5.

A MON_WINDOW write reaches the monitor at most 24 cycles after its write
response (section 6.3). A write of 0 stops the monitor only then, even if
W > 0 follows before the next sample, and a sample that the monitor took
before the stop is still summed. A window can therefore close up to 24 cycles
after the write response of MON_WINDOW k = 0, and it moves its result,
increments WINDOWS and sets the flags like any other window.
Once the monitor has stopped, no window closes until MON_WINDOW k is written
with W > 0. No window closes either while slice k sends no cancelled samples.
In both cases the result and WINDOWS keep their values, and so do the flags,
apart from what reads and writes do to them.

5 Operation
===============================================================================

After both resets software writes REF_DELAY and each slice's NCO_STEP, MU and
EPSILON, then sets REF_EN, SLICE_EN and ADAPT. Each unit first clears its
memories (section 6.3) and then runs. The reference path raises its output
once the coarse delay line holds COARSE accepted samples. A slice adapts its
taps on each frame for which its ADAPT bit was 1 when the frame started.

Disabling a unit, by writing its enable bit to 0 or by an AXI reset, stops it
at once. The current frame and any pending tap update are dropped, a cancelled
sample that has not reached the slice's output register is not sent, and the
unit's outputs go low. Enabling it again clears its memories, taps included,
and restarts it from zero, as after a core reset. Taps are cleared only this
way. Clearing ADAPT stops the updates of the frames that start after it
reaches the slice, and the update of each earlier frame still lands two
frames later (Duskwing datapath arithmetic, section 2.5).

6 Resets
===============================================================================

6.1 Core reset
-------------------------------------------------------------------------------

``rst_core_n`` is asserted asynchronously and released synchronously by a
two-stage synchronizer on ``clk_core``. Every branch of the synchronized reset
then passes two reset stations. The first is a trunk station beside the
synchronizer. The second is the branch's own station, one for each partition,
one for each residual monitor and its residual station, and one for each
region of the top's other ``clk_core`` registers.

Every partition's ``rst_n`` and the reset of every top register fall together
on the second ``clk_core`` edge after ``rst_core_n`` falls, and rise together
on the fourth edge after ``rst_core_n`` rises, the second after the
synchronizer's output. The top's registers leave reset on the fifth edge, and
each partition's registers, behind its own reset input register, on the sixth.

From the seventh cycle with ``rst_core_n`` low, every ``clk_core`` register has
returned to its reset value, all valid outputs are low, and no sample is
accepted. The register file keeps its values, except the window flags, and
AXI transfers go on. STATUS, MON_FLAGS and each monitor's result and WINDOWS
read 0 from the fifth edge after ``rst_core_n`` falls, and the results stay 0
after the reset until a window closes. Reads served on the first four edges
may return the values from before the reset. The holding register behind
MON_POWER_HI is in the AXI domain and keeps what the last MON_POWER_LO read
captured.

The core reset reaches the window flags from the reset station of the top's
east region. The flags of every monitor are cleared on every ``clk_axi`` edge
from the third ``clk_core`` edge after ``rst_core_n`` falls up to and
including the fourth edge after it rises, the first clearing edge being edge
3 or 4 by the phase of ``clk_axi``. A window seen on edge 1 or 2 of the reset
still sets its flags, and a MON_FLAGS read served after that edge and no later
than edge 4 returns them. WINDOWS returns to 0 between the clearing edges,
so the return sets no flag, and no window can close before the clearing ends.
After a core reset a flag is therefore set only by a window that closes after
the reset.

6.2 AXI reset
-------------------------------------------------------------------------------

``rst_axi_n`` is asserted asynchronously and released synchronously by a
two-stage synchronizer on ``clk_axi``. While it is low the slave accepts no
transfer (``axi_awready``, ``axi_wready`` and ``axi_arready`` low), drops any
response not yet taken (``axi_bvalid`` and ``axi_rvalid`` low), and every
register returns to its reset value. These outputs fall with ``rst_axi_n``
itself, before the next rising edge of ``clk_axi``, except in test mode, where
they follow their registers alone. CONTROL then reads 0, so every unit is
disabled as in section 5. The core datapath otherwise goes on, and the
monitors keep their results.

The window flags of every monitor are cleared on every ``clk_axi`` edge from
the first after ``rst_axi_n`` falls up to and including the second after it
rises, called R here, and MON_FLAGS reads 0 after the reset. On each of these
edges the register file also takes the station word's WINDOWS as the last one
seen, so that the windows from before the reset set no flag. A window seen on
R or earlier sets no flag, and a window seen after R sets READY k as usual.
In either phase of ``clk_axi`` that holds for a close on edge C = R - 1 or
later (section 4.3). MON_WINDOW returns to 0 with the reset, so a window can
still close up to 24 cycles after the first clearing edge, as after a write of
0, and it sets READY k if it is seen after R.

6.3 Lengths and initialization
-------------------------------------------------------------------------------

``clk`` must run, and ``clk_axi_en`` toggle, during a reset. After release a
unit that is enabled first clears its memories, and samples are ignored,
neither stored nor counted, until its initialization ends. The minimum reset
lengths and the initialization times after release are given in the
following table, in ``clk_core`` cycles.

========================================== ===================================
Item                                       Cycles
========================================== ===================================
rst_core_n low, minimum                    8
rst_axi_n low, minimum                     8 (four clk_axi edges)
core reset release to first accepted rx    2 + 2 + 1 + 1 + 1 + 64 - 2 = 69
core reset release to first accepted tx    2 + 2 + 1 + 1 + 256 - 1 = 261
AXI reset release to first AXI transfer    4 rising edges of clk_axi
enable write response to first accepted rx 1 + 1 + 1 + 64 - 2 = 65
========================================== ===================================

After a core reset the counts are the synchronizer (2), the two reset
stations (2) and the partition's reset input register (1). After an enable
they are the configuration station (1) and the unit's enable register (1),
which a slice also passes after a reset. Every count then adds one cycle of
the unit's control (1) and the memory clear (64 or 256), and takes off the
input registers that a sample passes before it is accepted (2 for rx, 1 for
tx). A sample at the pin in the cycle given is the first accepted, and one a
cycle earlier is ignored. A slice counts its reference samples (Duskwing
datapath arithmetic, section 2.1, j = 0) from the one in its reference input
register in the cycle in which its first rx can be in its receive input
register. The two reset stations delay the reset's fall and its rise alike,
so they add to the initialization times but not to the minimum length. After
an AXI reset the ready outputs rise with the third rising edge of clk_axi, so
the first transfer is taken at the fourth.

The remaining delays between events are given in the following table.

====================================================== =========================
Delay                                                  Cycles
====================================================== =========================
AXI write response to its effect in the core datapath  at most 24
rst_core_n falling to all valid outputs low            at most 7
cancelled sample at the pin to its monitor sum         at most 12
REF_EN write response to the first accepted tx sample  1 + 1 + 1 + 256 - 1 = 258
====================================================== =========================

Both resets together act as each alone, with the slave accepting its first
transfer after its own synchronizer. The window flags are cleared on every
``clk_axi`` edge on which either reset clears them. After both resets MON_FLAGS reads 0, and a
flag is set only by a window that closes after the core reset and is seen
after R (section 6.2).

7 Concurrent events
===============================================================================

The outcome wherever two requests can meet on one address or resource is
listed in the following table.

================================================ ==============================
Case                                             Outcome
================================================ ==============================
AXI read and write of one register, one cycle    served in turn (section 4.1)
configuration write while the unit runs          SLVERR, register unchanged
CONTROL write that disables a slice mid-frame    frame and pending update dropped
ADAPT cleared mid-frame                          update of that frame still done
transmit sample within nine cycles of the last   dropped
receive sample within 36 cycles of the last      dropped, no output
sample during initialization                     ignored, not counted
MON_POWER_LO read on edge C or C + 1 of a close  the old result, with its WINDOWS
MON_POWER_LO read on edge C + 2 or later         the new result, with its WINDOWS
MON_POWER_LO read in the first 4 edges of a      the result from before the
core reset                                       reset
MON_POWER_LO read from the fifth edge of a core  0, with WINDOWS 0
reset
MON_WINDOW written while a window runs           new W from the next sample
MON_WINDOW k written to 0 within 24 cycles       the window can still close and
before a close                                   set READY k, and MISSED k if
                                                 READY k was 1; no later window
window of monitor k seen on the edge of a        the new window returned,
MON_POWER_LO k read                              READY k 0, MISSED k set if
                                                 READY k was 1
second window of monitor k seen before any       MISSED k set, READY k stays 1
MON_POWER_LO k read
MON_FLAGS write of 1 to MISSED k on the edge     OKAY, MISSED k stays 1
that sets MISSED k
MON_FLAGS read on the edge that sets a flag      the flags before that edge
close seen on edge 1 or 2 of a core reset        flags set, read up to edge 4,
                                                 0 from the fifth edge
close seen on edge 3 or later of a core reset    no flag set
core reset released                              no window closes before the
                                                 flags' clear ends (section 6.1)
close seen on the first clk_axi edge of an AXI   no flag set
reset
close on edge R - 2 or earlier, R the second     no flag set
clk_axi edge after rst_axi_n rises
close on edge R - 1 or later of an AXI reset     READY k set on C + 2 or C + 3
core reset during an AXI transfer                transfer completes
AXI reset during a frame                         slice disabled (section 5)
================================================ ==============================
