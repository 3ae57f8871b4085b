Run 07: clock slew, the reset's gate-enable paths and run 06's detailed route
=============================================================================

Run 07 has two parts. Run 06's global-route database (flow of 2f84ebd) went on through detailed
routing at 12 threads. Beside it, three clock-tree probes (07a to 07c) rebuilt the tree on run
06's placed database, each with the clock-tree scripts of one commit, to mend the clock slew and
the setup misses at the gate-copy enables. The flow now holds the changes of 07c (commit
672df81). The RTL is the frozen RTL of 1818264, and placement is unchanged: the CI run of 32bf949
on a clean clone built a placed database byte for byte equal to run 06's. The probes ran at 2
threads, and ``make`` runs the flow at 8.

Cause
-----

Run 06 left two misses after the tree. Its clock slew reached 122 ps behind the ROB staging
gates, whose groups of 16 flops spanned up to 90 um. Its 32 setup misses were gate-copy enables
on paths from the fabric reset synchronizer. A copy samples its enable at its own clock pin, about
100 ps ahead of the registers, while the synchronizer launches at the register latency and the
reset then runs through about 400 ps of buffers before the enable OR.

Fixing the span (07a) moved the slew misses up the tree, and each probe showed the next cause:

* 07a: a leaf buffer drove 16 gate copies over up to 59 um (90 ps at the copies' clock pins), the
  SRAM buffer was a ``BUFx4`` on a 25 fF clock pin (89 ps), and the tree builder's last level
  drove up to 18 leaf buffers over 120 to 150 um (118 ps). The builder sizes its segments to the
  buffers' Liberty limit, which is 120 ps after grading.
* 07b: with those mended, only nets of the last H-tree level were left, 64 to 138 um long with
  10 to 18 loads (130 ps at the far pins).
* 07c: those nets were split behind new buffers, which leaves the wire from the level's driver to
  the farthest new buffer (up to 135 um, 107 ps).

Fix
---

* 07a (5b47f68, 32bf949 in part): a gate-copy group is also split when its half-perimeter exceeds
  30 um (2,887 copies), and the fabric synchronizer's output stage gets a ``BUFx4`` of its own fed
  one trunk level above its leaf buffer, so that it launches about 80 ps early. The early launch
  costs hold margin on its paths into the reset logic, and the hold repair after it covers them.
  In 07c the worst hold slack from the synchronizer is +12.65 ps (both corners loaded, read in a
  separate session).
* 07b (32bf949): SRAM clock buffers are ``BUFx12f``, the tree builder is characterized to 50 ps
  (``configure_cts_characterization -max_slew``) and gate copies are clustered 8 to a leaf
  buffer within 30 um.
* 07c (672df81): after the SRAMs are attached, a trunk net whose far pins slew over 55 ps has its
  loads split into groups of at most 8 within 40 um, each behind a ``BUFx12f`` at its centre,
  ahead of balancing. 35 nets got 141 buffers.

Results
-------

Clock-tree stage, ``SS_aged``, func, placement parasitics with the flow's M6 clock-wire estimate.
Setup and hold are the figures after repair at the end of the stage, latency and slew are from
``scripts/implementation_report.py`` on the stage's database.

.. list-table::
   :header-rows: 1

   * - 
     - run 06
     - 07a
     - 07b
     - 07c (flow now)
   * - setup WNS (ps)
     - -25.95
     - -0.54
     - +0.09
     - -0.94
   * - setup TNS (ps)
     - -171.7
     - -1.35
     - 0
     - -2.87
   * - hold WNS at the 5 ps margin (ps)
     - +1.42
     - +1.55
     - +1.93
     - +1.50
   * - clock pins above 60 ps
     - 5,898
     - 2,736
     - 432
     - 75
   * - worst clock slew (ps)
     - 122.0
     - 117.9
     - 130.0
     - 107.2
   * - ``clk`` register latency, min / mean / max (ps)
     - 466.3 / 495.9 / 525.3
     - 406.3 / 499.0 / 523.8
     - 436.9 / 513.8 / 537.6
     - 436.6 / 519.8 / 544.7
   * - SRAM latency (ps)
     - 482.2 to 507.8
     - 486.5 to 513.9
     - 503.7 to 533.2
     - 511.6 to 528.2
   * - balancing buffers
     - 586
     - 1,093
     - 772
     - 854
   * - trunk nets with the M6 rule
     - 352
     - 433
     - 418
     - 569
   * - instances
     - 181,388
     - 183,997
     - 184,269
     - 183,896
   * - clock-tree stage time (2 threads beside routing)
     - about 45 min
     - 49 min
     - 75 min
     - 66 min

The earliest ``clk`` register is the fabric synchronizer's output stage, as intended (436.6 ps
in 07c, read in a separate session). The next is at 494.2 ps, so the spread of the other
registers is 50.5 ps. The setup repair of each probe ended met (+0.05, +0.54 and +0.12 ps), and
hold repair and legalization then left the figures above. The worst path from the reset
synchronizer in 07c has +1.61 ps. SLVT stayed at 0.24 to 0.30% and utilization at 40.95 to
41.01% of the core less SRAMs.

The 75 pins left over 60 ps in 07c are on 11 nets of the last H-tree level, each driven by a
``BUFx8`` across 86 to 135 um. Nine of them drive the new split buffers, and two (``clknet_5_2``
of the register tree and ``clknet_5_10`` of the gate-copy tree) read under 55 ps before balancing
and were not split. A probe on 07c's database that only resized the 11 drivers (no balancing or
repair after it) read their worst pins again:

.. list-table::
   :header-rows: 1

   * - driver
     - ``BUFx8`` (as built)
     - ``BUFx12f``
     - ``BUFx16f``
     - ``BUFx24``
   * - nets over 60 ps, of 11
     - 11
     - 3
     - 2
     - 2
   * - worst pin (ps)
     - 107.2
     - 92.9
     - 88.0
     - 84.8

So ``BUFx16f`` drivers mend nine of the nets, and the two longest (``clknet_5_21`` at 126.7 um
and ``clknet_5_10`` of the register tree at 113.6 um) need a repeater near their middle.

07c was taken through the global route in its own work area, at 12 threads once the detailed
route below was stopped. See "Global route of 07c".

Global route of 07c
-------------------

The global route of 07c has no overflow after 11 congestion iterations, like run 06's, with
slightly more wire (picture ``r07c_grt.png``)::

    Layer   Resource   Demand    Usage    Overflow
    M2      1605570    637691   39.72%    0
    M3      1561134    811664   51.99%    0
    M4      1740648    560505   32.20%    0
    M5      1269424    370186   29.16%    0
    M6      1440384    318851   22.14%    0
    M7       766571     65409    8.53%    0
    total wire 1,955,079 um (run 06: 1,947,996), 178,699 nets, 11 min 33 s at 12 threads
    stage with pin access 32 min 26 s; antenna check 0 net and 0 pin violations

Timing was not read at global route. The database was not routed in detail, because the route of
run 06 showed that the power grid has to change first (see below). On 07c's clock-tree database,
``signoff run --early`` passes lock, placement (taps), exceptions, constrained and sdc, and
``scripts/scan_shift.py`` traces all 16 chains (38,204 flops) and shifts them in Icarus with no
mismatch (SCAN SHIFT PASS, 15 min).

Detailed route of run 06
------------------------

Detailed routing of run 06's global route was started again at 12 threads, beside the
probes and a CI run. Iterations 0 and 1 repeated run 06's counts exactly::

    pin access                  17 min
    iteration 0   45.6 min   131,982 violations
    iteration 1   52.8 min    21,301
    iteration 2   38.6 min    17,213
    iteration 3   29.6 min     4,020
    iteration 4   21.3 min     2,332
    iteration 5   13.4 min     1,772
    iteration 6   10.7 min     1,479
    iteration 7   10.2 min     1,316
    iteration 8   11.1 min     1,243 (M3 spacing 1,131, M6 Rect Only 48)
    iteration 9   13.3 min     1,171 (M3 spacing 1,073, M6 Rect Only 48)
    peak memory 34.4 GB, stopped in iteration 10 after 4 h 28 min

After iteration 9 the violations are 1,073 M3 metal spacing, 48 M6 ``Rect Only`` and a few
others. The router's report at iteration 5 places them. Of its 1,542 M3 spacing markers, 1,452
are between a ``scan_en`` buffer-tree net and VSS, each a 14 nm end-to-end gap on one M3 track
(0.018 by 0.014 um), spread over 936 x positions. The 72 ``Rect Only`` markers are on M6, on 22
trunk nets that carry the double-width rule there (``clk``, ``reg_clk`` and 20 ``clknet`` nets,
three or six markers each). At the one marker read in the
database (x 173.67 um, y 205.22 um), the VSS shapes beside the ``scan_en`` wire are the M2-to-M9
via stack of the power grid under an M9 strap, which stands at every rail under every strap, five
cuts wide. The net's nearest ``SE`` pins lie 1 to 2 um from the marker. Every one of the 1,542 M3
markers lies under one of the 74 M9 straps (1.728 um wide at a 4.8 um pitch, 36% of the die's
width), so the grid's via stacks through M3 are the cause, and the ``scan_en`` nets are where
the router meets them most. The count falls by less than 10% an iteration (1,171 after iteration
9), so the route was stopped, to give the machine to the global route of 07c. A grid with fewer or narrower stacks
through M3 is what to try before the next detailed route, together with the shape of the
double-width trunk wires on M6.
