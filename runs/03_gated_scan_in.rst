Run 03: placement with scan_in gated, and the first green CI run
=================================================================

This run took commit ``c516a0e`` (scan_in through an AND with scan_en at
each chain head, from ``4d6fd8c``) from synthesis through placement on 8
threads, and the CI entry ran the same flow from a fresh clone with an
empty home folder, pinned to seven other cores.

==========================  ===============  ===============
Figure                      Run 02           Run 03
==========================  ===============  ===============
synthesized cells           101,117          101,117
starting utilization        53.92%           53.92%
placed cells                100,489          100,510
func setup WNS, SS          +7.6 ps          +7.6 ps
func setup WNS, FF          +299.5 ps        +299.5 ps
hold, ideal clocks, FF      -11.8 ps         -11.8 ps
shift setup WNS, SS         +1,763.5 ps      +1,822.4 ps
SLVT share                  7.1%             7.1%
==========================  ===============  ===============

The 16 gates changed nothing in the functional mode, as expected: the worst
paths are those of run 02. The early sign-off run on the globally placed
database (``signoff run --early``) now passes all four of its groups:

.. code-block:: text

   PASS  placement    2 of 2 items passed, 14 s
   PASS  exceptions   3 of 3 items passed, 107 s
   PASS  constrained  19 of 19 items passed, 107 s
   PASS  sdc          23 of 23 items passed, 107 s
   figures: timed_endpoints=71179 exceptions=9 excepted_endpoints=170 max_delays_ns=1

The CI run passed in 33 min 37 s: the model's 99 tests, sign-off of the
sources and bench (design 14 of 14, bench 16 of 16, mutants 2 of 2, in
345 s), synthesis, floorplan and global placement, the early run above,
and the floorplan check with its moved-pin case caught. That is over the
20-minute aim; global placement (about 18 minutes) and the mutants (about
6) take most of it. The lock is not applicable in a clone that has no
locked copy beside it, and is compared in the working tree (PASS).
