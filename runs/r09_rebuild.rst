Run 09: the committed flow from the floorplan to GDS
===================================================

Run 09 is the first layout that the committed flow builds end to end: ``make place``, ``make
cts``, ``make grt``, ``make route`` and ``make final`` of 362ec43 on the frozen RTL, then ``make
views``, the whole ``signoff run`` and the project's own checks. It carries everything that run
08 tried as a probe: the power grid of 8905fec, the clock-tree fixes of 0a8f7f6, the scan
restitch mend of 2de3257, and two changes of 362ec43.

The run was made from commits that were lost with their machine before they landed. 362ec43
holds the same flow files, and the hashes in this record name it.

Changes in 362ec43
------------------

* ``flow/floorplan.py``: the two SRAMs of a column stand 0.288 um (six M4 tracks) apart. Abutted,
  the upper SRAM's lowest M4 pin sat 48 nm from the lower one's obstruction, and M4 needs 72 nm
  beside wide metal. That gave run 08's four router markers, which no routing change could
  remove. The gap lies inside the SRAMs' halos, so no row lies between them.
* ``flow/post_cts.tcl``: ``repair_design`` runs again after the scan restitch, ahead of the setup
  and hold repair. The restitched chains run from leaf group to leaf group, and in run 08 their
  scan-input nets slewed up to 1.126 ns with no repair after them. The trunk-net filter and the
  worst load slew became procs shared by the split, the upsizing and the pass after balancing,
  and parasitics are estimated again only when a driver changed.

Stages
------

Thread counts: placement and clock tree 8 (the Makefile's default), global route 12, detailed
route 14, final 14. The thread count was given on make's command line
(``make grt NUM_CORES=12``, ``make route NUM_CORES=14``, ``make final NUM_CORES=14``). A
rebuild with the Makefile's default of 8 threads need not repeat the route exactly.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - floorplan and placement
     - about 36 min
     - setup WNS -48.1 ps before repair (TNS -6.60 ns), -2.6 ps after (TNS -4.9 ps)
   * - clock tree and its repair
     - 32 min 22 s
     - setup -0.03 ps (TNS -0.05 ps), hold +1.42 ps at the 5 ps margin, placement parasitics,
       both corners loaded
   * - global route
     - 28 min 3 s (pin access 18.5 min)
     - overflow 0, 25.81% of resources used, 1,816,958 um; antenna check 0 and 0
   * - detailed route
     - 1 h 55 min (pin access about 18 min)
     - 0 violations after iteration 7; 1,494,806 um of wire, 1,852,444 vias; peak 29.9 GB;
       antenna check 0 net and 0 pin violations
   * - fill, final report, GDS
     - 20 min
     - the flow's own drop analysis reads 6.35% on VDD with its default activity, fed over
       the M9 pin ends (not the sign-off figure)

The clock-tree stage, in order: 32 trunk nets split behind 130 ``BUFx12f`` buffers, 6 trunk
drivers made ``BUFx16f`` and 2 repeaters, 802 balancing buffers in two rounds (groups from 982.0 to
1033.0 ps), 1 more driver made ``BUFx16f`` after balancing, the clock_trunk rule on 505 nets, then
``repair_design`` after the restitch (68 slew and 8 capacitance violations, 345 buffers on 68
nets), setup repair (1,284 endpoints; 40 buffers inserted, 77 removed, 238 cells resized) and
hold repair (6,964 endpoints, worst -90.7 ps, TNS -235.9 ns at the start; 12,649 hold buffers,
2.4% more area). Probe 08d's summary line gave 2,977 hold buffers, but its progress table
reached 9,324 buffers before its count restarted, so the two stages are alike. 184,367
instances after the stage.

Detailed route, violations after each iteration::

    iteration 0   40.9 min   50,480   (run 08: 50,499)
    iteration 1               4,567   (5,114)
    iteration 2               2,309   (2,733)
    iteration 3                  30   (309)
    iterations 4 to 7        5, 4, 4, 0

The router stopped at zero, so the stage took 1 h 55 min where run 08's took 2 h 28 min and
ended at ten. The SRAM gap removed the four M4 markers, and the trunk's default M6 width
(0a8f7f6) the ``Rect Only`` markers.

Clock slew after the tree
-------------------------

``implementation_report.py`` on the clock-tree database (placement parasitics) reads 120.9 ps
worst and 49 clock pins over 60 ps. Seven nets slew over 60 ps, five of them level-4 nets of the
register tree (``clknet_4_*_0_clk_regs``), each driven by a ``BUFx12f``::

    clknet_4_5_0_clk_regs    120.9 ps   13 loads, 60 to 100 um from the driver
    clknet_4_14_0_clk_regs    89.2 ps    7 loads
    clknet_4_4_0_clk_regs     75.6 ps    4 loads
    clock_repeater_2_net      70.9 ps    5 loads
    clknet_4_13_0_clk_regs    68.8 ps   15 loads
    clock_balance_3_net65452  68.6 ps    2 loads (a leaf net)
    clknet_4_15_0_clk_regs    67.2 ps    5 loads

None of the five was split, and the upsizing passes touch only ``BUFx8`` drivers. Why the split
loop passed them over (their slew then, or a leaf load at that time) was not found: the stage's
log does not name the nets it reads, and a probe of the stage did not fit in this run. In probe
08d, on run 06's placement, these nets stayed under 60.4 ps.

Sign-off
--------

``signoff run signoff/faaborg_xbar.toml --out build/signoff/full -j 12`` on run 09's routed
database (``6_final.odb`` and ``6_final.gds`` of ``make final``), with the configuration and the
pending list of 362ec43. Per group, with seconds from the start:

* pass: lock, design (125 s), size, bench, structure (the 11 constant ``reg_rdata`` bits now
  listed), coverage, mutants (523 s; survivors 9, 24, 95, 97), crossings, placement, lvs (2,216 s; metal and vias traced
  to every pin, SRAMs as black boxes), drc (2,556 s; the kit's deck on 166 of the die's 828
  windows, 52,075 markers in 15 rules that stock blocks break too not judged), power (2,558 s),
  grid, parasitics, macros, corners.
* N/A: frozen, rebuilt, antenna (the kit has no antenna rules).
* equiv, rtl and gatesim: every item passes (equiv and rtl 6 of 6 with ``scan_en`` = 0,
  gatesim 24 of 24), and each group fails only its ``pending/*`` item, because the pending rows
  for run 08's restitch fault were still listed. Those rows are now removed, and ``--only
  equiv,rtl,gatesim`` with the new list passes all three (``build/signoff/func09``).
* open, slack (37 of 42 items pass)::

      setup/func/SS_aged  -29.2 ps  148 of 81,624 endpoints, -0.970 ns in all
                          worst u_reset_sync_fabric/stages[1] to a clock-gate copy's ENA in
                          port 2's ROB; the five worst paths all start there
      hold/func/SS_aged    -2.8 ps  1 endpoint, a scan input (g_request_queue ... stored[29]/SI)
      hold/func/FF         -9.0 ps  97 endpoints, -0.242 ns in all; the reported paths end
                                    at SRAM write data (g_port[3] wd_in[173] worst) and at
                                    u_reg_block held_wdata and held_addr
      hold/shift           the same two figures
      setup at TT and FF, setup in shift mode, hold at TT: pass

* open, electrical (7 of 13 items pass): slew over the limit on 2,937 pins at ``SS_aged``, 410 at
  TT and 344 at FF, in both modes, worst 0.702 ns at ``test_mode_buffer_137/A`` against 0.12 ns.
  The pins at ``SS_aged``, read from ``timing/func/SS_aged/max_slew.rpt``::

      scan_en_buffer inputs        1,547   up to 0.537 ns
      test_mode_buffer pins          147   up to 0.702 ns
      flop SE pins                   364   up to 0.404 ns
      flop CLK pins (60 ps limit)    365   up to 68.8 ps (the clock slew item)
      clock-gate ENA pins            111   up to 0.196 ns
      others                         403   the test_mode port 0.327 ns, logic and repair
                                           buffers in the ROBs and slice interfaces up to about
                                           0.22 ns, 9 scan inputs up to 0.154 ns

  Capacitance passes (run 08 had four flop outputs over). For the scan-enable and test-mode
  pins, the likely cause, found by reading the constraints and not yet tested by a run: the flow
  reads ``constraints/func.sdc``, whose ``set_case_analysis`` holds ``scan_en`` and
  ``test_mode`` at 0, so neither placement's nor the clock-tree stage's ``repair_design`` treats
  those nets, while ``signoff`` judges their slew in both modes. The cause of the ENA and other
  misses was not read. The repair after the restitch took the scan inputs from 1.126 ns (run 08)
  to 9 pins at up to 0.154 ns.
* ir: VSS drops 2.43% (17.0 mV of 0.7 V) at the workload's power, fed at the block's M9 pins, under
  the 3% budget. VDD had no result when this record was written.
* not finished: routing, ir for VDD, clocks, sdc, constrained, exceptions, levels, goals, faults
  and record had no result about 95 minutes into the run, when this record was written. The two
  timing audits (``timing/func/SS_aged/audit.tcl`` and ``timing/shift/SS_aged/audit.tcl``) had run
  for about 46 minutes each, and no other job of the run was active. The run has no verdict line,
  so VDD's drop, the clock checks, the port budgets and the router's own check on the routed
  database are not known. ``signoff run --early`` on this run's clock-tree database passed lock,
  placement (taps), exceptions, constrained and sdc (``build/signoff/early_cts09``).

Timing by corner and mode (routed, extracted, ``signoff`` slack)::

    mode   corner   setup WNS    setup TNS   hold WNS
    func   SS_aged  -29.2 ps     -0.970 ns   -2.8 ps
    func   TT       met                      met
    func   FF       met                      -9.0 ps (97 endpoints, -0.242 ns)
    shift  SS_aged  met                      -2.8 ps
    shift  TT       met                      met
    shift  FF       met                      -9.0 ps

The setup miss comes from the early clock of the fabric reset synchronizer, which the clock-tree
stage gives about 80 ps of lead on purpose: at placement parasitics the stage's worst setup slack
was -0.03 ps, and routed these paths miss by up to 29 ps. The reported FF hold paths end at the
SRAM write-data pins and at the register port's ``reg_clk`` input registers. The clock-tree stage left the worst hold slack at +1.42 ps with
placement parasitics, so the routed parasitics cost the worst paths about 10 ps or more.


Checks
------

On run 09's routed database (``6_final.odb``, its SPEF and the abstract of ``make views``), run
with the Makefile targets that ``scripts/signoff.sh`` calls, beside the ``signoff`` run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift`` (``6_final.odb``)
     - SCAN SHIFT PASS: 16 chains, 38,204 flops, no mismatch
   * - ``make scan-shift-refuses``
     - refused the chain cut at flop 1,272 of chain 3
   * - ``make reset-xcheck``
     - RESET XCHECK PASS (RTL, Icarus, four-state)
   * - ``make reset-xcheck-refuses``
     - refused the RTL with an unreset ``rd_valid``
   * - ``make clock-wires``
     - FAIL: 353.2 um of trunk wire off M6 and M7 beyond pin-access stubs, on 131 of 505 trunk
       nets (longest group 34.5 um, ``net65447``), and 427.1 um in stubs of at most 1 um; trunk
       wire 5,695 um on M6 and 5,530 um on M7; every trunk net has the ``clock_trunk`` rule and
       every leaf net the default
   * - ``make reserved-tracks``
     - all 7 items pass: no routed, special or pin shape and no abstract obstruction within
       spacing of a reserved M7 track (382 M7 patches not read, as the script states)
   * - ``make implementation-report``
     - utilization 41.04% of the core less SRAMs (50.45% with them), SLVT 0.22%; ``clk``
       register latency 438.7 / 491.0 / 517.4 ps, SRAMs 480.8 to 511.7 ps, ``reg_clk`` 88.2 to
       101.4 ps; FAIL clock slew 102.1 ps, 403 pins over 60 ps; 442,171 instances of which
       266,632 taps, filler and decap
   * - ``make layout-checks-refuse``
     - all three cases refused (trunk detour, reserved-track jog, SLVT and weak clock)
   * - ``make views``
     - GDS, abstract LEF, Liberty for ``SS_aged`` and FF (one corner a session), netlist, SPEF
       and SDC written to ``build/views/``

``.ci/run`` on a clean clone of 362ec43 with the machine's environment, beside the clock-tree
and global-route stages: 7 passed, 0 failed, 61 min 15 s (placement 44 min 52 s).

What is open
------------

By class, all in ``signoff/pending``:

* timing: routed setup -29.2 ps at ``SS_aged`` from the early-clocked reset synchronizer; hold
  -9.0 ps at FF and -2.8 ps at ``SS_aged``; slew on the ``scan_en`` and ``test_mode`` trees,
  clock-gate enables and about 400 other pins; setup
  -0.03 ps after the tree. No repair runs after the clock-tree stage, and no ECO has run.
* clock: slew 102.1 ps routed (403 pins) on five unsplit register-tree nets and the leaf nets
  behind them; 353.2 um of trunk wire below M6 beyond stubs; the trunk width of DR9 cannot be
  drawn (``trunk_width``).
* process: CI time; instances.
* goals: the all-port throughput figures (DR4).

Closed by this run: the function of the routed netlist (run 08's restitch fault), the router
violations (none left), the capacitance misses, most of the scan-input slew misses (9 pins left, up to 0.154 ns), and the four
``reg_rdata`` bits that the ``rtl`` check reported against run 08's netlist. The last were a
side effect of that fault: ``rtl`` passes on run 06's placed database, on this run's clock-tree
database and on its routed netlist, with the equal ``reg_rdata`` registers merged by synthesis
(one flop, ``reg_rdata[26]``, drives ``reg_rdata[16]``, ``[22]``, ``[25]``, ``[26]`` and
``[30]``).

Mutants: survivor 24 is new in this run (``rtl/local_xbar.sv:49``, bit 2 of the other-parity
choice of stop 3's inject arbiter stuck at 0, so port 2 of that group never takes a slot that the
first requester leaves while its pool is short). The mutants check still passes its bars. No test
for it has been written yet; survivors 9, 95 and 97 are as before.

What to do next, in order: let ``repair_design`` see the ``scan_en`` and ``test_mode`` trees
(take their case analysis off for the flow's repair, as shift mode needs them repaired too); find
why the split loop passes over the register tree's level-4 nets and split or upsize them after
balancing too; give the reset synchronizer's early clock less lead, or time its paths at global
route; then an ECO on the routed database for the last setup and hold misses.
