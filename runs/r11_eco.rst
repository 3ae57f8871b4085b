Run 11: ECO stage on the routed database (not finished)
=======================================================

Run 11 is the first run of the ECO stage (``make eco``, ``flow/eco.tcl``) on run 10's routed
database (``5_route.odb`` of flow 0d4a0e6, with fillers). The stage extracts the routed wires,
steps up clock gates, repairs slew, setup and hold, legalizes the new and changed cells, routes
the touched nets globally and then routes in detail. Its repairs ran to the end three times
with the same figures. Its detailed route has not run to the end, so no database of this run
reached the final stage or ``signoff``, and the final stage still takes the routed database
(``FINAL_INPUT`` in the Makefile).

Repair
------

All figures below are the stage's own: OpenRCX with the platform's rules and via resistances,
one extraction for both corners of the flow (slow: graded SS; fast: the kit's fast libraries),
the SDC that the route stage wrote, all read in the stage's log
(``build/flow/logs/asap7/faaborg_xbar/base/5_4_eco.log``). They are not ``signoff``'s figures,
which for the same database read setup -5.8 ps and hold +1.3 ps at FF.

::

    eco: before: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 661
    eco: clock gates: round 1 stepped 247
    eco: clock gates: round 2 stepped 7
    eco: clock gates: round 3 stepped 0
    eco: after 254 clock-gate steps: setup WNS -10.05 ps, TNS -10.0 ps, hold WNS -2.91 ps, slew violations 259
    eco: after design repair: setup WNS -24.80 ps, TNS -1005.9 ps, hold WNS -2.91 ps, slew violations 16
    eco: after setup repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS -2.91 ps, slew violations 16
    eco: after hold repair: setup WNS 10.14 ps, TNS 0.0 ps, hold WNS 5.02 ps, slew violations 16
    eco: 1120 new or changed instances (709 new), 2248 nets touched

* The 661 slew violations before repair equal the 661 pins that ``signoff`` lists at
  ``SS_aged``. The clock-gate steps (``ICGx4`` to ``ICGx5``, and 7 on to ``ICGx6p67DC``) took
  402 of them away, which is the count of flop clock pins behind gate copies in ``signoff``'s
  list.
* Design repair found 583 slew violations with the test enables free, resized 130 cells and
  inserted 640 buffers on 504 nets. It left 16 violations, which were not listed. Its new nets
  had no extracted parasitics, and setup fell to -24.8 ps.
* Setup repair to 10 ps treated 187 endpoints with 38 cells resized (3 larger, 35 to a faster
  threshold flavour) and 2 pin swaps. Hold repair to 5 ps treated 49 endpoints with 69 buffers.
* The repairs take about 9 minutes from loading, and the touched nets' global route 4 seconds.

Detailed route
--------------

Three attempts, all stopped:

1. 8 threads, beside the first whole ``signoff`` run of run 10: killed by the kernel for memory
   (30 GB resident) in the first iteration.
2. 14 threads, alone, with only the touched nets' wires removed: pin access took 15 min 8 s;
   the first iteration then reported 2,488,287 violations at 30% (after 6 minutes, 37.9 GB),
   against 10,823 at the same point of the route stage's own first iteration, and was stopped
   at 40%.
3. 14 threads, with every signal wire removed (207,030 wires), so that the router starts from
   the global routes as the route stage does: stopped at 00:46 during pin access, to free the
   machine for the ``signoff --record`` runs.

A probe on the platform's own ``gcd`` example (scratch folder, not committed), routed by the
flow and then given the same sequence with 10 buffers resized, read 39 violations after the
first iteration against 63 in its own route, reached 0 after four, and ended with different
wire length and via counts (767 um and 2,997 vias, against 758 um and 2,982): the router
reroutes every net even where wires stand. On run 10 the kept wires seem to make that
first iteration collide with them; the cause was not traced further. The stage now removes
every signal wire before the detailed route (efd2363), which makes it as long as the route
stage (1 h 27 min on run 10 at 14 threads) and as large in memory (31.7 GB), so that it cannot
run beside a ``signoff`` run on this machine.

What to do next
---------------

1. Run ``make eco NUM_CORES=14`` alone, then ``make final FINAL_INPUT=build/faaborg_xbar/eco.odb``,
   and judge it with ``signoff run --only slack,electrical,clocks``. If slack and slew close,
   chain the final stage to the ECO's result (``FINAL_INPUT``) and make the whole run again.
2. Carry the clock-gate steps into the clock-tree stage, so that the tree's own pass reads gate
   copies as it reads buffers.
3. Run the whole ``signoff`` run with ``--record`` on the final layout.
