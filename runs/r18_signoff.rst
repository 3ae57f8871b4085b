Run 18: make signoff of release 1.2
===================================

``RECORD=1 make signoff`` (``SIGNOFF_JOBS`` 10) ran on a clean clone of d1b36b3 (release 1.2,
views of run 18) whose ``build`` folder is run 18's, from 15:47 UTC. ``make final`` and
``make views`` found nothing to rebuild. The whole ``signoff`` run took 6,359 s and printed
(notes left out)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 4 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 58 s
    PASS  structure    7 of 7 items passed, 86 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  placement    4 of 4 items passed, 155 s
    PASS  bench        16 of 16 items passed, 165 s
    PASS  equiv        6 of 6 items passed, 213 s
    PASS  coverage     3 of 3 items passed, 213 s
    PASS  rtl          6 of 6 items passed, 407 s
    PASS  lvs          7 of 7 items passed, 623 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  mutants      2 of 2 items passed, 784 s
    PASS  grid         7 of 7 items passed, 803 s
    PASS  crossings    7 of 7 items passed, 1157 s
    PASS  macros       7 of 7 items passed, 1168 s
    PASS  drc          3 of 3 items passed, 1244 s
    PASS  power        4 of 4 items passed, 1289 s
    PASS  parasitics   3 of 3 items passed, 1432 s
    PASS  electrical   13 of 13 items passed, 1432 s
    PASS  slack        42 of 42 items passed, 1449 s
    PASS  corners      13 of 13 items passed, 1449 s
    PASS  exceptions   3 of 3 items passed, 5280 s
    PASS  clocks       16 of 16 items passed, 5282 s
    PASS  constrained  19 of 19 items passed, 5282 s
    PASS  sdc          23 of 23 items passed, 5286 s
    PASS  ir           2 of 2 items passed, 5408 s
    PASS  routing      6 of 6 items passed, 6343 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        5 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN faaborg_xbar (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The one open item is the all-port read, 63.998 against 64 B per cycle, which ``signoff/pending``
lists.

An earlier start of the same command on a clean clone of a449996, which still had the pending row
of run 17's V1.S.2 marker, was stopped after its ``drc`` check had printed::

    FAIL  drc          3 of 4 items passed, 1308 s
            fail pending/rule/V1.S.2: nothing fails under the pending row faaborg_xbar:drc:rule/V1.S.2: remove the row

The row was removed in d1b36b3 and the run above started again from the beginning. DRC samples
166 of the die's 828 windows of 10 um. Three more draws ran on the same GDS,
``signoff run --only drc --seed N`` for N = 2, 3 and 4 (4 jobs each, about 30 minutes each): each
passed 3 of 3 items with 52,976 or more stock markers not judged. How far the four draws overlap
was not read, so the windows that no draw reached are not known.

With ``--record`` the run wrote its 22 figures to ``runs/signoff.csv`` in place of run 17's, and
did not compare them. Setup and hold from ``report.json``:

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - Setup slack at ``SS_aged``, TT, FF
     - +7.3, +140.3, +194.5 ps
     - +221.8, +463.9, +579.4 ps
   * - Hold slack at ``SS_aged``, TT, FF
     - +19.8, +12.7, +4.7 ps
     - +19.8, +12.7, +4.7 ps

The worst setup path at ``SS_aged`` runs from ``sh6_req_valid`` to the enable of a clock-gate copy
in ``g_port[6].u_port_ingress``, and the worst hold path at FF from ``scan_in[10]`` to a scan
input in ``g_stop[1]``'s slice interface. The worst slew at ``SS_aged`` is 119.2 ps against 120 ps
(``scan_en_buffer_1611/A``). Port-register skew of ``clk`` is 43.9, 24.5 and 22.6 ps at
``SS_aged``, TT and FF (limit 46.9 ps), with the mean register arrival at 461.7, 325.8 and 262.4 ps;
of ``reg_clk`` 10.5 ps about a mean of 158.2 ps at ``SS_aged``. Clock slew at TT 39.6 ps. Power
121.2 mW on ``test=workload`` at TT, static IR drop 2.46% on ``VDD`` (17.2 mV) and 2.44% on ``VSS``
(17.1 mV), 151,792 cells synthesized, 187,839 cells placed, 1.519 m of wire and 1,920,564 vias,
0 router violations, 0 opens and 0 shorts. Mutants 30 of 30 and 20 of 20 in control; coverage
100% of lines and 99.2% of branches.

Against release 1.0 (run 16, ``runs/signoff.csv`` at cdf774b), which passed ``drc`` and whose
``record`` passed against run 15: every check that release 1.0 passed passes here, and the
recorded figures move as follows (``record`` takes 2%, and for a slack 2% of the period,
18.75 ps):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 16)
     - Run 18
   * - Setup slack
     - +2.2 ps
     - +7.3 ps
   * - Hold slack
     - +4.5 ps
     - +4.7 ps
   * - Power
     - 119.7 mW
     - 121.2 mW (+1.3%)
   * - Wire
     - 1.508 m
     - 1.519 m (+0.7%)
   * - Cell area
     - 27,865.5 um2
     - 27,794.9 um2
   * - Synthesized cells
     - 151,823
     - 151,792
   * - Timed endpoints
     - 167,071
     - 167,119

This comparison was made by reading the two files, not by ``signoff``'s ``record`` check, which
the run above could not make since it recorded.

The project's own checks beside it (14 steps passed, 2 failed):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - views-check
     - fail: reserved tracks 14 of 14 with both abstracts; the ``SS_aged`` model differs by more
       than 1 ps on 432 of 1,676 arcs, outputs only, up to 5.7 ps (``scan_out[13]``). The check
       stops at the first failing corner, so TT and FF were run afterwards as
       ``make -k views-model-TT views-model-FF``: 395 and 330 arcs, up to 6.3 and 6.7 ps, again
       ``scan_out[13]``. The models read up to 145.7, 99.7 and 76.3 ps more output hold slack than
       the block (``sh3_rd_valid``), which the check prints and does not judge
   * - clock-wires
     - fail: 804.8 um of trunk below M6 beyond stubs on 276 of 739 trunk nets, 676.1 um in stubs;
       the worst, ``clknet_leaf_62_clk`` (11.92 um), ``clknet_leaf_258_clk`` and
       ``clknet_leaf_210_clk``, are each a ``BUFx8`` leaf buffer driving eight ``clock_balance``
       buffers within about 10 um
   * - clock-guides
     - pass: 739 of 739 trunk nets guided, 0.0 um of guides below M6 away from pins
   * - views-refuses, views-model-load, reserved-tracks, implementation-report, scan-shift,
       reset-xcheck, layout-checks-refuse, scan-shift-refuses, reset-xcheck-refuses,
       clock-guides-refuse, final, views
     - pass; clock slew 56.6 ps at ``SS_aged`` (none of 50,577 clock-network pins over 60 ps),
       SLVT 1.04% of 187,839 cells, ``clk`` register latency 437.4 to 527.7 ps (mean 494.8 ps)
       and SRAMs 478.2 to 509.7 ps, ``reg_clk`` registers 156.3 to 178.5 ps (mean 169.5 ps)

``make signoff`` took 106 min and ended with exit status 2 on the two failing steps.
``signoff run --release`` was not run: its bars allow nothing open, and ``goals`` is open.

The ``reg_clk`` registers see about 74 ps more latency than in run 17 (85.6 to 99.2 ps there).
A trace of the ``reg_clk`` net on run 18's final database finds four copies of
``u_reg_block``'s held-access clock gate, one of them placed 144.8 um from the west edge; the
port-register skew of ``reg_clk`` stays 10.5 ps against its limit of 250 ps.
