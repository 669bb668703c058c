Run 04: clock tree on the run 03 placement
==========================================

``flow/cts.tcl`` on the run 03 database (commit ``0fc4a33``, 8 threads,
25 min, 4.3 GB peak). The stage clones still-critical broadcast registers,
takes the six SRAM clock pins off the tree, places a root buffer for each
clock 30 um from its pin toward the centre of its loads, builds the register
tree with leaf clusters of 16 within 20 um and level balancing, hangs each
SRAM pin on its own leaf buffer, pads early gated branches, reads both SDCs
again with ``clock_tree_built`` set, and repairs.

The stage's own lines:

.. code-block:: text

   clk root buffer at 92.0 24.1 um, 5401 loads centred at 110.7 49.1 um
   hclk root buffer at 143.0 1.7 um, 17 loads centred at 170.0 3.2 um
   Total number of Buffers Inserted: 1687.   (BUFx12f 1455, BUFx8 500 used)
   balance: 191 pad buffers
   [INFO RSZ-0032] Inserted 4820 hold buffers.

Register duplication (``runs/04_duplication.csv``, written by
``flow/duplicate.tcl``) found one register in ``u_cfr0``, ``u_cfr1`` or
``u_dpd`` that drives eight loads or more with under 20 ps of output slack:
``u_cfr1.gen_generator[3].u_generator.operand_a[5]_reg``, cloned into two
copies, fanout 9 before and 5 after, output slack 19.6 ps before and
57.6 ps after.

Slack at placement parasitics with the tree propagated (ps):

=========  ==========  ==========
Scene      Setup WNS   Hold WNS
=========  ==========  ==========
func SS    +0.1        +10.0
func FF    +234.3      +5.6
shift SS   +1,629.7    +10.0
shift FF   +1,804.2    +5.6
=========  ==========  ==========

Clock arrival at the register clock pins, slow corner (ps), as the port
budgets count it:

=====  ======  ======  ======  ======  ======  ======================
Clock  Sinks   Min     Mean    Max     Spread  Port registers off mean
=====  ======  ======  ======  ======  ======  ======================
clk    13,838  556.4   598.3   618.5   62.1    8.0 (110 registers)
hclk   89      649.6   658.5   764.0   114.4   8.9 (85), shift mode
=====  ======  ======  ======  ======  ======  ======================

In the functional mode the hclk minimum reads -1,736 ps: that sink is the
lockup latch, which opens on the falling edge, and the figure is that edge
less half the 5 ns period. It pulls the functional hclk mean down by about
27 ps, so the functional port-register offset of 35.6 ps overstates the
real one. The SRAM clock pins arrive 30 to 53 ps after the clk mean (629 to
652 ps): the balancing loop only pads early branches, and the SRAM leaf
buffers are late, not early.

Diagnosis and what follows from it:

* Setup is at the repair's floor (+0.1 ps) before routing; the global-route
  check allows 25 ps of setup miss before detailed routing.
* Hold needed 4,820 buffers, 4.4% of area, against 6,342 endpoints found
  failing after the tree. The worst before repair was -106 ps at
  ``u_ahb.bridge_write_data[17]_reg/D``, an hclk register whose data comes
  from ``hwdata`` with a zero minimum input delay at the mean arrival.
* The balancing loop still padded eight buffers in each of its last three
  passes without converging: some padded branch does not move its own
  measure. The spread of 62 ps at SS is within what the tree allows, so the
  loop is left as it is for this pass and listed as a weakness.
