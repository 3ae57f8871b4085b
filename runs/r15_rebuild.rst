Run 15: rebuild of the frozen RTL of 31688c7
=============================================

Run 15 rebuilds the frozen RTL of 31688c7 from committed files, with the flow of e961806 from the
clock tree on (the placement scripts are those of 31688c7, unchanged in e961806). It ran at 8
threads in a checkout of its own. At this record it had passed global routing.

Synthesis gives 151,831 cells, against 151,383 for 6ffa902 (run 14). The floorplan keeps the
frozen die at 46.20% starting utilization. Placement took 40 min and ended 5.99 ps short with
ideal clocks, on paths from a port's ``entry_slice`` through the crossbar's arbitration into
another port's ``sh_req_ready`` and into inject data registers, the same class as run 14's worst
placed path. The clock-tree stage took 46 min.

The one change from run 14's clock-tree stage is the hold margin, 10 ps in place of 15. The
hold buffers fell by more than half, most of them on scan links:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (15 ps)
     - Run 15 (10 ps)
   * - Hold endpoints found by the combined repair
     - 27,323
     - 9,340
   * - Hold buffers in the database
     - 38,130
     - 17,833
   * - Chains ending at scan inputs
     - 20,083 (counted at the top level only)
     - 3,321
   * - Chains ending at data pins
     - 5,020 (top level only)
     - 8,816
   * - Chains ending at SRAM inputs
     - not counted
     - 508
   * - Instances after the tree
     - 215,863
     - 196,075
   * - Setup and hold at the end of the stage (placement parasitics)
     - +7.72 ps, +14.92 ps
     - +9.06 ps, +10.00 ps

Run 14's class counts in the table come from the stage's own log line, which missed buffers with
hierarchical names (fixed in 43f0f7a). Read from run 14's database, the scan class held 21,127 of
its 38,130 buffers. The routed hold of run 15 at FF will show whether 10 ps is enough; run 14's
global route found only 14 endpoints under 10 ps after the 15 ps repair.

The tree stage stepped 1,467 gate copies up (worst gated clock slew 45.2 ps at placement
estimates), kept 5,215 clock nets from repair, and put the trunk rule on 713 nets. One register
tree net stays over the 50 ps target of the clock-slew pass::

    post_cts:     67.0 ps  clknet_5_12__leaf_clk_regs  clkbuf_5_12__f_clk_regs BUFx16f_ASAP7_75t_L  leaf 0  loads 3
    post_cts: 1 clock nets over 50 ps after 14 upsized drivers and 8 repeaters

Its driver is already the largest buffer, and it has fewer than two loads beyond 40 um, so the
pass does not split it. It is a trunk net, so it is judged against 60 ps at ``SS_aged`` only once
routed and extracted.

Global routing ended without overflow at 26.11% of the resources (pin access 25 min, routing
6 min). Repair on its parasitics then read::

    repair_design -verbose -slew_margin 20
    [INFO RSZ-0038] Inserted 769 buffers in 422 nets.
    [INFO RSZ-0094] Found 549 endpoints with setup violations.
        final | ... |   10.176 | ... | g_stop\[4\].g_slice.u_slice_if/owed\[8\]$_SDFF_PN0_/D
    [INFO RSZ-0046] Found 505 endpoints with hold violations.

    [INFO RSZ-0032] Inserted 484 hold buffers.
        final | ... |  10.004 | ... | g_port[6].u_port_rob/g_stage[3].data[29]$_DFF_P_/SI

So setup reached its 10 ps margin here as in run 14, and the 505 endpoints under the 10 ps hold
margin on global-route parasitics (run 14: 14 after its 15 ps repair at the tree) took 484 hold
buffers, which leaves about 18,300 in all. The stage took 68 min. The guide check of the trunk
passes on this global route (``make clock-guides``)::

    ok   guided trunk nets: 713 of 713 have guides
    ok   trunk guides on M6 and M7: 7468.1 um of lower-layer guides in single gcells at the nets' pins (gcell 0.57 um), 0.0 um elsewhere on 0 nets

The layout picture of the globally routed database is ``r15_grt.png`` (``make picture``).

Run 14's four nets with long lower-layer guides have no counterpart here, so the cause there
was not found and may come back. Detailed routing, the ECO, the final stage and every
``signoff`` group on the layout have not run.
