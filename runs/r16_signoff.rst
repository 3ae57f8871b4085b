Run 16: make signoff of the release commit
==========================================

``SIGNOFF_JOBS=10 make signoff`` ran on a clean clone of cdf774b (release 1.0) whose ``build``
folder is run 16's, from 15:44 UTC. ``make final`` found nothing to rebuild, and ``make views``
wrote the views again (297 s). The whole ``signoff`` run took 6,385 s and printed (notes left
out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  size         2 of 2 items passed, 56 s
    PASS  design       14 of 14 items passed, 74 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  bench        16 of 16 items passed, 150 s
    PASS  placement    4 of 4 items passed, 187 s
    PASS  equiv        6 of 6 items passed, 235 s
    PASS  coverage     3 of 3 items passed, 253 s
    PASS  rtl          6 of 6 items passed, 382 s
    PASS  mutants      2 of 2 items passed, 391 s
    PASS  grid         7 of 7 items passed, 564 s
    PASS  gatesim      24 of 24 items passed, 732 s
    PASS  lvs          7 of 7 items passed, 919 s
    PASS  macros       7 of 7 items passed, 1019 s
    PASS  crossings    7 of 7 items passed, 1025 s
    PASS  drc          3 of 3 items passed, 1734 s
    PASS  power        4 of 4 items passed, 1748 s
    PASS  parasitics   3 of 3 items passed, 1800 s
    PASS  electrical   13 of 13 items passed, 1801 s
    PASS  slack        42 of 42 items passed, 1810 s
    PASS  corners      13 of 13 items passed, 1812 s
    PASS  exceptions   3 of 3 items passed, 5382 s
    PASS  clocks       16 of 16 items passed, 5383 s
    PASS  constrained  19 of 19 items passed, 5383 s
    PASS  sdc          23 of 23 items passed, 5386 s
    PASS  ir           2 of 2 items passed, 5474 s
    PASS  routing      6 of 6 items passed, 6369 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_all_port_read_bytes_per_cycle: 63.998 (at least 64) [open: ...]
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF OPEN faaborg_xbar (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

The record check compared this run with ``runs/signoff.csv``, written by run 15's whole run, and
every figure agreed, as the repeat of run 15 predicts. Its figures, from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at ``SS_aged``, TT, FF
     - +2.2, +149.8, +212.9 ps
     - +238.8, +459.1, +562.5 ps
   * - Hold slack at ``SS_aged``, TT, FF
     - +25.3, +12.3, +4.5 ps
     - +25.3, +12.3, +4.5 ps

Power 119.7 mW on ``test=workload`` (20.4 mW of it in the clock), static IR drop 2.46%
(17.2 mV), clock skew 80.2 ps over all register clock pins and 41.9 ps at the port registers, clock
slew figure of the ``clocks`` check 43.7 ps, 0 DRC violations (52,914 stock markers), 151,823 cells
synthesized by the check and 188,969 placed, 1.508 m of wire, 0 router violations.

The project's own checks beside it (14 passed, 2 failed):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views-check
     - fail: the reserved-track part read the built abstract clean, but could not load the
       committed ``views/faaborg_xbar.lef`` beside it (``no macro faaborg_xbar``), a fault of
       ``reserved_tracks.py`` mended after the run (b4b00e1), after which it
       passes all 14 items on run 16's final database with both abstracts (run by hand); the timing models differ by more
       than 1 ps on 485 (``SS_aged``), 428 (TT) and 343 (FF) of 1,676 arcs, all outputs where the
       model reads more slack, by up to 5.1, 5.8 and 6.2 ps
   * - clock-wires
     - fail: 473.3 um of trunk below M6 beyond stubs on 180 of 713 trunk nets, 564.8 um in stubs
   * - views-refuses, views-model-load, reserved-tracks, implementation-report, scan-shift,
       reset-xcheck, layout-checks-refuse, scan-shift-refuses, reset-xcheck-refuses,
       clock-guides, clock-guides-refuse
     - pass; clock slew 55.1 ps at ``SS_aged`` (none over 60 ps), SLVT 0.98% of 188,969 cells,
       utilization 42.93% of the core less SRAMs

The outputs with the largest model error sit at the ends of long port wires (``scan_out[13]``
85.2 um from its ``BUFx4f`` to the pin, ``sh4_rd_data[0]`` 49.0 um), and those with short wires
agree within 0.33 ps (``sl0_req_flit[5]``, 2.2 um). ``write_timing_model`` lumps the output load at
the driver and leaves out the port wire's resistance. Buffers placed at the output pins would
remove the error and need a new placement, which has not been tried.

``signoff run --release -j 5`` ran beside it in the same checkout, at a lower priority; its
verdict was SIGNOFF FAIL (29 passed; failed: goals, since nothing may be open at a release),
and its lines are in ``r16_release.txt``.
