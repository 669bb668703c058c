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
hclk               1      in          AHB clock, 200 MHz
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

Register bus
------------

The AHB slave passes each transfer to the core through a four-phase request
and acknowledge handshake. On the core side the bridge issues it on the
register bus, which is pipelined and has a fixed latency.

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
that answer. Only 32-bit accesses reach the bus.

Address map
-----------

Byte addresses. Every register is 32 bits wide, and bits not listed read 0
and ignore writes. Addresses not listed inside a unit's range read 0 and
ignore writes, with an OKAY response. Ranges not listed give ERROR.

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
                                              [13] swap_done
0x014    IRQ_ENABLE       RW      0           [13:8] enables for the sticky bits
0x018    CAPTURE_DELAY    RW      0           [9:0] feedback delay in slots
0x01C    LOOP_GAIN        RW      0x00004000  [15:0] I, [31:16] Q, Q2.14
0x020    STEP_SHIFT       RW      see adapt   [4:0] s
0x024    ERROR_SHIFT      RW      see adapt   [4:0] weighted error block shift
0x028    BASIS_SHIFT      RW      see adapt   [4:0] order 1, [9:5] order 3,
                                              [14:10] order 5
0x02C    UPDATE_CYCLES    RO      0           cycles of the last update, from its start
                                              to its end
=======  ===============  ======  ==========  ==========================================

``irq`` is high while any sticky status bit is set whose enable is set.

CFR stages (u_cfr0 at 0x100, u_cfr1 at 0x140)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=======  ===============  ======  ==========  ==========================================
Offset   Name             Access  Reset       Fields
=======  ===============  ======  ==========  ==========================================
0x00     THRESHOLD        RW      0x7FFF      [15:0] T, UQ1.15
0x04     THRESHOLD_SQ     RW      0xFFFFFFFF  [31:0] T*T, UQ2.30, written by software
0x08     PEAK_COUNT       RO/WC   0           peaks found, saturating; a write clears
0x0C     SKIP_COUNT       RO/WC   0           peaks skipped for want of a generator,
                                              saturating; a write clears
=======  ===============  ======  ==========  ==========================================

Pulse (u_pulse at 0x200)
^^^^^^^^^^^^^^^^^^^^^^^^

Tap h[k] is at 0x200 + 4k for k = 0 to 30, with I in bits 15:0 and Q in bits
31:16, Q1.15. All taps reset to 0.

Coefficients (u_dpd at 0x300)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Coefficient a(k, m) has index 4o + m, where o is 0, 1 and 2 for the orders
k = 1, 3 and 5. The active bank is at 0x300 + 4 * index and is read only,
and the shadow bank is at 0x340 + 4 * index. I is in bits 15:0 and Q in bits
31:16, Q2.14. Both banks reset to a(1, 0) = 1.0 (0x00004000) and all others
0. Indexes with m at or beyond MEMORY_TAPS read 0 and ignore writes.

SRAM windows
^^^^^^^^^^^^

The weight SRAM is at 0x400 + 4 * bin, with the weight in bits 15:0. The
predistorter input capture is at 0x800 + 4 * n and the feedback capture at
0xC00 + 4 * n. The SRAMs are not reset.
