Run 14: rebuild of the local reset distribution, with the clock-tree and global-route fixes
==========================================================================================

Run 14 rebuilt the block from committed files at 6ffa902 (RTL with a ``reset_stage`` per unit
and pin group) with the flow of ffaca1f, through global routing. Detailed routing was not
started, because the RTL moved on during the run (the read alternation of ``slice_if`` in
08f6cb5 and DR18's fix in 31688c7, both in ``r14_bandwidth.rst`` and the design review). Its
figures judge the flow changes. Threads: 8 for every stage.

Stage times were 29 min to placement (synthesis, floorplan, global and detailed placement),
50 min for the clock tree and 58 min for global routing with its new repair, of which 15 min
went to design repair and 9 min to timing repair.

Synthesis and placement
-----------------------

Synthesis gives 151,383 cells and 38,415 flops (``make unit-cells``), against 149,320 and
38,374 for the frozen RTL of 1818264. The 41 new flops are the reset stages. ``flow/floorplan.py``
now keeps the outline fixed at RTL freeze and only reports the die it would derive, so the die
stays 355.968 by 222.480 um, at 46.09% starting utilization.

The placed design misses setup at ``SS_aged`` by 1.94 ps with ideal clocks, from port 1's
``entry_slice`` through its head-of-queue logic and ``local_xbar``'s arbitration into an
inject data register (26 cells, 887 ps). The shader-input path through the address hash, which
missed by 5.8 ps routed in run 10, is not among the five worst placed paths. Neither was treated
further here, since the clock tree's and global route's repair close them (below).

Clock tree
----------

The fabric synchronizer's early clock buffer is gone, because the reset paths are now one flop
to the next inside a unit. Three things are new in ``flow/post_cts.tcl``::

    post_cts: 1412 clock gate steps, worst gated clock slew 45.2 ps
    post_cts: clock_trunk rule on 701 nets
    post_cts: 5357 clock nets kept from repair, 0 of them retyped CLOCK
    post_cts: 31620 hold buffers, ending at scan inputs 20083, SRAM inputs 0, data pins 5020, inside chains 6517

The gate copies are stepped up at placement estimates over 45 ps: 874 to ``ICGx5`` and 269 to
``ICGx6p67DC`` of 3,084 gates (216 gates and 2,868 copies). Every clock net was already typed
CLOCK before the new pass, so the reason given for it in ffaca1f (that run 10's repair repeater
in a trunk net had made a signal net for the router) does not hold for this tree. Run 10's
``wire*`` buffers come from the tree builder's own long-wire repair (``-repair_clock_nets``,
which inserted 9 buffers in 4 nets here). All 5,357 clock nets are now marked dont-touch, so no
repair after the tree can buffer them.

The hold count of the last line missed the buffers with hierarchical names. Read from the
database by their class (a chain of hold buffers counted by the pin at its end):

.. list-table::
   :header-rows: 1

   * - Class
     - Hold buffers
   * - Scan inputs (``SI``)
     - 21,127
   * - Functional data pins
     - 14,353
   * - Both
     - 1,801
   * - SRAM inputs
     - 849
   * - Total
     - 38,130

The repair's own log counts 16,810 and 1,947 buffers in its two passes (18,757), against
16,025 and 4,794 (20,819) in run 10. The log's count and the database's differ by a factor of
two, and this was not traced. The scan class is the largest. A hold report at FF on the tree's database (placement
parasitics) shows why. A chain link from one flop's ``QN`` (30 ps at FF) to the next flop's
``SI`` meets the hold time (5 ps), the 10 ps hold uncertainty and the 15 ps margin almost
exactly, so even a link inside one leaf group asks for a buffer. Where a link crosses from a
free-running leaf to a flop behind a gate copy, the capture clock arrives later still: on
``g_port[5].u_port_ingress/used[2]`` to ``g_port[6].u_port_rob/g_stage[2].data[1]/SI`` the
launch clock reaches its flop at 289.5 ps and the capture clock at 368.2 ps, and two hold
buffers sit on the link. Since the global route found only 14 endpoints under its 10 ps margin
after this repair, the tree stage now repairs hold to 10 ps as well (e961806), which run 15
will measure. Instances after the tree: 215,863.

At the end of the stage, on placement parasitics: setup +7.72 ps, hold +14.92 ps.

Global route
------------

Global routing needed extra iterations to clear its first overflow, and ended with none, at
26.27% of the resources. Repair on global-route parasitics then read::

    repair_design -verbose -slew_margin 20
    [INFO RSZ-0034] Found 490 slew violations.
    [INFO RSZ-0039] Resized 108 instances.
    [INFO RSZ-0038] Inserted 807 buffers in 435 nets.
    [INFO RSZ-0094] Found 454 endpoints with setup violations.
           0* | ... | -126.055 | ... | g_port\[0\].u_port_rob/g_stage\[3\].u_gate/u_icg_copy_183/ENA
        final | ... |   10.016 | ... | g_stop\[1\].g_slice.u_slice_if/g_response_queue\[0\].g_entry\[0\].u_entry_gate/u_icg_copy_1724/ENA
    [INFO RSZ-0046] Found 14 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 13 hold buffers.
        final | ... |  10.124 | ... | g_stop[1].u_ring_stop/g_direction[1].data[116]$_DFF_P_/SI

So placement estimates had left 490 slew violations, and the worst setup paths at global-route
parasitics are the enables of the gate copies, whose clock arrives one gate delay before the
registers'. Both are repaired with margin at this stage (setup +10.0 ps, hold +10.1 ps),
at a cost of 807 buffers and 249 resized cells. Instances: 216,705.

The new guide mode of ``clock_wires.py`` read the trunk before detailed routing
(``make clock-guides``)::

    ok   guided trunk nets: 701 of 701 have guides
    FAIL trunk guides on M6 and M7: 7626.0 um of lower-layer guides in single gcells at the nets' pins (gcell 0.57 um), 164.7 um elsewhere on 4 nets
         clknet_5_8__leaf_clk_regs: 70.11 um of guides off M6 and M7, longest 46.74 um
         clknet_3_3_0_clk_regs: 41.61 um of guides off M6 and M7, longest 16.53 um
         clknet_leaf_145_clk: 33.06 um of guides off M6 and M7, longest 5.70 um
         clknet_1_0_0_clk: 19.95 um of guides off M6 and M7, longest 10.26 um

All four nets are typed CLOCK, carry the ``clock_trunk`` rule and drive only buffers, so the
router's M6 to M7 clock range applied to them and still was not kept. Run 10's probe had found
M4 or M5 guides on 482 of 524 trunk nets, counting pin access. The cause for these four is not
known yet. ``make clock-guides-refuse`` adds a 30 um M4 guide to a trunk net and is refused with
that net listed.

The layout picture of the globally routed database is ``r14_grt.png`` (``make picture``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (flow 0d4a0e6)
     - Run 14 (flow ffaca1f)
   * - Setup after the tree, placement parasitics
     - +2.09 ps
     - +7.72 ps
   * - Hold after the tree, placement parasitics
     - +14.89 ps
     - +14.92 ps
   * - Setup at global-route parasitics
     - -28.3 ps on 285 endpoints (probe, no repair)
     - +10.0 ps after repair (-126.1 ps before)
   * - Hold at global-route parasitics
     - +5.94 ps
     - +10.1 ps after repair
   * - Worst gated clock slew, placement parasitics
     - 59.9 ps
     - 45.2 ps
   * - Hold buffers by the repair's log
     - 20,819
     - 18,757 (38,130 in the database)
   * - Trunk guides below M6 away from pins
     - not read
     - 164.7 um on 4 of 701 nets
   * - Instances after global route
     - 212,251 after the tree
     - 216,705

Not done in this run: detailed routing, extraction, the ECO, the final stage and every
``signoff`` group on the layout. A reworked ECO stage that routes only the nets it changed was
tried on the platform's small ``gcd`` design and is not in the flow: with a buffer inserted
inside an incremental global route, the detailed router kept the wires of all but 8 of 441
nets and left one violation after 10 iterations, but after a hold repair of 19 buffers it
stopped with ``DRT-0206`` (49 nets with pins that their guides did not reach). The committed ECO stage is still
the one of run 12, which reroutes every signal wire.
