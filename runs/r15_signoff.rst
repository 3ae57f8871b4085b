Run 15: make signoff on the final database
==========================================

``RECORD=1 SIGNOFF_JOBS=10 make signoff`` ran on a clean clone of dabad0f whose ``build`` folder
is run 15's (final database after the ECO stage of f8c91a5 and the final stage), from
09:17 UTC. ``make final`` and ``make views`` found nothing to rebuild (5 s each). The whole
``signoff`` run printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 89 s
    PASS  design       14 of 14 items passed, 126 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  mutants      2 of 2 items passed, 674 s
    PASS  rtl          6 of 6 items passed, 676 s
    PASS  crossings    7 of 7 items passed, 757 s
    PASS  grid         7 of 7 items passed, 796 s
    PASS  gatesim      24 of 24 items passed, 888 s
    PASS  lvs          7 of 7 items passed, 1200 s
    PASS  macros       7 of 7 items passed, 1899 s
    PASS  placement    4 of 4 items passed, 1919 s
    PASS  parasitics   3 of 3 items passed, 2427 s
    FAIL  electrical   13 of 14 items passed, 2428 s
            fail pending/*: nothing fails under the pending row faaborg_xbar:electrical: remove the row
    PASS  drc          3 of 3 items passed, 2434 s
    PASS  slack        42 of 42 items passed, 2444 s
    PASS  corners      13 of 13 items passed, 2446 s
    PASS  power        4 of 4 items passed, 2652 s
    PASS  exceptions   3 of 3 items passed, 8453 s
    PASS  clocks       16 of 16 items passed, 8456 s
    PASS  constrained  19 of 19 items passed, 8457 s
    PASS  sdc          23 of 23 items passed, 8466 s
    PASS  ir           2 of 2 items passed, 8852 s

The run ended at 12:10 UTC, after 10,373 s::

    PASS  routing      6 of 6 items passed, 10355 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL faaborg_xbar (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures include setup slack +2.2 ps and hold slack +4.5 ps (worst over corners and modes),
power 119.7 mW, 1.51 m of wire and 151,820 synthesized cells; runs/signoff.csv holds the 22
figures it wrote, which a later run compares. The one failing item of ``electrical`` is the pending row: slew, capacitance and fanout
are met at every corner in both modes, so the row was removed after the run; the run's verdict
cannot be better than FAIL on that account. ``goals`` stays open on the all-port read row
(63.998 against 64 B per cycle).

The project's own checks beside it:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views-check
     - fail: reserved tracks pass (9 of 9 items); the timing models read output setup up to
       5.2 ps (FF) and 11.8 ps (SS_aged) under the block on 1,662 of 1,676 arcs, input arcs
       within 1 ps
   * - views-refuses
     - fail: first ``reserved_track_jog.py`` (SystemExit under ``openroad -python``, fixed after
       the run: the M7 jog is then refused); then the altered model is refused on other arcs than
       the two it names, because of the mismatch above
   * - clock-wires
     - fail: 473.3 um of trunk below M6 beyond stubs on 180 of 713 trunk nets, 564.8 um in stubs
   * - reserved-tracks, implementation-report, scan-shift, reset-xcheck and every refusal case
     - pass; clock slew 55.1 ps at SS_aged (none over 60 ps), SLVT 0.98%, utilization 42.93%
       of the core less SRAMs, clk register latency 428.9 to 517.1 ps (mean 477.1)

CI of dabad0f on a clean clone: rc 0 in 29 min 55 s at 2 threads, beside this run at 10 jobs.
