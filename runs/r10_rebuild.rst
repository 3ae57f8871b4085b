Run 10: slew, clock slew and hold margins in the clock-tree stage
=================================================================

Run 10 is the committed flow of 0d4a0e6 from synthesis to GDS on the frozen RTL: ``make
place``, ``make cts``, ``make grt``, ``make route`` and ``make final``. The build folder was
empty, so every stage ran. Placement repeats run 09 exactly (same flow files). The clock-tree
stage carries the fixes that run 09's sign-off called for.

Changes
-------

* ``flow/post_cts.tcl``, design repair after the scan restitch runs with ``scan_en`` and
  ``test_mode`` free of case analysis. The functional SDC holds both at 0, and the timer then gives
  their nets no slew, so no repair had seen their buffer trees (run 09: 2,058 pins over 120 ps on
  those trees). Timing repair runs under the functional case analysis again.
* The same stage repairs to margins that cover run 09's gap between placement estimates and the
  routed, extracted layout: slew 20% under the limit, setup 10 ps, hold 15 ps. Placement keeps
  the flow's defaults.
* A clock-slew pass after balancing reads every clock net that a buffer drives against 50 ps. It
  upsizes the driver a step at a time up to ``BUFx16f``, and then splits the loads more than 40
  um away into groups of four behind ``BUFx12f`` repeaters half way. The cause of run 09's
  121 ps nets was read from the pass's own listing: the trunk split hangs its group buffers on
  the parent net at the groups' centres, 60 to 100 um from a ``BUFx12f`` that the older passes
  only upsize when it is a ``BUFx8``.
* A hold-only repair pass after legalization (see below).

Two clock-tree runs came before the one routed here. The first (5f4f01d) was stopped in its
repair, once its clock-slew pass had left a single repeater for 13 far loads at 70.9 ps, and the
pass was rewritten to split far loads into groups of four (3fb3913). The second ran to the end
but left the hold misses described below, and its global route was stopped.

Stages
------

Threads: placement and clock tree 8, global route 14, detailed route 14, final 14, given on
make's command line.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, floorplan and placement
     - 35 min 16 s
     - setup WNS -48.1 ps before repair (TNS -6.60 ns), -2.6 ps after (TNS -4.9 ps), as run 09
   * - clock tree and its repair
     - 42 min 0 s
     - setup +2.09 ps, hold +14.89 ps (both corners loaded, placement parasitics); 212,251
       instances
   * - global route
     - 23 min 11 s
     - overflow 0 after the extra iterations, 26.17% of resources used, 1,859,304 um;
       antenna check 0 and 0
   * - detailed route
     - 1 h 27 min (pin access about 13 min)
     - 0 violations after iteration 7; 1,511,337 um of wire, 1,985,196 vias; peak 31.7 GB;
       antenna check 0 net and 0 pin violations
   * - fill, final report, GDS
     - 15 min 47 s
     - the flow's own drop analysis reads 7.34% on VDD with its default activity, fed over the
       M9 pin ends (run 09: 6.35%; not the sign-off figure)

The clock-tree stage, in order: the same split, upsizing and balancing as run 09 (32 trunk nets
behind 130 buffers, 802 balancing buffers), then the new clock-slew pass::

    post_cts: 17 clock nets over 50 ps in round 1
    post_cts:    121.0 ps  clknet_4_5_0_clk_regs  clkbuf_4_5_0_clk_regs BUFx12f_ASAP7_75t_L  leaf 0  loads 14
    post_cts:     88.7 ps  clknet_4_14_0_clk_regs  clkbuf_4_14_0_clk_regs BUFx12f_ASAP7_75t_L  leaf 0  loads 8
    ...
    post_cts: 10 clock nets over 50 ps in round 2
    post_cts: 1 clock nets over 50 ps in round 3
    post_cts: 0 clock nets over 50 ps after 19 upsized drivers and 19 repeaters

Design repair with the test ports free found 2,164 slew and 8 capacitance violations (run 09: 68
and 8) and inserted 3,791 buffers on 1,678 nets. Setup repair to the 10 ps margin treated 1,434
endpoints. The combined setup and hold call then found 25,778 endpoints under the 15 ps hold
margin, inserted 16,025 hold buffers and stopped with ``RSZ-0064`` at -60.4 ps (TNS -10.9 ns),
with its worst endpoint unchanged from the start. The unrepaired paths ran from the scan-input
ports to the first flop of each chain, into the SRAM write-data pins and into a few functional
inputs, and their setup slack was over 300 ps. A hold-only call on that database in a separate
session reached +15.0 ps with 2,507 buffers, so the stage now ends with a hold-only pass after
legalization. In the run it found 3,072 endpoints and inserted 4,794 buffers, and the stage
ended at +14.89 ps hold and +2.09 ps setup.

``implementation_report.py`` on the clock-tree database (placement parasitics) now passes every
item: clock slew worst 59.9 ps over 48,256 clock pins, none above 60 ps (run 09: 120.9 ps, 49
pins). The worst pins are flops behind clock-gate copies (``ICGx4`` with up to 16 flops), which
the pass does not resize. ``clk`` register latency 467.7 / 519.0 / 555.0 ps, SRAMs 509.1 to
534.9 ps; SLVT 0.76%; utilization 44.31% of the core less SRAMs.

Detailed route, violations after each iteration::

    iteration 0   25.2 min   49,946   (run 09: 50,480 in 40.9 min)
    iteration 1   28.4 min    4,804   (4,567)
    iteration 2   11.7 min    2,509   (2,309)
    iteration 3    3.6 min       57   (30)
    iterations 4 to 7        6, 1, 1, 0

Timing at global route
----------------------

A probe on the global-route database (``5_1_grt.odb`` and its SDC, both corners, parasitics
from the global route, one thread) read setup -28.3 ps (TNS -2.24 ns, 285 endpoints) and hold
+5.94 ps. The setup misses are a new class. They end at clock-gate copy enables in the local
crossbars, the port ingress and the slice interfaces, and mostly start at the port ingress's
``entry_slice`` and ``entry_write`` registers (123 endpoints from port 6's ``entry_slice[0]``
alone), through about 16 levels of arbitration logic, where the enable pin needs 52.9 ps of
setup. Only 15 start at the fabric reset synchronizer, which was run 09's class. The same probe
then ran ``repair_timing -setup -setup_margin 5`` on those parasitics, which reached +5.04 ps
with 89 cells resized, 4 buffers inserted, 11 removed and 9 pin swaps, and left hold at +5.94
ps. So a setup repair at global route, or an ECO on the routed database, closes this class at
small cost. Neither is in the flow yet: the stage skips its repair (``SKIP_INCREMENTAL_REPAIR``)
and no ECO stage exists. ``signoff``'s extracted timing of the routed layout (below) does not
show this class.

The same probe listed 670 pins over their slew limit at global-route parasitics under the
functional case analysis (so the test-enable trees are not among them):

* 457 flop clock pins at up to 64.9 ps against 60 ps. The worst listed are behind clock-gate
  copies (request queue entries of the slice interfaces and ROB staging registers), and the 402
  that ``signoff`` later listed at ``SS_aged`` are all driven by ``ICGx4`` copies, read against
  the routed database. The copies are ``ICGx4``
  with up to 16 flops, and the clock-slew pass resizes only buffers. The kit also has
  ``ICGx5`` and ``ICGx8DC``.
* 213 data pins at up to 238 ps against 120 ps, 418 of all 670 in the ROBs and 230 in the
  slice interfaces: repair buffers on long nets beside the SRAM columns, clock-gate enables and
  SRAM write-data pins. The 20% slew margin at placement parasitics did not cover them.

Checks
------

On run 10's routed database, with the Makefile targets that ``scripts/signoff.sh`` calls. The
clock-wire and scan checks read ``build/faaborg_xbar/routed.odb`` (the routed database ahead of
the final stage, same wires) while the final stage ran, and the others read ``6_final.odb``,
its SPEF and the abstract of ``make views``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - SCAN SHIFT PASS: 16 chains, 38,204 flops, no mismatch (10 min 38 s)
   * - ``make scan-shift-refuses``
     - refused the chain cut at flop 1,272 of chain 3
   * - ``make reset-xcheck``
     - RESET XCHECK PASS (RTL, Icarus, four-state)
   * - ``make reset-xcheck-refuses``
     - refused the RTL with an unreset ``rd_valid``
   * - ``make clock-wires``
     - FAIL: 343.5 um of trunk wire off M6 and M7 beyond pin-access stubs, on 133 of 524 trunk
       nets (``net65447`` 36.85 um, then nets such as ``clknet_leaf_12_clk`` at up to 9.9 um,
       which feed a balancing buffer and so count as trunk), and 445.7 um in stubs of at most
       1 um; trunk wire 5,910.5 um on M6 and 5,574.3 um on M7; every trunk net has the
       ``clock_trunk`` rule and every leaf net the default
   * - ``make reserved-tracks``
     - all 7 items pass (394 M7 patches not read, as the script states)
   * - ``make implementation-report``
     - utilization 44.31% of the core less SRAMs (53.21% with them), SLVT 0.76%; ``clk``
       register latency 429.3 / 482.0 / 521.9 ps, SRAMs 467.6 to 507.7 ps, ``reg_clk`` 88.4
       to 101.2 ps; FAIL clock slew 66.4 ps, 423 pins over 60 ps (worst
       ``g_port[4].u_port_rob/g_stage[3].data[104]``); 470,851 instances of
       which 267,428 taps, filler and decap
   * - ``make layout-checks-refuse``
     - all three cases refused (trunk detour, reserved-track jog, SLVT and weak clock)
   * - ``make views``
     - GDS, abstract LEF, Liberty for ``SS_aged`` and FF (one corner a session), netlist, SPEF
       and SDC written to ``build/views/`` (10 min 27 s)

Before and after, routed and extracted (``implementation_report.py``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 09
     - run 10
   * - clock slew, worst
     - 102.1 ps
     - 66.4 ps
   * - clock pins over 60 ps
     - 403
     - 423
   * - ``clk`` register latency, min / mean / max
     - 438.7 / 491.0 / 517.4 ps
     - 429.3 / 482.0 / 521.9 ps
   * - utilization, core less SRAMs
     - 41.04%
     - 44.31%
   * - SLVT share
     - 0.22%
     - 0.76%
   * - instances after the clock tree
     - 184,367
     - 212,251

``.ci/run`` on a clean clone of 3e07fcf with the machine's environment, beside clock-tree and
global-route runs: 7 passed, 0 failed, 42 min 12 s (placement 31 min 9 s). Its mutants step drew
49 caught, 5 proved equal and 1 survivor.

Mutants and bench
-----------------

Two bench checks were added to existing runs (the bench keeps its 12 runs, about 5.3 s of
simulation in all). ``test=reg_reset`` now pulses ``rst_n`` in test mode with ``scan_en`` low.
The readies must be low as ``rst_n`` falls and high within four cycles of its rise, and the
registers must read their reset values. ``test=reset`` now raises a register write while the
fabric is in reset, moves ``reg_addr`` and ``reg_wdata`` to another register two ``reg_clk``
edges later, and checks that the write lands where it started. The first catches mutant 9 (the
reset bypass input inverted), the second mutant 97 (the request level stuck in the start term).
Mutant 24, a survivor of run 09's draw, was proved equal in this session's draws.

Mutant 95 (``out_far[1]`` of stop 1 inverted) still survives. Its only load picks which of two
identical half-sector registers takes a beat, so inverting it swaps their roles. A SymbiYosys
comparison of two copies of ``local_xbar`` group 0, one with ``eject_far[1]`` inverted, on every
output in every cycle from a zero start (``abc pdr``), passed in 462 s in a scratch folder. It
is not committed, and ``signoff``'s own proof did not decide this mutant in its time. The same
set-up with ``eject_valid[1]`` inverted failed at step 1.

Two weaknesses came up and were left alone. The second bench check moves the register fields
while ``reg_req`` is high, and the interface description does not say whether the fields must
stay still until ``reg_ack``. If they must, that check drives the pins outside the protocol. And
``reg_block``'s start term does not depend on ``reg_rst_n``, so a request held high into a
register-port reset could reload the held copy. That case was not tested, since the master's
behaviour during that reset is not stated.

Sign-off
--------

The whole ``signoff`` run on run 10 came later and is described under "Whole sign-off run"
below. First, ``signoff run
signoff/faaborg_xbar.toml --only slack,electrical,clocks -j 4 --out build/signoff/timing10`` was
started on the final database once the final stage ended. When this record was written it had no
verdict, and its TT and FF sessions of mode ``func`` had written their reports first. Read from
``timing/func/TT`` and ``timing/func/FF`` (routed, extracted by ``signoff``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - slew over the limit
     - capacitance, fanout
   * - func, TT
     - +460.5 ps
     - +11.9 ps
     - 37 pins (run 09: 410)
     - none
   * - func, FF
     - +558.0 ps
     - +1.3 ps (run 09: -9.0 ps)
     - 42 pins (run 09: 344)
     - none

No scan-enable or test-mode pin is among the slew misses at either corner. The misses are
clock-gate enables in the ROBs (up to 189 ps at TT), repair buffers on long ROB nets and a few
SRAM write-data pins, the same class as the 213 data pins that the global-route probe listed.

Later in the same run the other four sessions wrote their reports too. Each session's
``sta.tsv`` lists every endpoint's slack, and counting the negative ones gives the table below
(routed, extracted by ``signoff``). The run's slack group then ended OPEN, 41 of 42 items
passed (``setup/func/SS_aged``: 1 of 81,624 endpoints misses, by 5.816 ps), and its electrical
group OPEN, 7 of 13 items passed (slew at each corner in both modes, capacitance passes). Its
clocks group had no result when this record was last updated, so the run has no verdict.

::

    mode   corner   setup WNS   failing   hold WNS   slew pins over the limit
    func   SS_aged  -5.8 ps     1         +14.6 ps   661
    func   TT       +460.5 ps   0         +11.9 ps   37
    func   FF       +558.0 ps   0         +1.3 ps    42
    shift  SS_aged  met         0         +14.6 ps   661
    shift  TT       met         0         +11.9 ps   37
    shift  FF       met         0         +1.3 ps    42

The one setup miss runs from the shader port ``sh6_req_flit[30]`` (380 ps of external delay)
through the address hash's XNOR chain into ``g_port[6].u_port_ingress/entry_slice[1]``. Run 09
missed by 29.2 ps on 148 endpoints. The global-route probe's -28.3 ps on clock-gate enables did
not appear in ``signoff``'s extracted timing, so the global-route estimate was pessimistic there. At ``SS_aged`` the 661 slew pins are 402 flop clock pins behind
gate copies (the clock-slew item) and 259 data pins up to 232 ps at
``g_port[2].u_port_rob/place58164/A``. No capacitance or fanout pin is over.

Whole sign-off run
------------------

``signoff run signoff/faaborg_xbar.toml -j 10 --out build/signoff/whole10`` ran on run 10's
final database (flow 0d4a0e6) from 21:57 on 2026-12-21 to 00:45 the next day, 2 h 48 min. A first
attempt at ``-j 6`` was stopped after 48 minutes to free memory for a detailed route (run 11);
the groups it had finished read as in the full run. The verdict is SIGNOFF FAIL: 25 groups
passed, ``record`` failed, and ``slack``, ``electrical`` and ``goals`` are open. The output,
shortened, is in ``runs/r10_signoff_whole.txt``.

.. list-table::
   :header-rows: 1

   * - group
     - result on run 10
   * - lock, size, design, structure, bench, coverage, mutants
     - pass; the mutants group notes mutant 95 as a survivor (see "Mutants and bench")
   * - equiv, rtl, gatesim
     - pass: 6, 6 and 24 items, routed netlist against the RTL, with ``scan_en`` at 0
   * - grid, macros, crossings, placement, corners, parasitics
     - pass
   * - lvs
     - pass: 0 opens of 207,048 nets, 0 shorts, 3,491 ports labelled, every n-well on a tap
   * - drc
     - pass on 166 of the 828 windows of 10 um; 258 rules; 52,924 markers in 15 rules that stock
       blocks break too, not judged
   * - power
     - pass: 113.8 mW at TT on ``test=workload``, 100% of 665,911 pins annotated
   * - ir
     - pass: VDD 2.46% (17.3 mV), VSS 2.43% (17.0 mV), against 3%, fed over the M9 pins
   * - routing
     - pass: 0 opens of 207,046 signal nets, 0 shorts, 0 rule violations, nothing above M7
   * - clocks
     - pass, 16 items: clock slew at TT 46.3 ps worst, none of 38,234 pins over 60 ps; port
       skew at ``SS_aged`` 24.6 ps against 46.9 ps for ``clk`` and 7.4 ps for ``reg_clk``
   * - sdc, constrained, exceptions
     - pass: 23, 19 and 3 items; 17 exceptions over 10,612 endpoints
   * - slack
     - open, 41 of 42: setup -5.816 ps at ``SS_aged`` in func on 1 of 81,624 endpoints; hold
       +1.31 ps worst (FF)
   * - electrical
     - open, 7 of 13: slew 661 pins at ``SS_aged``, 37 at TT, 42 at FF, both modes;
       capacitance passes
   * - goals
     - open, 3 of 5: 58.39 B per cycle against 64, 0.456 beats per cycle against 0.5 (DR4)
   * - record
     - fail: ``runs/signoff.csv`` had no row for the design (``--record`` had never been run);
       see below
   * - frozen, antenna, rebuilt, levels, faults
     - not applicable, with the tool's reasons

The slack, electrical and goals items are the rows of ``signoff/pending`` that the earlier
timing run gave, and the figures agree. The clock slew that ``implementation_report.py`` reads
at ``SS_aged`` (66.4 ps) is the project's own check; ``signoff``'s clocks group reads clock slew
at TT only, where it passes.

``runs/signoff.csv`` was then written by ``signoff`` itself, on the same final database, in three
runs with ``--record``: ``--only bench,size,power,slack -j 12`` (14 figures, 33 min),
``--only placement`` (die, core and cell area) and ``--only routing -j 10`` (wire length, 28 min).
Each run added its figures to the file. The figures of the exceptions group (timed and excepted
endpoints, exceptions, largest max delay) are not in it, since that group's audits take about two
hours. The figures equal the whole run's. The ``record`` check has not yet run against the file.

What is open
------------

By class, all in ``signoff/pending``:

* timing: setup -5.8 ps at ``SS_aged`` on one endpoint (the hash path from ``sh6_req_flit[30]``);
  slew on 259 data pins at ``SS_aged`` and about 40 at TT and FF (clock-gate enables, long ROB
  nets, SRAM write data). The ECO stage of run 11 repaired both on its own extraction but did
  not finish its detailed route.
* clock: 423 clock-network pins over 60 ps at ``SS_aged``, up to 66.4 ps, by the project's own
  report (the 402 that ``signoff`` lists are flops behind ``ICGx4`` gate copies); 343.5 um of
  trunk wire below M6 beyond stubs; the trunk width of DR9 cannot be drawn (``trunk_width``).
* process: CI time; instances (212,251 after the tree, 20,819 of them hold buffers); the
  ``record`` check, which failed before ``runs/signoff.csv`` existed and has not run since.
* goals: the all-port throughput figures (DR4).

Closed by this run, against run 09: the slew of the scan-enable and test-mode trees, the
register-tree nets that slewed up to 121 ps, hold at every corner in both modes (+1.3 ps at FF),
and all setup misses but one (from 148 endpoints to 1, -29.2 ps to -5.8 ps), all read from
``signoff``'s reports. The hold-only pass also covered the scan-input and SRAM write-data paths that the
combined pass left at -60 ps. The whole ``signoff`` run passed every group but those above on
this layout.

What to do next is in the record of run 11 (``r11_eco.rst``), which starts from this routed
database.
