Runs
====

Every run of the flow that decided something, in order. Slack is at the slow
corner in the functional mode unless stated, and hold before the clock tree
is with ideal clocks. A record of each run is beside this table.
(*) Run 05 routed clean but stopped at fill, before saving; its slack is at
global route after repair. From run 06 on, slack, DRC and the other figures
are sign-off's, on the extracted layout (hold: worst over modes and corners,
here shift mode at FF). (+) Run 07 stops at global route; its cells, utilization
and area are at placement. Run 09 built nothing: its figures are the flow's
own timing of run 08's final database, which its probes read. Run 10 is the
whole ``make signoff`` from a clean checkout (flow files of ``c637a49``);
run 11 redid its final stage, ECO and sign-off with the ECO's new margin.
Run 12 is the closure build of the frozen design from a clean clone (flow
files of ``253cc14``, sign-off at ``59f0b3f``). Run 13 took run 12's
build, added the hold ECO by threshold flavour after the ECO and signed off
at ``29f0e2f``. Run 14 is release 1.2: run 13's build as the base and the
functional ECO for the output clip count, signed off at ``e20bcaf``. Run 15 builds nothing: it splits run 14's sign-off power
by unit. Run 16 judged release 2.0's power changes on clock-tree databases,
with the stage's own timing. Run 17 is release 2.0's first build, from a
new build folder whose stages ran as their inputs changed, signed off at
``8bdd118``. Run 18 is one build of ``3017066`` (both power attempts and
the 22-entry CFR delay line) from an empty folder, signed off at
``48c420a``, which adds only the views, picture, figures and pending rows
that it gave. Run 19 is release 2.0: run 18's placement with the clock tree
and every stage after it redone by make with the electrical repair margin
(flow of ``a74cfcf``), signed off at ``fd6d4c0``.

===  =======  =========  ========  ========  =========  ========  =======  =======  =====  ==========  =====================
Run  Commit   Stage      WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC      Cells    Util   Area (um2)  Record
===  =======  =========  ========  ========  =========  ========  =======  =======  =====  ==========  =====================
01   fceb3ff  placement  +0.5      0         -15.6 FF   not run   not run  99,238   53.8%  14,313.8    01_first_placement
02   301c2a9  placement  +7.6      0         -11.8 FF   not run   not run  100,489  54.5%  14,849.3    02_stitched_placement
03   c516a0e  placement  +7.6      0         -11.8 FF   not run   not run  100,510  54.5%  14,852.0    03_gated_scan_in
04   0fc4a33  CTS        +0.1      0         +5.6 FF    not run   not run  113,979  58.5%  16,167.6    04_clock_tree
05   0fc4a33  route (*)  +0.1      0         +10.0 FF   0         0 (drt)  114,250  58.6%  16,188.4    05_first_route
06   e237d81  sign-off   +18.7     0         -4.2 FF    0         0        114,250  58.9%  16,188.4    06_first_signoff
07   1801da0  GR (+)     -1.3      -1.3      +10.0 FF   0         not run  99,718   54.6%  14,785.1    07_word_registers
08   36d3f0f  sign-off   +21.0     0         -5.1 FF    0         0        112,707  58.8%  16,061.3    08_second_route
09   36d3f0f  probes     +21.0     0         -12.5 FF   not run   not run  112,707  58.8%  16,061.3    09_rtl_cause_and_eco
10   028340e  sign-off   +9.0      0         -0.3 FF    0         0        113,008  58.9%  16,082.9    10_clean_build
11   501b930  sign-off   +9.0      0         +4.6 FF    0         0        113,285  58.9%  16,103.1    11_eco_margin
12   59f0b3f  sign-off   +10.2     0         +3.8 FF    0         0        114,367  58.6%  15,986.2    12_closure
13   29f0e2f  sign-off   +10.2     0         +7.8 FF    0         0        114,367  58.6%  15,986.2    13_hold_flavours
14   e20bcaf  sign-off   +9.5      0         +6.8 FF    0         0        114,702  58.7%  16,019.9    14_clip_count_eco
15   edaf5c6  analysis   +9.5      0         +6.8 FF    0         0        114,702  58.7%  16,019.9    15_power_baseline
16   c4a553d  CTS        +0.1      0         -19.2 FF   not run   not run  n/a      n/a    n/a         16_power_at_clock_tree
17   8bdd118  sign-off   -1.9      -2.8      +3.2 FF    0         1        114,765  59.3%  16,224.6    17_power_build
18   48c420a  sign-off   +1.3      0         +5.5 FF    0         0        115,685  59.4%  16,396.0    18_delay_line_build
19   fd6d4c0  sign-off   +2.9      0         +5.3 FF    0         0        115,839  59.5%  16,408.0    19_electrical_margin
===  =======  =========  ========  ========  =========  ========  =======  =======  =====  ==========  =====================
