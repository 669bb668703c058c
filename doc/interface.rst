Interface
=========

This chapter gives what is seen at the ports and in the registers, and the
outcome wherever two requests meet. It is written to verify from.

Ports
-----

All ports are on the south edge, on M5. West to east the groups are transmit
in, feedback, core clock and reset, transmit out, AHB, then test. Within each
stream the data bits alternate I and Q from the LSB (I0, Q0, I1, Q1 and so on).

=================  =====  ===  =====  =================================================
Port               Width  Dir  Clock  Function
=================  =====  ===  =====  =================================================
tx_in_tvalid       1      in   clk    transmit sample valid, phase 0 of a slot only
tx_in_tdata        32     in   clk    I in 15:0, Q in 31:16, Q1.15
fb_in_tvalid       1      in   clk    feedback sample valid, same phase as transmit
fb_in_tdata        32     in   clk    I in 15:0, Q in 31:16, Q1.15
clk                1      in          core clock, 1.0 GHz
rst_n              1      in          core reset, active low, asynchronous
tx_out_tvalid      1      out  clk    predistorted sample valid, one cycle per sample
tx_out_tdata       32     out  clk    I in 15:0, Q in 31:16, 0 while tx_out_tvalid is 0
hclk               1      in          AHB clock, at most 200 MHz
hresetn            1      in   hclk   AHB reset, active low, released on an hclk edge
hsel .. hwdata            in   hclk   AHB-Lite slave inputs
hrdata             32     out  hclk   read data
hreadyout          1      out  hclk   transfer done
hresp              1      out  hclk   0 OKAY, 1 ERROR
irq                1      out  hclk   level interrupt
scan_en            1      in          scan shift enable, 0 in functional mode
test_mode          1      in          test mode, 0 in functional mode
scan_in            16     in          scan chain inputs
scan_out           16     out         scan chain outputs
=================  =====  ===  =====  =================================================

AHB-Lite slave
--------------

The slave (``u_ahb``) runs on ``hclk`` and drives ``hrdata``, ``hreadyout``
and ``hresp`` from flip-flops. It supports single word transfers. A transfer
is taken when ``hsel``, ``hready`` and ``htrans`` NONSEQ or SEQ are sampled
together, and it is passed to the core when ``hsize`` is a word (3'b010) and
``haddr[1:0]`` is 0. Every beat of a burst is handled as a single transfer,
and ``hburst``, ``hprot`` and ``hmastlock`` are ignored.

=============================================  ===============================  ==========================================
Address phase                                  Response                         Data phase
                                                                                (``hclk``)
=============================================  ===============================  ==========================================
not selected, or ``htrans`` IDLE or BUSY       OKAY, no wait state              1
word, aligned                                  OKAY, or ERROR from the core     see below
``hsize`` other than word                      ERROR, nothing is done           2
``haddr[1:0]`` other than 0                    ERROR, nothing is done           2
any, while the core reset flag is set          ERROR, nothing is done           2 (3 or 4 right after ``hresetn``, see
                                                                                Bridge)
=============================================  ===============================  ==========================================

Wait states have ``hreadyout`` 0 and ``hresp`` 0. An ERROR takes two cycles:
``hresp`` is 1 in both, and ``hreadyout`` is 0 in the first and 1 in the
second. A master may leave its next address phase on the bus during an ERROR.
It is sampled at the end of the second cycle and handled as usual.

A transfer passed to the core waits for the bridge, so its length depends on
the phase of ``hclk`` against ``clk`` and on when the synchronizers resolve.
The data phase takes these numbers of ``hclk`` cycles:

===================================================  =========  ===========
Transfer passed to the core                          Usual      Longest
===================================================  =========  ===========
read, after an idle cycle                            6          8
write, after an idle cycle                           7          9
added directly after another transfer to the core    1          3
added for the first transfer after ``hresetn``       1          1
added when the core answers ERROR                    1          1
===================================================  =========  ===========

A request is raised only when the previous acknowledge has been seen low,
which is what delays a transfer that directly follows another one or the
first one after ``hresetn``.

While ``hresetn`` is low the slave drives ``hreadyout`` 1 and ``hresp`` 0
from the first ``hclk`` edge of the reset. It takes a transfer whose address
phase is sampled on the first edge at which ``hresetn`` is high again.

Bridge
------

The bridge carries a transfer from ``hclk`` to ``clk`` with a four-phase
handshake. The request, the acknowledge, the core reset flag and ``irq``
each pass a two-flop synchronizer. Address, write flag, write data, read
data and error sit in hold registers that do not change while the other side
samples them, so they cross without synchronizers.

=====  =========  ================================================================
Step   Domain     Action
=====  =========  ================================================================
1      hclk       address phase taken, address and write flag loaded into hold
                  registers
2      hclk       a write loads its data in the first cycle of the data phase
3      hclk       the request is raised one cycle after the last hold register
                  was loaded, once the acknowledge is seen low
4      clk        the request is seen rising, ``bus_request`` is issued with a
                  copy of the hold registers
5      clk        five cycles later read data and error are loaded into the
                  response hold registers, and the acknowledge is raised
6      hclk       the acknowledge is seen, the request is dropped, ``hrdata``
                  is loaded and the response is given
7      clk        the request is seen low, the acknowledge is dropped
8      hclk       the acknowledge is seen low, the next request may be raised
=====  =========  ================================================================

None of the hold registers is reset. The ``hclk`` side loads its own only for
a transfer that it has taken, and ``hresetn`` plays no part in their load
enables. The ``clk`` side loads its response registers only when it takes a
response, so a core reset cannot change an answer that the slave is about to
pick up.

The core side takes a request only if it has seen the request low since it
took the previous one. At the end of a core reset it counts the request as
having been high, so a request that is already high then is never taken. The
acknowledge is raised only if the request stayed high from the moment it was
taken until the response. A request withdrawn by ``hresetn`` is still
performed, but it is not acknowledged.

The core reset flag is a ``clk`` flip-flop that is 1 while the core is in
reset. The slave sees it within one ``clk`` and three ``hclk`` cycles of the
core reset beginning (16 ns), and sees it clear as long after the core reset
ends, which is two ``clk`` cycles after ``rst_n`` rises. ``hresetn`` clears
the slave's copy, so during a core reset it is seen again from the third
``hclk`` edge at which ``hresetn`` is high. A transfer taken on the first two
of those edges gets its ERROR after one or two wait states: four cycles, or
three for a read on the second edge.

Register bus
------------

On the core side the bridge issues each transfer on the register bus, which
is pipelined and has a fixed latency.

================  =====================================================
Cycle             Event
================  =====================================================
t                 the bridge drives ``bus_request`` for one cycle
t + 1             the bus decodes the address range and registers the
                  select, write flag, word address and write data
t + 4             the selected unit drives read data and error for one
                  cycle, registered; every unit drives 0 otherwise
t + 5             the bus has ORed the responses into a register, and the
                  bridge takes them
================  =====================================================

A unit sees ``bus_request`` (already qualified by its address range),
``bus_write``, ``bus_address`` (word offset inside its range) and
``bus_write_data`` in one cycle, and answers ``bus_read_data`` and
``bus_error`` exactly three cycles later. A write takes effect no later than
that answer. Only 32-bit accesses reach the bus. For an address in no unit's
range the bus itself gives the error at t + 5, and no unit sees the access.

Address map
-----------

Byte addresses. Every register is 32 bits wide, and bits not listed read 0
and ignore writes. Writes to read-only registers are ignored, with an OKAY
response, except in the active coefficient bank (see below). Addresses not
listed inside a unit's range read 0 and ignore writes, with an OKAY response.
Ranges not listed (0x180 - 0x1FF and 0x280 - 0x2FF) give ERROR.

===============  ============  ==================================================
Range            Unit          Contents
===============  ============  ==================================================
0x000 - 0x0FF    u_ctrl        control and status
0x100 - 0x13F    u_cfr0        threshold and counters of stage 0
0x140 - 0x17F    u_cfr1        threshold and counters of stage 1
0x200 - 0x27F    u_pulse       cancellation pulse, 31 taps
0x300 - 0x3FF    u_dpd         active and shadow coefficient banks
0x400 - 0x7FF    u_adapt       per-bin weight SRAM window
0x800 - 0xBFF    u_capture     predistorter input capture SRAM window
0xC00 - 0xFFF    u_capture     feedback capture SRAM window
===============  ============  ==================================================

Control and status (u_ctrl)
^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  ===============  ======  ==========  ==========================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==========================================
0x000    ID               RO      0x4B445044  block identifier
0x004    CONFIG           RO      taps        [3:0] MEMORY_TAPS
0x008    CONTROL          RW      0           [0] cfr0_bypass, [1] cfr1_bypass,
                                              [2] dpd_bypass, [3] adapt_enable
0x00C    COMMAND          WO      0           [0] capture, [1] swap, [2] relock,
                                              [3] update; reads 0
0x010    STATUS           RO/W1C  0           live: [0] phase_locked, [1] capture_busy,
                                              [2] update_busy, [3] swap_pending;
                                              sticky, write 1 to clear: [8] phase_error,
                                              [9] capture_done, [10] capture_invalid,
                                              [11] update_done, [12] command_rejected,
                                              [13] swap_done, [14] output_clipped
0x014    IRQ_ENABLE       RW      0           [14:8] enables for the sticky bits
0x018    CAPTURE_DELAY    RW      0           [9:0] feedback delay in slots
0x01C    LOOP_GAIN        RW      0x00004000  [15:0] I, [31:16] Q, Q2.14
0x020    STEP_SHIFT       RW      26          [4:0] s
0x024    ERROR_SHIFT      RW      10          [4:0] weighted error block shift
0x028    BASIS_SHIFT      RW      0x2905      [4:0] order 1, [9:5] order 3,
                                              [14:10] order 5
0x02C    UPDATE_CYCLES    RO      0           [23:0] clk cycles of the last update, from
                                              its start to its end, saturating
0x030    CLIP_COUNT       RO/WC   0           [15:0] transmit-out samples clipped by the
                                              predistorter since the last clear,
                                              saturating at 0xFFFF; a write clears
=======  ===============  ======  ==========  ==========================================

``irq`` is high while any sticky status bit is set whose enable is set. It
is registered on ``clk`` one cycle after STATUS and passes a two-flop
``hclk`` synchronizer, so the pin changes on the second or third ``hclk``
edge after STATUS changes (1.2 to 2.2 ``hclk`` periods).

Commands and status
^^^^^^^^^^^^^^^^^^^

A write to COMMAND turns each bit that is 1 into a one-cycle pulse to the
units, and the bits are taken in the order capture, update, swap, relock.

===========  ================================================================
Command      Action
===========  ================================================================
capture      starts a capture, refused while a capture or an update runs
update       starts an update on the current capture contents, refused while
             a capture or an update runs
swap         sends the predistorter a swap pulse, which copies the shadow bank into
             the active bank at its next sample boundary (predistorter chapter,
             Swap). swap_done reads 1 from the pulse cycle s on, and the copy
             ends in s + 2 to s + 5. A swap during an update is held (Where
             requests meet).
relock       releases the phase lock at once
===========  ================================================================

A refused command is ignored and sets command_rejected. A capture or an
update runs from the cycle its start is issued to the cycle its end is
reported, and STATUS capture_busy and update_busy show exactly that span.

When a capture ends, capture_done is set. If the capture is not valid,
capture_invalid is set as well. If it is valid and CONTROL adapt_enable is 1,
an update starts in the next cycle. When an update ends, update_done is set
and UPDATE_CYCLES takes the number of ``clk`` cycles from its start to its
end. Every off-phase valid that is dropped sets phase_error.

A transmit-out sample is clipped when the narrowing of its I or Q part in
the predistorter saturated, which the predistorter chapter defines. It is
counted in CLIP_COUNT and sets output_clipped in the cycle it enters the
output registers, one cycle before it appears on ``tx_out_tdata``. Empty
slots are never counted. Samples that the predistorter passes in bypass
(CONTROL dpd_bypass) are not counted either, because bypass gives the input
sample exactly and its narrowing therefore cannot saturate. There is no
separate bypass condition in the count. A write of any value to CLIP_COUNT
clears it. CLIP_COUNT, output_clipped and its enable return to 0 with the
core reset (``rst_n``) and keep their values through ``hresetn``.

A sticky bit that is set and cleared in the same cycle stays set, so no event
is lost.

CFR stages (u_cfr0 at 0x100, u_cfr1 at 0x140)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  ===============  ======  ==========  ==========================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==========================================
0x00     THRESHOLD        RW      0x7FFF      [15:0] T, UQ1.15
0x04     THRESHOLD_SQ     RW      0xFFFFFFFF  [31:0] T*T, UQ2.30, written by software
0x08     PEAK_COUNT       RO/WC   0           [31:0] peaks found, saturating at
                                              0xFFFFFFFF; a write clears
0x0C     SKIP_COUNT       RO/WC   0           [31:0] peaks skipped for want of a
                                              generator, saturating at 0xFFFFFFFF; a
                                              write clears
=======  ===============  ======  ==========  ==========================================

Pulse (u_pulse at 0x200)
^^^^^^^^^^^^^^^^^^^^^^^^

Tap h[k] is at 0x200 + 4k for k = 0 to 30, with I in bits 15:0 and Q in bits
31:16, Q1.15. All taps reset to 0.

Coefficients (u_dpd at 0x300)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Coefficient a(k, m) has index 4o + m, where o is 0, 1 and 2 for the orders
k = 1, 3 and 5. The active bank is at 0x300 + 4 * index and is read only,
and a write to it gets ERROR. The shadow bank is at 0x340 + 4 * index. I is
in bits 15:0 and Q in bits 31:16, Q2.14. Both banks reset to a(1, 0) = 1.0
(0x00004000) and all others 0. Indexes with m at or beyond MEMORY_TAPS read 0
and ignore writes.

SRAM windows
^^^^^^^^^^^^

The weight SRAM is at 0x400 + 4 * bin, with the weight in bits 15:0. The
predistorter input capture is at 0x800 + 4 * n and the feedback capture at
0xC00 + 4 * n. The SRAMs are not reset.

Where requests meet
-------------------

The outcome where two requests meet on one register, memory or the bridge is
given below. Where the order is free, either order can occur, and each
request is performed whole.

+----------------------------------+----------------------------------------------------+
| Case                             | Outcome                                            |
+==================================+====================================================+
| AHB write to the shadow bank     | ERROR, the write is not performed. A read is       |
| while an update runs             | answered OKAY with the value held at that moment,  |
|                                  | and its order against the engine's writes is free. |
+----------------------------------+----------------------------------------------------+
| swap command while an update     | held, and STATUS swap_pending is 1. The swap is    |
| runs, or in the cycle an update  | issued in the first cycle in which update_busy is  |
| is started                       | 0 (N + 1 of the update schedule), and swap_done is |
|                                  | set at the end of that cycle. Its pulse reaches    |
|                                  | the predistorter in N + 2, so the first sample     |
|                                  | computed with the new bank is the first whose      |
|                                  | cycle t + 11 is N + 4 or later. A second swap      |
|                                  | command while one is pending is merged with it.    |
+----------------------------------+----------------------------------------------------+
| capture or update command while  | ignored, and command_rejected is set. Capture and  |
| a capture or an update runs      | update in one COMMAND write start the capture and  |
|                                  | refuse the update.                                 |
+----------------------------------+----------------------------------------------------+
| update command in the cycle a    | refused, because the capture still runs in that    |
| capture ends                     | cycle. A valid capture with adapt_enable set       |
|                                  | starts its own update.                             |
+----------------------------------+----------------------------------------------------+
| AHB access to a capture window   | ERROR. A write is not performed and a read returns |
| (0x800 - 0xFFF) while a capture  | no data. Outside these spans the access is         |
| or an update runs, or to the     | answered OKAY, also in the first cycle after the   |
| weight window (0x400 - 0x7FF)    | unit goes idle.                                    |
| while an update runs             |                                                    |
+----------------------------------+----------------------------------------------------+
| pulse tap or threshold write     | the register is written at once. Which sample      |
| while pulses are in flight       | first uses the new value is given in the           |
|                                  | CFR chapter.                                       |
+----------------------------------+----------------------------------------------------+
| STATUS write 1 to clear in the   | the bit stays set                                  |
| cycle an event sets the same bit |                                                    |
+----------------------------------+----------------------------------------------------+
| STATUS write 1 to clear          | output_clipped stays set, as for the other sticky  |
| output_clipped in the cycle a    | bits                                               |
| clipped sample is counted        |                                                    |
+----------------------------------+----------------------------------------------------+
| CLIP_COUNT write in the cycle a  | CLIP_COUNT is 1 afterwards. The clear comes first  |
| clipped sample is counted        | and the sample is counted after it, so no sample   |
|                                  | is lost.                                           |
+----------------------------------+----------------------------------------------------+
| STATUS read in the cycle an      | order free                                         |
| event sets a bit                 |                                                    |
+----------------------------------+----------------------------------------------------+
| CLIP_COUNT read in the cycle a   | order free                                         |
| clipped sample is counted        |                                                    |
+----------------------------------+----------------------------------------------------+

Resets during a transfer
^^^^^^^^^^^^^^^^^^^^^^^^

A reset of either domain never performs a transfer twice or in part. A
transfer that a core reset overlaps is performed at most once, and only
before that reset, never on the registers that the reset has just cleared.

+----------------------------------+----------------------------------------------------+
| Case                             | Outcome                                            |
+==================================+====================================================+
| ``rst_n`` falls before the core  | ERROR. Performed at most once, before the reset.   |
| raises the acknowledge of a      |                                                    |
| transfer                         |                                                    |
+----------------------------------+----------------------------------------------------+
| ``rst_n`` falls after the core   | performed once, before the reset. OKAY if the      |
| raised the acknowledge, before   | slave sees the acknowledge before the reset flag,  |
| the slave has seen it            | ERROR otherwise (also when it sees both in the     |
|                                  | same cycle). Read data is not changed by the       |
|                                  | reset.                                             |
+----------------------------------+----------------------------------------------------+
| transfer taken while the slave   | two-cycle ERROR, nothing is done                   |
| sees the core reset flag         |                                                    |
+----------------------------------+----------------------------------------------------+
| transfer taken in the first      | performed as usual                                 |
| cycle after the flag clears      |                                                    |
+----------------------------------+----------------------------------------------------+
| ``hresetn`` before the request   | the transfer is lost, nothing is done              |
| of a transfer is raised          |                                                    |
+----------------------------------+----------------------------------------------------+
| ``hresetn`` after the request    | performed exactly once by the core and not         |
| was raised                       | acknowledged. The master, in reset too, sees no    |
|                                  | response.                                          |
+----------------------------------+----------------------------------------------------+
| transfer taken in the first      | performed as usual, its request waits for the      |
| cycle after ``hresetn`` rises    | acknowledge to be seen low                         |
+----------------------------------+----------------------------------------------------+
| both resets                      | as each alone                                      |
+----------------------------------+----------------------------------------------------+

The minimum reset lengths in the specification's table of resets are what
these outcomes rest on.
