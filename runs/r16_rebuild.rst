Run 16: run 15 rebuilt on a new machine
=======================================

Run 15's databases were lost with the machine they were built on, so run 16 builds them again
from committed files: the frozen RTL of 31688c7, the flow of e961806 and the ECO stage of
f8c91a5, checked out at c0261e3, at the thread counts of run 15 (8 up to the global route, 13 from
detailed routing on). Every figure read so far equals run 15's, so the run repeats exactly at
fixed thread counts, as expected. The new machine is about twice as fast:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 16 figure (equal to run 15)
     - Run 16 time
     - Run 15 time
   * - Synthesis
     - 151,831 cells
     - 1 min 34 s
     - not recorded
   * - Placement (global, repair, detailed)
     - setup -26.4 ps before repair, -6.0 ps after (TNS -26.6 ps), ideal clocks
     - 13 min 18 s
     - 40 min
   * - Clock tree
     - 17,833 hold buffers (3,321 at scan inputs, 508 at SRAM inputs, 8,816 at data pins);
       1,467 gate-copy steps; trunk rule on 713 nets
     - 18 min 56 s
     - 46 min
   * - Global route and repair
     - no overflow, 26.11% of the resources; 769 slew buffers in 422 nets; 505 hold
       endpoints, 484 hold buffers
     - 33 min 44 s
     - 68 min
   * - Detailed route
     - 50,642 violations at the first iteration, none after the eighth
     - about 43 min at 13 threads
     - 1 h 26 min
   * - ECO stage, round 1 before its route
     - setup +20.94 ps, hold -2.78 ps, 207 slew pins; 41 clock-buffer steps; hold +5.02 ps
       after 433 hold buffers; 495 changed instances, 979 nets rerouted
     - 3 min to the route
     - 3 min to the route

The clock-wire check on the routed database reads the same as run 15's::

    FAIL trunk on M6 and M7: 561.2 um in pin-access stubs (groups of at most 1 um at a pin), 467.3 um elsewhere on 176 nets
         clknet_leaf_278_clk: 10.73 um off M6 and M7, longest group 9.70 um
         clknet_leaf_9_clk: 10.55 um off M6 and M7, longest group 8.02 um
         clknet_leaf_40_clk: 8.71 um off M6 and M7, longest group 8.71 um

The worst nets are leaf buffers whose only loads are eight ``clock_balance`` buffers within a few
microns. ``clknet_leaf_40_clk`` is a ``BUFx8`` at (93.8, 160.9) driving eight ``BUFx4`` at the
inputs of the entry gates of slice 1's request queue 0, all inside a box of 2.5 by 2.4 um, and
the router joined them on M2 to M4. Judging by their instance numbers, six of the eight buffers
come from the balancing pass's second round, which raised the target from 995.8 to 1009.1 ps and
added 644 buffers, each on a branch of its own::

    balance_clock: clk round 1, 3303 groups from 876.7 to 1022.1 ps, target 995.8 ps, 572 buffers added
    balance_clock: clk round 2, 3303 groups from 955.2 to 1015.2 ps, target 1009.1 ps, 644 buffers added

The pass works top-down and adds a buffer ahead of a branch only when the branch's latest group
is early by at least three quarters of a step (21 ps). From the instance numbers, six of the eight
entry gates were that early in the second round on their own, but the latest of the eight was
not (the arrivals of that round were not printed), so the delay could not go ahead of the
leaf buffer without making that group late, and it went onto six branches instead. The net then
spans 2.5 um, and a route on M6 and M7 would need a via stack to M6 at each of its nine pins,
which the router does not choose. Finer delay steps, or a tolerance that lets the pass put the
delay ahead of the leaf buffer, could remove most such nets, because the leaf buffer would then drive the gates itself on a leaf net. Either change to
``flow/balance_clock.tcl`` reruns the flow from the clock tree on, and neither has been tried.
