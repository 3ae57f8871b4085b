Run 17: make signoff of release 1.1
===================================

``RECORD=1 SIGNOFF_JOBS=10 make signoff`` ran on a clean clone of e93405d (release 1.1, views of
run 17) whose ``build`` folder is run 17's, from 03:31 UTC. ``make final`` found nothing to
rebuild, and ``make views`` wrote the views again (301 s). The whole ``signoff`` run took 6,141 s
and printed (notes left out, the goals row's reason shortened)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  size         2 of 2 items passed, 55 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 100 s
    PASS  structure    7 of 7 items passed, 102 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  placement    4 of 4 items passed, 171 s
    PASS  equiv        6 of 6 items passed, 244 s
    PASS  coverage     3 of 3 items passed, 245 s
    PASS  rtl          6 of 6 items passed, 536 s
    PASS  gatesim      24 of 24 items passed, 697 s
    PASS  crossings    7 of 7 items passed, 779 s
    PASS  mutants      2 of 2 items passed, 787 s
    PASS  grid         7 of 7 items passed, 845 s
    PASS  lvs          7 of 7 items passed, 1129 s
    FAIL  drc          3 of 4 items passed, 1281 s
    PASS  power        4 of 4 items passed, 1359 s
    PASS  macros       7 of 7 items passed, 1360 s
    PASS  electrical   13 of 13 items passed, 1402 s
    PASS  parasitics   3 of 3 items passed, 1405 s
    PASS  slack        42 of 42 items passed, 1413 s
    PASS  corners      13 of 13 items passed, 1413 s
    PASS  exceptions   3 of 3 items passed, 5086 s
    PASS  clocks       16 of 16 items passed, 5088 s
    PASS  constrained  19 of 19 items passed, 5088 s
    PASS  sdc          23 of 23 items passed, 5092 s
    PASS  ir           2 of 2 items passed, 5199 s
    PASS  routing      6 of 6 items passed, 6126 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL faaborg_xbar (not signed off): 27 passed; failed: drc; open: goals; not applicable: frozen, antenna, levels, faults, record

The one failing check is ``drc``, on a single marker of a rule that stock blocks do not break::

    fail rule/V1.S.2: 1 of 'Min. corner-to-corner spacing between two V1 instances—both with a 5 nm M2 end-cap : 23nm' at (263.95, 181.27) in faaborg_xbar; stock blocks have none

The deck ran on 166 of the die's 828 windows, as in run 16, which had no marker. A probe of the
final database's wires (run by hand, not committed) finds one V1 via there, a ``VIA12`` of the
clock leaf net ``clknet_leaf_218_clk`` at (263.961, 181.251), and did not find the other. The fix is an ECO on the routed database that destroys
and reroutes the wires of the nets there, followed by the final stage, the views and ``drc``
again. It is listed in ``signoff/pending``, so the next run reads it as open.

With ``--record`` the run wrote its 22 figures to ``runs/signoff.csv`` in place of run 15's, and
did not compare them. The figures, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at ``SS_aged``, TT, FF
     - +5.5, +148.2, +202.0 ps
     - +230.9, +459.0, +565.5 ps
   * - Hold slack at ``SS_aged``, TT, FF
     - +25.5, +13.0, +5.0 ps
     - +25.5, +13.0, +5.0 ps

Power 120.1 mW on ``test=workload`` at TT, static IR drop 2.47% on ``VDD`` (17.3 mV) and 2.43%
on ``VSS``, port-register skew 36.1 ps at ``SS_aged`` (limit 46.9 ps), clock slew 36.5 ps at TT,
151,906 cells synthesized, 1.518 m of wire, 0 router violations, 0 opens and 0 shorts.

The project's own checks beside it (12 passed, 3 failed):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views-check
     - fail: reserved tracks 14 of 14 with both abstracts; the ``SS_aged`` model differs by more
       than 1 ps on 477 of 1,676 arcs, outputs only, up to 5.1 ps (TT and FF were run by hand
       afterwards, ``r17_rebuild.rst``)
   * - clock-wires
     - fail: 485.0 um of trunk below M6 beyond stubs on 178 of 649 trunk nets, 525.3 um in stubs
   * - clock-guides
     - fail: 74.7 um of trunk guides below M6 away from pins on 2 nets of run 17's global route
   * - views-refuses, views-model-load, reserved-tracks, implementation-report, scan-shift,
       reset-xcheck, layout-checks-refuse, scan-shift-refuses, reset-xcheck-refuses,
       clock-guides-refuse
     - pass; clock slew 58.0 ps at ``SS_aged`` (none over 60 ps), SLVT 0.95% of 188,905 cells

``signoff run --release -j 4`` was started beside it from a second clone and stopped after about
16 minutes, while both runs' DRC decks held about 9 GB each and less than 8 GB of memory was
free, so that the main run would not be killed. No release verdict was read for 1.1.
