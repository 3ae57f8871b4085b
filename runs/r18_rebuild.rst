Run 18: the RTL of f0f24c3 laid out
===================================

A read of the register port whose acknowledge was already crossing to ``reg_clk`` when a short
fabric reset fell was performed a second time after the reset, and that second load of
``fabric_rdata`` could land within a few picoseconds of the ``reg_clk`` edge that took the word.
f0f24c3 keeps the request synchronizer and the acknowledge out of the fabric reset, starts no
access while the fabric is in reset and holds a raised acknowledge until the synchronized
request falls (specification, section "Clock domain crossing"). Two testbench cases show it:

.. list-table::
   :header-rows: 1

   * - Case
     - RTL of ba3b053
     - RTL of f0f24c3
   * - ``reset_read_phases`` in ``test=reset`` (main bench, 235 ``reg_clk`` phases 4 ps apart)
     - fails: the same ``reg_clk`` edge takes 0x1234 at 636 ps and 0x4444 at 640 ps
     - passes: 235 of 235 phases return 0x1234, the value from before the reset
   * - ``far_mark_tb`` read-data probe (``fabric_rdata`` loads against the ``reg_clk`` edge
       that takes the word, 20 ps window, in the coverage and mutants runs)
     - fails: a load 10 ps before the edge, closest 0.000 ns
     - passes: 671 acknowledged accesses, closest load 10.192 ns from such an edge

The change reaches the netlist, so the block was laid out again from committed files in a
worktree, at the thread counts of runs 15 to 17 (8 up to the global route, 13 from detailed
routing on). Two flow changes went in with it:

- The global-route stage locks every clock buffer and inverter through its repair and releases
  them after it (09a056a). In run 17 the detailed placement after repair moved two clock buffers,
  and the incremental global route then gave their trunk nets 74.7 um of M4 and M5 guides.
- The ECO stage looks up a slew violator that is an output port as a port (1059589). Its first
  start on run 18 stopped with "no instance" on ``reg_rdata`` outputs, whose BUFx2 drivers slewed
  up to 126.0 ps at the port; the restarted stage buffered three of them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 18
     - Run 17 (RTL of 9ec233c)
     - Run 18 time
   * - Synthesis
     - 151,800 cells
     - 151,906 cells
     - 1 min 46 s
   * - Floorplan
     - 46.19% starting utilization (23,556.7 um2 of cells)
     - 46.21%
     - under 1 min
   * - Placement
     - setup -102.4 ps before repair, -5.2 ps after (TNS -121.1 ps), ideal clocks
     - -27.9 ps before, -0.4 ps after
     - 18 min
   * - Clock tree
     - 16,345 hold buffers (3,388 at scan inputs, 262 at SRAM inputs, 7,316 at data pins);
       2,838 gate copies; balancing 790 and 1,100 buffers; setup +9.45 ps, hold +10.00 ps
     - 17,812 hold buffers; balancing 521 and 817 buffers
     - 26 min 51 s
   * - Global route and repair
     - no overflow, 26.31% of the resources; 3,030 clock buffers locked; 861 slew buffers in
       476 nets; setup +6.60 ps (one endpoint left under the 10 ps margin), hold +10.00 ps
       after 390 hold buffers
     - no overflow, 26.26%; 697 slew buffers, 529 hold buffers; setup +10.02 ps
     - 46 min 59 s
   * - Detailed route
     - 51,946 violations at the first iteration, none after the sixth
     - 50,281, none after the fifth
     - 47 min 32 s at 13 threads
   * - ECO stage, round 1
     - before: setup +9.36 ps, hold -1.20 ps, 121 slew pins; 27 clock-buffer steps; 5 buffers
       at weak drivers (3 at ``reg_rdata`` ports); setup +11.57 ps and hold +5.00 ps after
       repair; 259 changed instances (235 new), 516 nets rerouted; one DRT-1231 retry
     - +14.95 / -3.37 ps before, +5.49 / +4.77 ps after
     - see below

The global-route check of the trunk's guides, ``make clock-guides`` on run 18's global-route
database, passes::

    ok   guided trunk nets: 739 of 739 have guides
    ok   trunk guides on M6 and M7: 9276.2 um of lower-layer guides in single gcells at the nets' pins (gcell 0.57 um), 0.0 um elsewhere on 0 nets

Placement started from a worse setup figure than run 17 (-102.4 ps on paths from
``port_ingress``'s ``entry_slice`` into ``local_xbar``), and repair left -5.2 ps, inside the
47 ps allowed at placement. The global-route repair took 13 minutes longer than run 17's and left
one endpoint between 0 and 10 ps.

The ECO round ended routed and extracted at setup +11.61 ps, hold +4.69 ps and no slew pin, so
no second round ran; the final stage then ran (flow done at 11:10 UTC). The views and
``make signoff`` of run 18 are in ``r18_signoff.rst``.

``runs/r18_final.png`` is ``make picture`` on run 18's ``6_final.odb``.
