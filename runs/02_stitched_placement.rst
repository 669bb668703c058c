Run 02: placement with the pipelined engine and stitched scan chains
====================================================================

This run followed run 01 with the adaptation datapath pipelined once more
(``8a9e113``) and with placement split in two stages (``301c2a9``): global
placement, legalized at once, then the 16 scan chains stitched by location,
then repair and legalization. scan_out now passes an AND with scan_en, so
the port holds 0 in functional mode as the RTL ties it.

==========================  ===============  ===============
Figure                      Run 01           Run 02
==========================  ===============  ===============
synthesized cells           100,364          101,117
starting utilization        53.90%           53.92%
core                        254.88 x 127.44  257.04 x 128.52
placed cells                99,238           100,489
func setup WNS, SS          +0.5 ps          +7.6 ps
func setup WNS, FF          +344.5 ps        +299.5 ps
hold, ideal clocks, FF      -15.6 ps         -11.8 ps
shift setup WNS, SS         +4,839.9 ps      +1,763.5 ps
SLVT share                  7.7%             7.1%
==========================  ===============  ===============

The worst functional paths are now spread over the units instead of lying
in the engine alone:

.. code-block:: text

   u_adapt.u_datapath.read_q[32]_reg -> u_adapt.u_datapath.sum_low_q[15]_reg    6.7
   u_cfr0.u_scaler.rsqrt[6]_reg -> u_cfr0.u_scaler.u_ratio.partials[41]_reg      8.3
   u_dpd.u_basis.u_square.carry[11]_reg -> u_dpd.u_basis.power_rounded[31]_reg  8.9

Repair stops once every endpoint meets, so these small positive slacks are
the repair's floor and not the logic's depth. Shift setup fell because the
stitched chains now give real shift paths, and scan_en reaches its 13,900
loads through a chain of repair buffers (still 1.76 ns to spare at 100 MHz).

The floorplan check first failed on this database because it followed
scan_en through at most 40 repair buffers. The limit was raised, since the
loop ends at the port or at a cell that is not a buffer anyway.

An early sign-off on the globally placed database then failed the
``constrained`` check: the 16 scan_in ports now reached the chain heads in
functional mode without an input delay, and the locked limits give them no
budget there. The chain heads take scan_in through an AND with scan_en
(``4d6fd8c``), so in functional mode the port reaches nothing.
