Run 08: a power grid with M5 straps, and the first detailed route to the end
===========================================================================

Run 07 stopped the detailed route of run 06 after ten iterations at about 1,200 violations,
nearly all of them M3 spacing under the 74 M9 straps, where the grid stood an M2-to-M9 via stack
at every rail (36% of the block's width). Run 08 changes the grid (commit 8905fec) and takes
probe 07c's clock-tree database through global route, detailed route, an ECO on the trunk rule,
fill, GDS and the whole ``signoff run``.

Run 08 is a probe, not a rebuild. Its database is probe 07c's clock-tree database (run 06's
placement, clock-tree scripts of 672df81, whose output before repair eb04351 left byte for byte
equal) with the power grid taken out and built again by the committed grid scripts of 8905fec.
The step is ``runs/r08_swap_grid.tcl``. It takes out the supply wires, the supply pins and the
1,854 reserved M7 blockages, then runs ``flow/pdn.tcl``, ``pdngen`` and ``flow/post_pdn.tcl``.
The grid it draws equals, shape for shape, the one that the floorplan stage draws from run 06's
floorplan (104,571 supply shapes and vias, the same sorted list of layers, vias and
coordinates). A rebuild from the floorplan with the new grid need not give this placement:
global placement's routability mode reads the grid's blockages through the global router. That
rebuild has not run. The CI run on a clean clone of 0a8f7f6 builds through placement with the
new grid (see "Checks").

Cause
-----

pdngen joins each M2 rail to every M9 strap that crosses it with a via stack, and the intermediate
layers of each stack take the strap's full width. With 74 straps 1.728 um wide, the stacks stood
on 36% of the M3 tracks at every rail, and the router could not place the ``scan_en``
buffer-tree wires between them (1,452 of 1,542 M3 spacing markers at iteration 5 of run 07).

Fix
---

``flow/pdn.tcl`` (8905fec): M5 straps 0.12 um wide (a width of the layer's width table), a VDD and
VSS pair every 10.75 um (56 periods of the reserved M7 tracks), take the rails up. Only they have
stacks down to the rails. M8 straps 0.288 um wide, a pair every 40 rows, cross them, and the
stacks from M5 to M8 have one M7 cut, centred on the track after a reserved one. The M9 straps
(unchanged) meet M8 alone, with V8 arrays at a 0.114 um pitch. The SRAMs' M4 supply pins join
the M5 straps that cross them. The M8 straps are now pdngen's; ``flow/post_pdn.tcl`` no longer
draws them.

.. list-table::
   :header-rows: 1

   * - 
     - grid of run 06 and 07
     - grid of 8905fec
   * - supply shapes and vias
     - 1,179,555
     - 104,571
   * - stacks through M3 (M2 to M5, or to M9)
     - one per rail under each of 74 straps 1.728 um wide
     - 21,907 under 66 straps 0.12 um wide
   * - M3 resources at global route (after the flow's adjustments)
     - 1,561,134
     - 2,357,636
   * - M5 resources
     - 1,269,424
     - 1,890,945
   * - M7 resources
     - 766,571
     - 926,130
   * - supply shapes beside a reserved M7 track
     - 0
     - 0

Both nets are in one piece (``check_power_grid``, PSM-0040). pdngen drops 180 M2-to-M5 vias
(3 cuts each) of one VDD strap at x = 211.615 um, which runs along the left halo of SRAMs 4
and 5 where the rails stop; the rails beside it reach other straps. ``signoff run --early`` on the
swapped clock-tree database passes lock, placement (taps), exceptions, constrained and sdc.

Global route
------------

12 threads, global-route scripts of 8905fec (unchanged since run 06)::

    Layer   Resource   Demand    Usage    Overflow
    M2      1605966    618606   38.52%    0
    M3      2357636    980795   41.60%    0
    M4      1795839    522628   29.10%    0
    M5      1890945    222858   11.79%    0
    M6      1455004    259022   17.80%    0
    M7       926130     30492    3.29%    0
    total   10031520   2634401  26.26%    0     (07c: 32.97%)
    total wire 1,843,046 um (07c: 1,955,079), 178,699 nets
    stage 26 min 11 s with pin access; antenna check 0 net and 0 pin violations

Picture ``r08_grt.png``. Timing was not read at global route.

Detailed route
--------------

12 threads, ``DETAILED_ROUTE_END_ITERATION`` 30::

    pin access                  18.1 min
    iteration 0   39.5 min   50,499 violations   (run 06: 131,982)
    iteration 1   37.9 min    5,114              (21,301)
    iteration 2   17.8 min    2,733              (17,213)
    iteration 3    5.9 min      309              (4,020)
    iterations 4 to 12          235, 200, 162, 153, 137, 122, 107, 86, 22
    iterations 13 to 29         19 falling to 10, about a minute each
    stage 2 h 28 min, peak memory 30.0 GB, 1,520,174 um of wire, 1,907,769 vias
    antenna check after the route: 0 net and 0 pin violations

The ten violations left after iteration 29:

* six ``Rect Only`` markers on M6 where the 64 nm trunk wires of ``clk`` and ``reg_clk`` meet
  their 32 nm pins on the west edge. Through iteration 3, ``Rect Only`` on 64 nm trunk wires
  was most of what remained (243 of 309).
* four M4 spacing markers at the corners where two SRAMs of a column abut (SRAMs 0, 2, 4 and 6
  with the ones above them, at y = 93.936 um): the floorplan stacks each pair with no gap, and
  the router counts the obstruction of one against the pin of the other.

The 64 nm trunk width also breaks the kit's deck: M6.W.3 forbids an M6 width that is an even
multiple of the minimum, and the technology LEF's width table allows 32, 160 and 288 nm. So the
plan's double width cannot be drawn on M6. The flow (0a8f7f6) keeps double spacing on M6 at the
default width, and the width stays open in ``signoff/pending``.

ECO on the trunk rule
---------------------

``runs/r08_eco_trunk.tcl`` runs on the routed database in the flow's environment (12 threads):
the ``clock_trunk`` rule's M6 width goes from 64 to 32 nm with the 64 nm spacing kept, the
wires of the 569 nets with the rule are taken out, and incremental global routing and the
detailed router route them again.

::

    pin access                  14.5 min
    iteration 0   20.4 min   348 violations (M6 spacing 110, V6 and V5 cut spacing 56, ...)
    iteration 1   23.8 min    20
    iteration 2    0.6 min    13
    iteration 3    0.3 min     4
    iterations 4 to 29         4
    73 min 24 s in all, peak memory 31.2 GB; antenna check 0 net and 0 pin violations

The ``Rect Only`` markers are gone. The four left are the M4 spacing markers at the abutting
SRAMs, which no routing change can remove: the SRAM pairs need a gap in the floorplan. The
routed database after the ECO is the one that went on to fill, GDS and sign-off.

Clock-tree probes 08c and 08d
-----------------------------

Beside the route, two clock-tree probes on run 06's placed database (3 threads) mended most of
the clock slew that run 07 left. 08c (not committed) made every split net's ``BUFx8`` driver a
``BUFx16f`` and gave loads over 60 um from the driver a ``BUFx12f`` repeater. It left 28 pins
over 60 ps, worst 73.4 ps, on nets that were not split because their one group of loads lies
far from the driver (``clknet_5_2__leaf_clk_regs``, 8 leaf buffers about 75 um away) or that
slewed after balancing (``clknet_5_10__leaf_clk``, 14 loads). 08d (0a8f7f6) upsizes a
``BUFx8`` trunk driver only where its loads slew over 55 ps, includes the unsplit nets, and
looks again at every trunk net after balancing. Clock-tree stage, ``SS_aged``, func, placement
parasitics, both corners loaded:

.. list-table::
   :header-rows: 1

   * - 
     - 07c (run 08's tree)
     - 08c
     - 08d (flow now)
   * - setup WNS / TNS (ps)
     - -0.94 / -2.87
     - +0.85 / 0
     - -0.24 / -0.45
   * - hold WNS at the 5 ps margin (ps)
     - +1.50
     - +1.94
     - +1.50
   * - clock pins above 60 ps
     - 75
     - 28
     - 16
   * - worst clock slew (ps)
     - 107.2
     - 73.4
     - 60.4
   * - drivers made ``BUFx16f``, repeaters
     - 0, 0
     - 35, 5
     - 10 + 4 after balancing, 5
   * - balancing buffers
     - 854
     - 2,015
     - 880
   * - ``clk`` register latency, min / mean / max (ps)
     - 436.6 / 519.8 / 544.7
     - 436.6 / 527.1 / 547.1
     - 436.6 / 519.2 / 543.2
   * - SRAM latency (ps)
     - 511.6 to 528.2
     - 507.3 to 536.0
     - 509.7 to 532.8
   * - instances
     - 183,896
     - 184,642
     - 184,217
   * - stage time
     - 66 min (2 threads)
     - 95 min (3 threads)
     - 47 min (3 threads)

The 16 pins left over 60 ps in 08d (60.3 to 60.4 ps) are flops of one slice request-queue entry
behind a leaf buffer. The earliest register is the fabric reset synchronizer, clocked early on
purpose. Neither probe was routed: run 08's route carries 07c's tree.

Sign-off
--------

``signoff run signoff/faaborg_xbar.toml --out build/signoff/full -j 8`` on run 08's routed database
after the ECO (``6_final.odb``, ``6_final.gds`` streamed by the flow's ``do-gds``), with the
configuration of 0a8f7f6. Per group (seconds from the start):

* pass: lock, design, size, bench, coverage, mutants (survivors 9, 95 and 97, as before),
  placement, grid, crossings, macros, lvs (metal and vias traced to every pin, SRAMs as black
  boxes), parasitics, corners.
* N/A: frozen, rebuilt, antenna (the kit has no antenna rules).
* FAIL structure: 11 constant outputs not listed, ``reg_rdata`` bits that are 0 in every
  register (now listed under ``[[allow]]`` in the configuration, with the reason; not run again).
* FAIL equiv and gatesim: see the next section.
* FAIL rtl: the same 753 points against the RTL, and ``reg_rdata[16]``, ``[22]``, ``[25]``,
  ``[30]`` with 40 RTL registers without a partner (``signoff/pending``, ``rtl_reg_rdata``).
* FAIL slack: setup func ``SS_aged`` -21.7 ps (70 of 81,634 endpoints, -0.454 ns in all, worst
  ``entry_slice[1]`` of port 0's ingress to crossbar 0's ``pool[1]``); hold -5.6 ps at TT (3
  endpoints) and -12.5 ps at FF (190 endpoints, -0.485 ns), in both modes, on scan-input (SI)
  paths; the other 37 items pass.
* FAIL electrical: slew over the limit on 3,339 pins at ``SS_aged`` (worst 1.126 ns at an SI pin,
  against 0.12 ns), and capacitance on 4 flop outputs (61.4 fF against 46.08 fF), in both
  modes. The SI nets are the wires of the scan restitch, which runs after the last design
  repair.
* pass drc (3 of 3): the kit's deck on 166 of the die's 828 windows of 10 um, drawn by the tool;
  51,006 markers in 17 rules that stock blocks break too are not judged; SRAMs as black boxes.
  The 64 nm trunk wires were rerouted at 32 nm by the ECO before the GDS was written.
* ``--only structure`` again with the ``[[allow]]`` entry for the constant ``reg_rdata`` bits:
  7 of 7 pass (``build/signoff/structure08``).
* not finished: routing, power, ir, clocks, sdc, constrained, exceptions, levels, goals,
  faults and record had no result 72 minutes into the run, when this record was written (the
  timing audits of both modes and the routing check were still running), so the IR drop, power,
  clock and port-budget checks on the routed layout are not known. The run has no verdict line.

The clock-tree stage breaks the function
----------------------------------------

``equiv`` finds 752 registers and one SRAM input whose next states differ from the synthesized
netlist, and ``gatesim`` fails all 12 of its tests on the final netlist (read data with one bit
wrong, and design review DR2's traffic does not drain), while all 12 pass on the synthesized
netlist. The same configuration pointed at run 06's placed database (``--only equiv``) passes,
and pointed at the clock-tree database fails with the same 753 points, so the clock-tree stage
makes the change.

Cause, read in the two databases: the scan output ``scan_out[3]`` is driven by a port buffer
(``wire65820``) whose output net also feeds ``load_slew65819``, a load buffer that repair hung
there for functional loads of the old last flop of chain 3
(``g_port[0].u_port_rob/g_stage[2].data[138]``). ``restitch_by_leaf`` in ``flow/scan.tcl`` gives
the chain a new last flop and moved that port buffer's input to it (``written[17]``), which handed
the functional loads the wrong flop's output. That one net explains the SRAM input
``wd_in[138]``; the other points were not traced one by one.

Fix (flow/scan.tcl): the restitched chain's scan output gets a new ``BUFx4f`` from the new last
flop, and the old port buffer keeps its input; it is removed later if the port was its only load.
To test the mend, ``restitch_by_leaf`` and ``remove_unloaded_buffers`` ran on run 06's placed
database with ``flow/scan.tcl`` before and after it, and ``signoff run`` with the configuration
pointed at each result ran ``--only equiv``. Before: the same 753 points as run 08, so the restitch
alone accounts for all of them. After, first form: one point left, ``wd_in[138]``, because the old
net kept the port's name ``scan_out[3]`` beside the port in the written netlist. After, with that
net renamed (2de3257): equiv 6 of 6 items pass. No layout has been built with the mend: the scan
shift simulation, the clock tree and everything after it have not run with it.

Checks
------

On run 08's routed database after the ECO (``6_final.odb``, its SPEF and the abstract of
``make views``), run with the Makefile targets that ``scripts/signoff.sh`` calls:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` (``6_final.odb``)
     - SCAN SHIFT PASS: 16 chains, 38,204 flops, no mismatch
   * - ``make scan-shift-refuses``
     - refused the chain cut at flop 1,272 of chain 3 (not driven, first mismatch in cycle 1,272)
   * - ``make reset-xcheck``
     - RESET XCHECK PASS (RTL, Icarus, four-state)
   * - ``make reset-xcheck-refuses``
     - refused the RTL with an unreset ``rd_valid``
   * - ``make clock-wires``
     - FAIL: 230.2 um of trunk wire off M6 and M7 beyond pin-access stubs, on 133 of 569 trunk
       nets (longest group 18.2 um, ``clknet_5_20__leaf_clk_regs``), and 475.9 um in stubs of
       at most 1 um; trunk wire 6,379 um on M6 and 5,903 um on M7; every trunk net has the
       ``clock_trunk`` rule and every leaf net the default
   * - ``make reserved-tracks``
     - all 7 items pass: no routed, special or pin shape and no abstract obstruction within
       spacing of a reserved M7 track (380 M7 patches not read, as the script states)
   * - ``make implementation-report``
     - utilization 41.01% of the core less SRAMs (filler and decap left out, 44d3fc8), SLVT
       0.24%; ``clk`` register latency 396.7 / 478.2 / 511.5 ps, SRAMs 474.6 to 488.8 ps,
       ``reg_clk`` 88.3 to 100.0 ps; FAIL clock slew 94.3 ps, 429 pins over 60 ps (the 07c tree,
       extracted); 446,103 instances of which 271,027 taps, filler and decap
   * - ``make layout-checks-refuse``
     - all three cases refused (trunk detour, reserved-track jog, SLVT and weak clock)
   * - ``make views``
     - GDS, abstract LEF, Liberty for ``SS_aged`` and FF (one corner a session), netlist, SPEF
       and SDC written to ``build/views/``

``.ci/run`` on a clean clone of 0a8f7f6 with the machine's environment, beside the ECO: 7 passed,
0 failed, 63 min 18 s; the placement stage with the new grid took 42 min 26 s. ``make signoff``
as a whole (a clean rebuild to GDS) has not run: the database above is the probe's.

What is open
------------

By class, all in ``signoff/pending``:

* function: the scan restitch fault (equiv, gatesim, rtl), mended in 2de3257 and not yet built
  into a layout; ``reg_rdata`` bits 16, 22, 25 and 30 against the RTL (rtl).
* timing: routed setup -21.7 ps at ``SS_aged``; hold on scan-input paths (-12.5 ps at FF);
  slew on 3,339 scan-input pins and capacitance on 4 flop outputs, since no repair runs after the
  restitch; setup -0.24 ps after the tree in 08d.
* clock: slew 94.3 ps on run 08's routed 07c tree (60.4 ps and 16 pins in 08d at placement
  parasitics); 230.2 um of trunk wire below M6 beyond stubs; the trunk width of DR9 cannot be
  drawn (``trunk_width``).
* routing: four router markers where the stacked SRAMs abut; a rebuild from the floorplan with the
  new grid has not run.
* process: CI time; instances.
* goals: the all-port throughput figures (DR4).

What to do next, in order: build the flow now (grid, clock-tree fixes, restitch mend) from the
floorplan; run repair_design and the hold repair after the restitch, or restitch before repair;
leave a gap between the stacked SRAMs; denser M5 straps if the drop check asks for it; then the
route and the whole ``signoff`` run again.
