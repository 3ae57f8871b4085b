Run 17: the RTL of 9ec233c laid out
===================================

Three defects were found at the pins of the RTL of 31688c7, and 9ec233c mends them. A register
read acknowledged just after a fabric reset returned 0, because the fabric's read-data register
was cleared by the reset while its acknowledge was already crossing to ``reg_clk``. ``STATUS``
read a port idle while the last beat of its write waited in a slice's output register, because
the flit's credit had already come back. And a legal reset between a sector's two beats fired the
consecutive-beat check in ``slice_if``, which was enabled by the unit's staged reset while the
pins are gated at once. The testbench of bdb680b has a case for each that fails on the RTL of
b6a277a and passes on 9ec233c (the test lines are in that commit's message).

The first two mends reach the netlist, so the block was laid out again from the RTL with the flow
of e961806 and the ECO stage of f8c91a5, unchanged, in a worktree of 9ec233c, at the thread counts
of runs 15 and 16 (8 up to the global route, 13 from detailed routing on). No earlier ECO or metal
change had to be carried over. The outline is the frozen one, at 46.21% starting utilization
(``flow/floorplan.py``: 23,570.2 um2 of cells, 38,487 flops at scan size).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 17
     - Run 16 (RTL of 31688c7)
     - Run 17 time
   * - Synthesis
     - 151,906 cells
     - 151,831 cells
     - 1 min 29 s
   * - Placement
     - setup -27.9 ps before repair, -0.4 ps after (TNS -0.4 ps), ideal clocks
     - -26.4 ps before, -6.0 ps after
     - 13 min 40 s
   * - Clock tree
     - 17,812 hold buffers (3,389 at scan inputs, 368 at SRAM inputs, 8,349 at data pins);
       2,867 gate copies; balancing 521 and 817 buffers in its two rounds
     - 17,833 hold buffers; balancing 572 and 644 buffers
     - 22 min 55 s
   * - Global route and repair
     - no overflow, 26.26% of the resources; 697 slew buffers in 390 nets; setup +10.02 ps,
       hold +10.00 ps after 529 hold buffers
     - no overflow, 26.11%; 769 slew buffers, 484 hold buffers
     - 34 min 16 s
   * - Detailed route
     - 50,281 violations at the first iteration, none after the fifth
     - 50,642, none after the eighth
     - 44 min 34 s at 13 threads
   * - ECO stage, round 1
     - before: setup +14.95 ps, hold -3.37 ps, 187 slew pins; 35 clock-buffer steps, 1 buffer
       at a weak driver, hold +5.00 ps after repair; 431 changed instances, 855 nets rerouted;
       routed and extracted: setup +5.49 ps, hold +4.77 ps, 1 slew pin
     - +20.94 / -2.78 ps before, +4.46 / +3.43 ps after
     - 34 min
   * - ECO stage, round 2
     - design repair of the one slew pin (1 buffer, 2 nets rerouted, 1 router violation
       cleared in the second iteration); routed and extracted: setup +5.49 ps, hold +4.77 ps,
       no slew pin
     - one threshold-flavour step
     - 31 min, nearly all of it the router's passes over the whole block

The whole flow took 3 h 15 min (00:06 to 03:21 UTC). Detailed routing needed three fewer
iterations than run 16, and the ECO stage started from more setup slack and a smaller hold miss.

The clock-wire check of the final database still fails, by about as much as run 16's::

    FAIL trunk on M6 and M7: 525.3 um in pin-access stubs (groups of at most 1 um at a pin), 485.0 um elsewhere on 178 nets
         clknet_1_0_1_clk_regs: 38.49 um off M6 and M7, longest group 38.49 um
         clknet_leaf_36_clk: 19.95 um off M6 and M7, longest group 12.84 um

Unlike runs 15 and 16, two trunk nets already leave M6 and M7 in the global route, which
``make clock-guides`` reads on run 17's global-route database::

    FAIL trunk guides on M6 and M7: 7034.9 um of lower-layer guides in single gcells at the nets' pins (gcell 0.57 um), 74.7 um elsewhere on 2 nets
         clknet_1_0_1_clk_regs: 44.46 um of guides off M6 and M7, longest 31.92 um
         clknet_leaf_36_clk: 30.21 um of guides off M6 and M7, longest 7.98 um

The rest are short leaf nets into ``clock_balance`` buffers, as in run 16. The balancing pass
added 817 buffers in its second round here, against 644 in run 16. Why the global route gave
those two nets lower-layer guides was not looked into.

The timing models were written again (``make views``) and compared with the block by
``make views-check``. They miss as run 16's did, at the outputs at the ends of long port wires:

.. list-table::
   :header-rows: 1

   * - Corner
     - Arcs over 1 ps (of 1,676)
     - Largest, model over block
     - Output hold, model over block
   * - ``SS_aged``
     - 477
     - +5.1 ps (``scan_out[13]``)
     - up to 116.7 ps
   * - TT
     - 422
     - +5.8 ps (``scan_out[13]``)
     - up to 83.1 ps
   * - FF
     - 356
     - +6.2 ps (``scan_out[13]``)
     - up to 67.4 ps

``make views-check`` stops at its first failing corner, so in ``make signoff`` only ``SS_aged``
ran. TT and FF were run by hand with ``make views-model-TT`` and ``make views-model-FF`` on the
same views. The abstract came out equal to run 16's. The reserved-track check passed all 14 items
with both abstracts.
