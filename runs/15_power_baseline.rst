Run 15: where the power of release 1.2 goes
===========================================

Release 1.2 (run 14, commit ``de82804``) was signed off at 45.71 mW at TT
on the bench's workload. That figure is the power of every leaf instance,
from the final layout, the TT parasitics and the toggle rate and duty of
every pin in the workload simulation, plus the specification's fixed SRAM
allowance (2.5 mW for each fakeram_256x64 and 1.5 mW for each
fakeram7_256x32, 12.0 mW for the six). Run 15 splits it by unit and by kind
of power, to show what the clock gating achieves and where power is spent
on registers that hold their value.

Method
------

``make power-table`` at ``8d2a19a``, with ``SIGNOFF_DIR`` set to release
1.2's sign-off folder, runs ``scripts/power_table.tcl`` on that folder's layout, TT SPEF and
activity, then ``scripts/power_table.py``, which writes the tables below.
The Liberty set is the sign-off's: the platform's TT libraries of the three
threshold flavours and the sign-off folder's two SRAM models. Every one of
the 560,963 instances came out with the sign-off's internal, switching and
leakage power to the last digit, so the table adds up to 33.714 mW, and
45.714 mW with the allowance.

The SEQ libraries are the platform's own. The sign-off folder holds a copy
of them in which the ``when`` of the clock gates' GCLK timing arcs is
removed; the copy gives the same instance table to the byte, because no
power group changes. The SRAM models are read from the sign-off folder
because the platform's declare the ``rd_out`` arcs ``rising_edge``, under
which OpenSTA drops the activity of the 612 pins that the read data drives
(the script stops on that). The sign-off's copies declare them
``combinational``.

The columns are found as follows:

* Register clock pins is each register's internal power with the toggle
  rate of every pin but CLK set to zero. The duty of those pins is kept,
  because the CLK pin's energy is weighted by the states of D, SE, SI and
  QN.
* Register data is the rest of the register's internal power (the D, SE
  and SI input groups and the CLK to QN output groups) and the switching
  power of its output net.
* Combinational is the internal and switching power of every other
  standard cell of the unit.
* Clock tree holds the unit's own clock gates and its share of the 2,055
  shared clock-tree cells (``clkbuf_*``, ``delaybuf_*``, ``clock_pad*``,
  the root buffers and the SRAM clock buffers). Each such cell is shared
  out to the units of the registers and SRAMs below it, in proportion to
  their number, and its leakage goes to the leakage column in the same way.
* SRAM (Liberty) is the dynamic power of the six SRAM models. The fixed
  allowance comes on top.

The AHB and control units are grouped by what they do. Stream ports are
u_input and u_output, the registers at the transmit and feedback inputs and
at the output. Control is u_ctrl, u_bus and u_rst_sync, the register file,
the register bus and the reset synchronizer, all on clk. AHB is u_ahb, the
slave on hclk, and u_bridge, which carries its requests into clk. The top
level holds the placement repair buffers (``place*``, 4,096 cells,
1.508 mW), the hold buffers (``hold*``, 13,398 cells, 0.635 mW), the ECO's
patch and scan-link buffers (0.026 mW) and the scan lock-up latch.

Power by unit
-------------

Power in mW at TT with the workload activity:

======================  ===================  =============  =============  ==========  ==============  =======  ======
Row                     Register clock pins  Register data  Combinational  Clock tree  SRAM (Liberty)  Leakage  Total
======================  ===================  =============  =============  ==========  ==============  =======  ======
u_cfr0                  2.162                0.547          1.477          1.959       0.000           0.054    6.198
u_cfr1                  2.181                0.554          1.362          2.039       0.000           0.056    6.192
u_pulse                 0.083                0.000          0.000          0.252       0.000           0.005    0.341
u_dpd                   1.878                1.071          3.073          1.683       0.000           0.012    7.717
u_capture               0.052                0.004          0.006          0.113       0.000           0.001    0.176
u_adapt                 1.177                0.540          1.323          1.038       0.000           0.021    4.098
stream ports            0.072                0.042          0.055          0.077       0.000           0.001    0.247
control                 0.195                0.003          0.004          0.282       0.000           0.002    0.488
AHB                     0.019                0.002          0.001          0.080       0.000           0.001    0.103
SRAM macros             0.000                0.000          0.000          0.029       5.181           0.773    5.984
top level               0.000                0.000          2.159          0.001       0.000           0.008    2.169
total                   7.819                2.763          9.461          7.554       5.181           0.935    33.714
clock-tree cells alone                                                     7.377                       0.011    7.387
======================  ===================  =============  =============  ==========  ==============  =======  ======

With the SRAM allowance of 12.000 mW the total is 45.714 mW, the sign-off
figure. The last row is the shared clock-tree cells before they are shared
out, and is contained in the rows above. The unit clock gates add 0.177 mW
to it. Every shared clock-tree cell has a register or an SRAM below it.

Clock gating
------------

A register is behind a gate when a clock gate lies on its clock path, which
is followed back from the CLK pin through buffers, inverters and clock gates
to the clock port. The clock duty is the CLK pin's rising edges per cycle of
its clock (clk at 1 GHz, and hclk at 200 MHz for the 88 registers of u_ahb
and the lock-up latch). Edges that load is the output's toggles per rising
CLK edge, summed over the unit.

============  =====  =============  ===============  ===============
Unit          Flops  Behind a gate  Mean clock duty  Edges that load
============  =====  =============  ===============  ===============
u_cfr0        3242   48.3 %         55.5 %           12.3 %
u_cfr1        3242   48.3 %         55.6 %           12.0 %
u_pulse       1095   94.1 %         6.1 %            0.0 %
u_dpd         2345   36.2 %         68.1 %           28.7 %
u_capture     199    79.9 %         20.9 %           0.7 %
u_adapt       3187   99.3 %         31.0 %           20.5 %
stream ports  110    60.0 %         55.1 %           27.8 %
control       347    57.9 %         45.2 %           0.6 %
AHB           176    85.8 %         15.7 %           3.3 %
top level     1      0.0 %          100.0 %          0.2 %
all           13944  62.8 %         46.9 %           17.1 %
============  =====  =============  ===============  ===============

The SRAMs are clocked through their unit's clock gate. The chip enable and
write enable duties are the share of clk cycles with ``ce_in`` and
``we_in`` high:

===============================  ===============  ==========  ================  =================
SRAM                             Cell             Clock duty  Chip enable duty  Write enable duty
===============================  ===============  ==========  ================  =================
``u_adapt.u_ram_err.u_macro``    fakeram_256x64   43.6 %      4.5 %             0.6 %
``u_adapt.u_ram_fft_a.u_macro``  fakeram_256x64   43.6 %      36.3 %            18.2 %
``u_adapt.u_ram_fft_b.u_macro``  fakeram_256x64   43.6 %      36.3 %            18.2 %
``u_adapt.u_ram_wgt.u_macro``    fakeram7_256x32  43.6 %      1.3 %             0.6 %
``u_capture.u_ram_fb.u_macro``   fakeram7_256x32  8.7 %       6.5 %             0.6 %
``u_capture.u_ram_x.u_macro``    fakeram7_256x32  8.7 %       6.5 %             0.6 %
===============================  ===============  ==========  ================  =================

Registers that hold
-------------------

A register group is a register name with its bit and generate indices
replaced by ``[*]``. Its power while holding is the clock-pin power of its
registers times the share of their clock edges that load no new value. Over
every register that comes to 6.520 mW of the 7.819 mW clock-pin power. The
ten largest groups:

================================================================  =====  ==========  ===============  ============
Register group                                                    Flops  Clock duty  Edges that load  Holding (uW)
================================================================  =====  ==========  ===============  ============
``u_cfr0.gen_generator[*].u_generator.u_multiplier.partials[*]``  332    100.0 %     4.9 %            391.7
``u_cfr1.gen_generator[*].u_generator.u_multiplier.partials[*]``  332    100.0 %     8.3 %            373.9
``u_cfr0.gen_generator[*].u_generator.part[*]``                   132    100.0 %     5.1 %            156.7
``u_dpd.g_tap[*].u_tap.g_order[*].u_multiplier.carry[*]``         174    100.0 %     26.1 %           152.9
``u_cfr0.gen_generator[*].u_generator.product[*]``                128    100.0 %     5.6 %            149.0
``u_cfr1.gen_generator[*].u_generator.part[*]``                   132    100.0 %     8.5 %            148.2
``u_dpd.g_tap[*].u_tap.g_order[*].u_multiplier.sum[*]``           192    100.0 %     34.7 %           147.0
``u_cfr1.gen_generator[*].u_generator.product[*]``                128    100.0 %     9.5 %            141.6
``u_dpd.g_tap[*].u_tap.g_order[*].u_multiplier.digits[*]``        144    100.0 %     24.1 %           128.8
``u_cfr1.u_scaler.u_ratio.partials[*]``                           79     100.0 %     0.2 %            99.6
================================================================  =====  ==========  ===============  ============

Reading
-------

The largest avoidable power is in registers clocked on every cycle while
they hold their value. Of the 6.52 mW of clock-pin power spent on edges that
load nothing, 5.27 mW is in the 5,188 registers behind no gate, nearly all
in u_cfr0 (1.79 mW), u_cfr1 (1.80 mW) and u_dpd (1.28 mW), and the ten groups
above, the multiplier pipelines of the CFR pulse generators, of the DPD
taps and of u_cfr1's peak scaler, account for 1.89 mW of it. The clock tree that feeds them runs every
cycle too: only 1.47 mW of the 7.39 mW of shared clock-tree cells lies below
a clock gate. Next come the SRAM clocks. The SRAM models charge the same
energy on every clock edge, whether ``ce_in`` is high or not, and the four
SRAMs of u_adapt are clocked on 43.6 % of cycles while ``u_ram_err`` and
``u_ram_wgt`` are enabled on 4.5 % and 1.3 %. Clocking each SRAM only when it
is enabled would remove about 2.7 mW of the 5.18 mW in the models, although
whether the macros spend that energy depends on the models and not on the
specification's allowance, which is fixed. The placement repair buffers at
the top level take 1.51 mW, which the table does not trace to the units
whose nets they buffer.

Not checked
-----------

The split of a register's internal power is exact in OpenSTA's model. A
trace of the tool's power computation on one register of u_cfr0 showed that
the pass without data activity keeps all 28 state-weighted CLK groups
(1.2094 uW) and drops only the D, SE and SI input groups and the CLK to QN
groups. The state weights themselves assume independent duties on D, SE,
SI and QN. Power while holding is an estimate: it takes the same clock-pin
energy for an edge that loads and one that holds, while the Liberty tables
give 2.2e-16 to 3.1e-16 J per edge and supply pin, depending on the state. The clock tree is
shared out by the number of sinks, not by their load or their clock duty,
so a cell above a gate counts a gated sink the same as an ungated one. The
SPEF leaves 67 drivers without parasitics. They were not looked at, and
since the sign-off's instance figures are reproduced exactly, the sign-off
read the SPEF the same way. Only TT and the functional
workload were run. No other corner, the shift mode or another workload was
run, and the savings above were not tried in the RTL.

``make power-table`` took 123 s (OpenROAD 115 s on 3 threads, 2.8 GB peak).
