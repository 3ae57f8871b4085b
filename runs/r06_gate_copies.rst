Run 06: clock-gate copies and a balanced tree
==============================================

Run 06 rebuilds the frozen RTL from synthesis through placement with the flow of commit fea081e
and takes it through a new clock structure (flow of 2f84ebd) and the global route. The picture
of the globally routed database is ``r06_grt.png``. Placement repeats run 04's
figures exactly (setup -71.5 ps before repair, -3.3 ps and -9.8 ps TNS after), since the
placement scripts did not change.

Cause
-----

Run 05's global route failed beside the SRAM columns, on clock nets above the leaf buffers.
The tree builder gave each of the 216 clock gates a subtree of its own, two to four buffer
levels deep, and every net inside such a subtree is a trunk net held to M6 and M7 with the
double-width rule. The ROB staging gates (262 flops each, 32 of them) put hundreds of those nets
next to the SRAMs. The same subtrees set most of the 137 ps of skew. About 95% of the flops are
gated (36,697 of 38,374 behind a gate, 1,753 pins on ``clk`` directly).

Fix
---

* ``flow/pre_cts.tcl`` copies every gate once for each group of at most 16 nearby flops
  (``ICGx4`` at the group's centre). The 216 gates become 2,384, and each copy drives its flops
  directly, so the copies are the leaf drivers and the only trunk is the main tree.
* Each gate's enable gets a buffer tree of eight loads a buffer (426 buffers). The test-enable
  trees (``scan_en`` 38,204 pins through 1,662 buffers, ``test_mode`` 2,412 pins through 106)
  move from the global-route hook to the same step, ahead of the tree.
* The tree is built with ``-clk_nets {clk reg_clk}`` and macro clustering of 16 sinks within
  50 um, so the copies hang on 151 leaf buffers (595 with the tool's 4 and 94 um).
* ``flow/balance_clock.tcl`` now balances the whole tree top-down. Each branch whose latest
  register group is early gets a chain of ``BUFx4`` at its input, placed as high as it can go.
* The restitched scan chains end with the leaf group nearest their output port, walked back
  from the port.

What the first attempts showed
------------------------------

The first tree with copies missed setup by 763 ps at the copies' enables. The path ran from the
fabric reset synchronizer through the reset bypass ``NOR2``, whose output took 3,081 ps of slew
from the unbuffered ``test_mode`` net (now on every copy's ``SE`` pin), and then along an enable
net that repair had buffered as a chain of six buffers across the register. Building the test
enables and gate enables as trees took the same path to -195 ps before repair. Rebuilding the
fabric reset as a tree from its synchronizer made it worse (-276 ps), because repair then
chained buffers along the die-wide net to the tree's root, and that change was not kept.

The balancing step first counted 18 ps per buffer. A buffer and its wire take about 28 ps, so
each round overshot, the latest groups moved later and the next round chased them: three rounds
added 4,532 buffers and left the group means at 977 to 1,071 ps. With 28 ps, rounded down, two
rounds add 586 buffers.

Results
-------

Tree and balancing, ``SS_aged``, placement parasitics (group means are arrivals of the falling
edge, so half a period above the latency)::

    clk copies tree: 2,380 sinks, 151 leaf buffers, depth 8
    clk register tree: 1,712 sinks, 225 leaf buffers, depth 7 to 8
    balancing, round 1: 2,616 groups from 878.1 to 1,000.9 ps, target 972.0 ps, 335 buffers
    balancing, round 2: 2,616 groups from 924.2 to 990.5 ps, target 981.1 ps, 251 buffers
    after balancing: group means from 944.1 to 997.2 ps
    trunk rule on 352 nets (run 05: 1,877)

Repair after the tree, setup then hold at a hold margin of 5 ps (placement parasitics)::

    setup: 1,316 endpoints, from -250.0 ps to -25.6 ps (TNS -0.18 ns, 32 endpoints left)
    hold:  6,271 endpoints, 11,054 buffers, from -83.0 ps to met (worst +1.4 ps)
    report after repair: worst setup slack -25.95 ps, TNS -171.7 ps, worst hold slack +1.42 ps

``scripts/implementation_report.py`` on the clock-tree database::

    clk registers: 38,186 pins, latency 466.3 / 495.9 / 525.3 ps, skew 59.0 ps (run 05: 136.9)
    clk SRAMs: 482.2 to 507.8 ps
    clock slew: worst 122.0 ps, 5,898 of 45,568 clock pins above 60 ps (FAIL)
    SLVT 0.68% of 172,560 cells; utilization 40.37% of the core less SRAMs, 49.89% with them
    181,388 instances, of which 2,384 clock gates, 674 clock buffers and 8,820 taps

The setup misses left are gate-copy enables on paths from the fabric reset synchronizer, which
the placer put at (270, 30) um, near the south-east corner. The reset runs through about 530 ps
of buffers to a gate's enable OR, and the copies' enable tree follows. These figures use the
flow's clock wire estimate on M6. A fresh session on the same database with the platform's
clock wire resistance (51 ohm/um) reads -81.9 ps, at ``sh_req_ready`` of port 7. Neither is the
extracted figure that signoff will judge. Hold needed 11,054 buffers against 18,576 in run 05.

The slew misses are at the flops behind the copies of the ROB staging gates. Those flops lie in
a line along the SRAM's pin edge, so a group of 16 spans up to 90 um (half-perimeter), against
10 to 30 um for most copies (1,808 of 2,384). The grouping should also split a group that is
longer than about 25 um.

Global route
------------

The global route on the clock-tree database has no overflow. The congestion left after the
first pass was small and away from the clock (overflow 1 on gcell edges of capacity 5 to 7,
275 in all at iteration 5, on ROB ``read_data`` nets at the SRAMs' pin edges), and it was gone
by iteration 11::

    Layer   Resource   Demand    Usage    Overflow
    M2      1606740    637469   39.67%    0
    M3      1561134    812886   52.07%    0
    M4      1740648    563255   32.36%    0
    M5      1269424    368642   29.04%    0
    M6      1440384    312524   21.70%    0
    M7       766571     62663    8.17%    0
    total wire 1,947,996 um, 176,209 nets, 9 min 34 s at 14 threads
    antenna check after global route: 0 net and 0 pin violations

Timing was not read at global route, because the flow skips repair there and writes no
report. ``flow/views.tcl`` wrote the abstract from this database (it had not run before). It
has 1,854 M7 obstruction strips around the 1,854 reserved tracks, and
``scripts/reserved_tracks.py`` finds no abstract obstruction or pin within spacing of a reserved
track. The same script rightly fails the database itself, since it has no routed wires yet.

``signoff run --early`` on the clock-tree database passes lock, placement (taps), exceptions,
constrained and sdc. ``scripts/scan_shift.py`` on it traces all 16 chains (38,204
flops, chains 0 to 13 of 2,544, chain 14 of 2,543, the ``reg_clk`` chain 15 of 45) and shifts
them in Icarus with no mismatch.

Detailed routing started on this database at 14 threads, beside a CI run of 8 threads::

    iteration 0: 34 min, peak 33.7 GB, 131,982 violations, most on M2 and M3 (recheck,
                 end-of-line keep-out, metal spacing), 13,503 shorts of which 11,920 on M2 to M4
    iteration 1: 38 min, peak 34.7 GB, 21,301 violations
    total wire after iteration 0: 1,608,047 um, 2,018,402 vias, 35,396 um on M7

The run was stopped in iteration 2, when the session's time for landing came. So run 06 has no
DRC count, GDS, extracted timing, hand-off views from the final layout or whole signoff run.
At this rate the route needs about two to three hours more, and the final stage follows it.

What would be fixed first: the grouping limit by span (now in ``flow/pre_cts.tcl``: on the
placed database it gives 2,887 copies, every net under 30 um, but the tree has not been built
with it), and the fabric reset's path to the gate enables (the synchronizer placed at the middle
of the die with its tree rebuilt from there, or a reset register per port group, which would be
an RTL change with this report as its reason).
