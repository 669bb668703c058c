Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each finding below was
shown with a failing case, the plan was fixed, and the last column names the
test or run that covers the fix. Run names are those of the top-level
testbench (``+test=NAME``) and of the sign-off groups.

==== =========================================== ======== ============================================= ==========================================
Item Failing case                                Severity Fix                                           Covered by
==== =========================================== ======== ============================================= ==========================================
R1   A peak needs 25 to 28 cycles of arithmetic  high     Scaler runs on every sample above threshold,  ``workload`` latency figure (goal
     after the look-ahead, so a 78-cycle stage            table-only 1/abs(x), pipelined. Stage           bench_latency_cycles) on RTL and on the
     gives 198 to 212 cycles in all.                      budgeted at 84 cycles from a written          routed netlist, and the CFR schedule
                                                          schedule, total planned at 194.               table.
R2   Update with two taps comes to about 19,100  high     DIF FFT with the dot product in the last      ``workload`` and ``update`` runs,
     cycles against 18,000.                               stage, 18-bit stored spectra, basis formed    figure update_cycles (goal
                                                          on single multipliers and overlapped.         update_time_ratio).
R3   Feedback rotated by 120 degrees makes       high     Complex loop-gain correction g in the error   ``converge`` run and the model's tests.
     every update diverge.                                pass, e = g*fb - x.
R4   An AHB write during a core reset waits,     high     Core reset state passed to hclk, transfers    ``reset_core`` run.
     then is performed on the freshly reset               get ERROR while it is set, the core acts
     register and answered OKAY.                          only on a request that rises after reset.
R5   The first transfer after hresetn is lost    high     The slave uses hresetn directly, timed as an  ``reset_ahb`` run (access in the first
     behind a two-flop synchronizer but                   AHB input.                                    cycle after release).
     answered OKAY.
R6   A core reset in the acknowledge window      medium   Hold registers without reset, and a transfer  ``reset_core`` run, reads and writes.
     returns the reset value of the read-data             overlapped by a core reset ends with ERROR.
     hold register with OKAY.
R7   Clock gates block resets and SRAM window    high     Every gate enable includes the reset and any  Four-state reset simulation, gatesim from
     accesses while a unit is idle.                       pending access to its unit.                   random starts, ``windows`` run.
R8   scan_en held at 1 in shift leaves every     medium   In shift only test_mode is held; scan_en is   Sign-off hold in shift at the fast corner,
     gated register's shift hold unrepaired.              a timed input.                                scan shift simulation.
R9   Phase lock only at reset: an upstream       medium   Relock after 50 empty slots and on command;   ``phase`` run.
     restart on another phase drops every                 a capture that lost feedback is invalid.
     sample until rst_n.
R10  A flat top gives two peaks or none.         medium   Peak where p(n) > p(n-1) and p(n) >= p(n+1).  ``peaks`` run and the model's tests.
R11  Peaks two samples apart collide on a        medium   Scaler pipelined per sample, no shared        ``peaks`` run (dense peaks).
     shared scaler multiplier.                            multiplier between peaks.
R12  A 25 fF SRAM clock pin on a register leaf   medium   Each SRAM clock pin gets its own leaf buffer  Sign-off clocks group and the skew and
     raises its slew over 60 ps.                          balanced with the register tree.              insertion report.
S1   The core-reset flag, asserted at once into  high     The flag passes both edges through two        ``reset_core`` run; minimum rst_n length
     hclk, can split the slave's state and                ordinary hclk flip-flops before any logic     includes the delay.
     answer OKAY for a lost write.                        uses it.
S2   hresetn falling during a write's data       high     Address and data are loaded first, and the    ``reset_ahb`` run.
     phase can raise the request with partly              request rises one hclk later only if hresetn
     loaded write data.                                   is still high.
S3   The update does not say whether it starts   medium   Each update reads and writes the shadow       ``conflicts`` run, two updates without a
     from the active or the shadow coefficient.           coefficient, so gradients accumulate until    swap, and the model's tests.
                                                          a swap.
==== =========================================== ======== ============================================= ==========================================
