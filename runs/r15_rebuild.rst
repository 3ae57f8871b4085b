Run 15: rebuild of the frozen RTL of 31688c7
=============================================

Run 15 rebuilds the frozen RTL of 31688c7 from committed files, with the flow of e961806 from the
clock tree on (the placement scripts are those of 31688c7, unchanged in e961806). It ran at 8
threads in a checkout of its own, and at 13 threads from detailed routing on. At this record it
has been through the ECO stage (two rounds) and the final stage, and its whole ``signoff`` run
(``make signoff``) is recorded in ``r15_signoff.rst``.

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
was not found and may come back.

Detailed route
--------------

Detailed routing of the global-route database took 1 h 26 min at 13 threads (peak 29.6 GB) and
ended after 8 iterations without a violation::

    [INFO DRT-0199]   Number of violations = 50642.      (0th iteration)
    [INFO DRT-0199]   Number of violations = 0.          (7th, stubborn tiles)
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 1508351 um.
    Total number of vias = 1922571.

M2 carries 284,584 um, M3 572,353, M4 356,239, M5 140,776, M6 135,756 and M7 18,641 um.

The clock-wire check on the routed database fails on the trunk, although its guides kept to M6
and M7 beyond pin access::

    FAIL trunk on M6 and M7: 561.2 um in pin-access stubs (groups of at most 1 um at a pin), 467.3 um elsewhere on 176 nets
         clknet_leaf_278_clk: 10.73 um off M6 and M7, longest group 9.70 um

The worst of these nets are short ones of the register tree that a leaf buffer drives into
eight balancing buffers within about 8 um (``clknet_leaf_278_clk``, a ``BUFx8`` into eight
``clock_balance`` ``BUFx4``). Their guides hold M6 and M7 between the pin gcells, yet the router
joined the neighbouring pins on M2 to M5 outside the guides. Run 10 read 343.5 um on 133 of 524
trunk nets, so the guide fix alone does not keep the trunk up. Keeping such nets on M6 and M7 is
still open.

ECO stage
---------

The ECO stage (``make eco``) read the routed wires, extracted in a process of its own, as::

    eco: round 1: before: setup WNS 20.94 ps, TNS 0.0 ps, hold WNS -2.78 ps, slew violations 207

Of the 207 slew violations, 186 were clock inputs of gate copies, up to 92.7 ps against 60 ps at
``SS_aged``, on 27 leaf nets of the register tree. Each is a ``BUFx8`` driving eight gate copies
that the tree stage had stepped up to ``ICGx5`` and ``ICGx6p67DC`` for their own loads, which
raised the load on the buffer above them. The clock-tree stage judged these nets at placement
estimates only. The ECO stage now steps such clock buffers up (``BUFx8`` to ``BUFx12f`` to
``BUFx16f``), and 41 steps took the count to 21. Design repair then left 2 pins, and repair
brought hold back to +5.02 ps with 433 hold buffers, setup staying at +13.16 ps, before routing:

.. list-table::
   :header-rows: 1

   * - Step of the ECO's first round
     - Setup WNS
     - Hold WNS
     - Slew violations
   * - Routed and extracted
     - +20.94 ps
     - -2.78 ps
     - 207
   * - 41 clock-buffer steps
     - +20.94 ps
     - -8.53 ps
     - 21
   * - Design repair (431 buffers, 33 resized) and one buffer at a weak driver
     - +20.94 ps
     - -8.53 ps
     - 2
   * - Hold repair (302 endpoints, 433 buffers)
     - +13.16 ps
     - +5.02 ps
     - 2

These figures are the stage's own, with wire load models on the nets that it made. The first
attempt routed only the 1,745 nets of the 934 changed cells, and the router stopped after
58 minutes, in its third iteration::

    [ERROR DRT-1231] Pin g_port\[5\].u_port_ingress/beat0_flit\[38\]$_DFF_P_/D does not have access point

The pin belongs to an untouched flop that a new cell abutted. The second attempt (98d6917) also
removed the wires of the signal nets on every cell within 1 um of a changed cell, 31,111 nets in
all; its router took 38 min for its first iteration and left 40,352 violations, and it was
stopped. On the platform's gcd the same stage ran clean, which also showed that an extraction in
the routing session makes the router fail (DRT-0206), so extraction runs in a process of its own.

The third attempt (07e4c45, and f8c91a5 for its second round) reroutes only the nets of changed
cells again, and keeps one free site on each side of every new cell, so that no new cell abuts a
cell whose wires stay. Design repair used a margin of 5% in place of 20%: the nets that keep
their wires are judged on their extraction, and a margin of 20% had put 431 buffers on 330 nets
for 18 pins over the limit. The first round, at 13 threads beside a partial ``signoff`` run at 2
jobs:

.. list-table::
   :header-rows: 1

   * - Step of the third attempt
     - Setup WNS
     - Hold WNS
     - Slew violations
   * - Routed and extracted
     - +20.94 ps
     - -2.78 ps
     - 207
   * - 41 clock-buffer steps
     - +20.94 ps
     - -8.53 ps
     - 21
   * - Design repair (24 nets found at 5%, 25 buffers) and one buffer at a weak driver
     - +20.94 ps
     - -8.53 ps
     - 2
   * - Hold repair (302 endpoints, 433 buffers)
     - +13.16 ps
     - +5.02 ps
     - 2
   * - Routed and extracted (495 changed cells, 459 of them new; 979 nets rerouted)
     - +4.46 ps
     - +3.43 ps
     - 4

Every new cell found its free sites. The router took 22 min for pin access and 54 min for five
iterations (1,313, 115, 104, 1 and 0 violations), 33.5 GB at its peak. The four pins left were
gate-copy clock inputs at 60.3 to 60.6 ps behind ``clkbuf_leaf_215_clk``, a ``BUFx12f_ASAP7_75t_L``
driving eight gate copies in ``g_stop[4]``'s request queue 1::

    g_stop[4].g_slice.u_slice_if/g_request_queue[1].g_entry[0].u_entry_gate/u_icg_copy_2351/CLK   60.0   60.6   -0.6 (VIOLATED)

A second round changes only what misses (f8c91a5): it steps clock cells at the 60 ps limit, with
no repair margins, and a clock cell first takes a faster threshold flavour of the same footprint,
which keeps its wires. Its first version made the flavour step inside the incremental global
route, which took the two nets' detailed wires and stopped the round with "the design has
unrouted nets"; the routed database read ``design_is_routed`` 1 through the same global-route
window without the swap, and after the swap alone. The flavour step now comes first. The second
round stepped that buffer to ``BUFx12f_ASAP7_75t_SL``, changed nothing else, and wrote the
database without routing::

    eco: 08:39:38 round 2: after 1 clock-buffer flavour steps: setup WNS 4.46 ps, TNS 0.0 ps, hold WNS 3.43 ps, slew violations 0
    eco: 08:42:14 round 2: 0 new or changed instances (0 new), 0 nets rerouted
    eco: 08:46:17 round 2: routed and extracted: setup WNS 4.46 ps, TNS 0.0 ps, hold WNS 3.43 ps, slew violations 0

The first round ran under the script of 07e4c45 and the second under f8c91a5. The first round of
f8c91a5 makes the same changes as 07e4c45's, since that round made no swap between masters of one
footprint, where the two differ; the stage's stamp was written for f8c91a5 by hand, as the
Makefile writes it, and the final stage then ran from ``make final``.

Sign-off timing of the routed layout
------------------------------------

To read the routed layout with ``signoff`` while the ECO ran, the final stage was run once on the
routed database itself (``make final FINAL_INPUT=build/faaborg_xbar/routed.odb NUM_CORES=3``),
and ``signoff run --only slack,electrical,clocks -j 3`` read its result::

    OPEN  electrical   7 of 13 items passed, 2029 s
            fail slew/func/SS_aged: 207 pins over; worst g_stop[1].u_ring_stop/_1493_/C 0.1593 ns (at most 0.12)
            fail slew/func/TT: 7 pins over; worst g_port[3].u_port_rob/g_spare[0].data[219]$_DFF_P_/SE 0.1405 ns (at most 0.12)
            fail slew/func/FF: 7 pins over; worst g_port[3].u_port_rob/g_spare[0].data[219]$_DFF_P_/SE 0.1372 ns (at most 0.12)
    FAIL  slack        42 of 43 items passed, 2039 s
            fail pending/*: nothing fails under the pending row faaborg_xbar:slack: remove the row

So setup and hold are met at every corner in both modes on the routed layout without any ECO,
and the one failing item of ``slack`` is the pending row, which is now removed. On the flow's
own extraction the same layout read hold -2.78 ps, so that extraction is pessimistic at FF here.
The first path of the hold report at FF reads +0.1 ps (``timing/func/FF/hold.rpt``), which leaves no room for the 4 to 6 ps that flat timing
at the chip level can take. The electrical misses are the 207 slew pins at ``SS_aged`` that the
ECO's first round took to 2 before its route, and 7 scan-enable inputs of spare registers in
``g_port[3].u_port_rob`` at TT and FF. The clocks group had not ended at this record.

The implementation report on the same database::

    utilization 42.88 % of the core less SRAMs, 52.00 % with SRAMs
    ok   SLVT share: 0.98 % of 188510 cells (limit 25 %)
    clk      register   38315    428.5    478.8    527.5     99.1
    FAIL clock slew: worst 92.7 ps over 49277 clock network pins, 215 above 60 ps

What is open
------------

The whole ``signoff`` run of the final database is recorded in ``r15_signoff.rst``. The trunk
below M6 (467.3 um on 176 nets before the ECO) has no fix yet.
