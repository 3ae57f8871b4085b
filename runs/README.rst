Runs
====

Every run below was made at full size. Setup is read at ``SS_aged`` in mode ``func`` with scan
flops, clock gates, 5% OCV and 28 ps of uncertainty, with ideal clocks until a clock tree exists.
Hold, routing overflow and DRC are written as "not run" until a run reaches that stage. Area is
the synthesized cell area plus the eight SRAMs (12,139 um2) for run 01, and the die for placed
runs. Layout pictures are written by ``flow/post_detail_place.tcl`` or by ``make picture``
(``scripts/layout_picture.tcl``) and reduced to 16 colours with ImageMagick's
``convert -colors 16`` before they are committed. ``signoff.csv`` holds the figures that
``signoff run --record`` wrote for run 18 (``r18_signoff.rst``), which its ``record`` check
compares later runs with.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 01
     - 179f476, 78c01d1
     - synthesis
     - 
     - 
     - not run
     - not run
     - not run
     - 33,717 um2 (depth 2), 32,215 um2 (depth 1)
     - ``r01_first_synthesis.rst``
   * - 02
     - 78c01d1
     - detailed placement
     - -178.7
     - -53.68
     - not run
     - not run
     - not run
     - not recorded
     - ``r02_first_placement.rst``
   * - 03
     - d192e1b
     - detailed placement
     - -72.2
     - -3.75
     - not run
     - not run
     - not run
     - die 356.8 x 223.0 um
     - ``r03_credit_loops.rst``
   * - 04
     - 6b75e3c
     - detailed placement and setup repair
     - -66.3 before repair, -3.5 after
     - -15.62 before repair, -0.09 after
     - not run
     - not run
     - not run
     - die 356.0 x 222.5 um, 46.22% at floorplan
     - ``r04_placed_repair.rst``
   * - 05
     - 6b75e3c (frozen RTL gives the same outline)
     - clock tree, setup and hold repair; global route with overflow left
     - -191.0 (``scan_out[3]``, func budget)
     - -0.24
     - -64.0 ps, TNS -17.6 ns after 18,576 buffers
     - 2,025 on 533 gcell edges after 30 iterations
     - not run
     - 184,134 cells, 42.08% of the core less SRAMs
     - ``r05_clock_tree.rst``
   * - 06
     - frozen RTL (1818264), flow 2f84ebd
     - clock tree with gate copies, setup and hold repair, global route; detailed route stopped
       in iteration 2 (21,301 violations after iteration 1)
     - -25.95 (gate-copy enables from the fabric reset)
     - -0.17
     - met at the 5 ps margin after 11,054 buffers (worst +1.4 ps)
     - none after 11 iterations
     - not run (routing unfinished)
     - 181,388 instances, 40.37% of the core less SRAMs
     - ``r06_gate_copies.rst``
   * - 07
     - frozen RTL (1818264); run 06's global route, and clock-tree probes 07a to 07c with the
       flow of 5b47f68, 32bf949 and 672df81 on run 06's placement
     - run 06's detailed route stopped in iteration 10; 07c through the clock tree and global
       route
     - -0.94 (07c, after the tree)
     - -0.003 (07c)
     - met at the 5 ps margin (07c worst +1.50 ps)
     - none after 11 iterations (07c)
     - 1,171 router violations after iteration 9 of run 06's route (no DRC run)
     - 183,896 instances (07c), 41.01% of the core less SRAMs
     - ``r07_clock_slew.rst``
   * - 08
     - frozen RTL (1818264); probe: 07c's clock-tree database with the power grid of 8905fec,
       global and detailed route, trunk-rule ECO (``runs/r08_*.tcl``); clock-tree probes 08c
       and 08d (flow 0a8f7f6) on run 06's placement
     - routed, filled, GDS; whole ``signoff`` run
     - -21.7 (routed, extracted, ``signoff``)
     - -0.454
     - -12.5 ps at FF (190 endpoints), -5.6 ps at TT, on scan-input paths
     - none (26.3% used)
     - 4 router violations after the ECO (SRAM abutment); deck: see the record
     - 175,076 cells, 41.01% of the core less SRAMs
     - ``r08_power_grid.rst``
   * - 09
     - frozen RTL (1818264); the committed flow of 362ec43 from the floorplan (SRAM gap, repair
       after the restitch)
     - routed, filled, GDS, views; whole ``signoff`` run
     - -29.2 (routed, extracted, ``signoff``)
     - -0.970
     - -9.0 ps at FF (97 endpoints), -2.8 ps at ``SS_aged`` (1)
     - none (25.8% used)
     - none after 8 iterations; deck: pass on 166 of 828 windows
     - 175,531 cells, 41.04% of the core less SRAMs
     - ``r09_rebuild.rst``
   * - 10
     - frozen RTL (1818264); the committed flow of 0d4a0e6 from synthesis (test-enable trees
       repaired, clock-slew pass, repair margins, second hold pass)
     - routed, filled, GDS, views; whole ``signoff`` run: FAIL (``record``), OPEN slack,
       electrical and goals, 25 groups passed
     - -5.8 (routed, extracted, ``signoff``; 1 endpoint)
     - -0.006
     - met at every corner in both modes, +1.3 ps at FF (``signoff`` reports)
     - none (26.2% used)
     - none after 8 iterations; deck: pass on 166 of 828 windows (``signoff`` drc)
     - 203,415 cells, 44.31% of the core less SRAMs
     - ``r10_rebuild.rst``
   * - 11
     - frozen RTL; ECO stage of efd2363 (``make eco``) on run 10's routed database
     - repairs done on the stage's own extraction; detailed route not finished (stopped)
     - +10.1 (own OpenRCX extraction, after repair; -10.1 before)
     - 0
     - +5.0 ps at the flow's fast corner (own extraction; -2.9 ps before)
     - not run (touched nets only, 4 s)
     - not run to the end
     - 1,120 new or changed instances, 709 of them new
     - ``r11_eco.rst``
   * - 12
     - frozen RTL; ECO stage of d224d87 on run 10's routed database, then the final stage
     - ECO repaired, every signal wire rerouted, filled, GDS; ``signoff`` slack, electrical and
       part of the layout groups (whole run not made)
     - -37.1 (routed, extracted, ``signoff``; 155 endpoints, reset to clock-gate enables)
     - -2.593
     - met at every corner in both modes, +1.5 ps at FF (``signoff``)
     - not read (ECO global route of every net)
     - 0 router violations after 7 iterations; ``signoff`` drc not ended
     - 1,170 new or changed instances, 787 of them new; slew pins 661 to 3
     - ``r12_eco_final.rst``
   * - 14
     - 6ffa902 (``r14_bandwidth.rst``: 6ffa902 to 31688c7)
     - global route, flow ffaca1f
     - +10.0 (global-route parasitics, after repair; -126.1 before)
     - 0.000
     - +10.1 ps (global-route parasitics)
     - none, 26.27% of resources
     - not run
     - die 79,196 um2 at 46.09%; 216,705 instances, 38,130 hold buffers
     - ``r14_rebuild.rst``, ``r14_bandwidth.rst``
   * - 15
     - 31688c7 (frozen), flow e961806
     - final stage after the ECO stage (f8c91a5); ``make signoff`` on dabad0f: SIGNOFF FAIL (electrical on its stale pending row only, goals open)
     - -5.99 (placed, ideal clocks); +9.06 after the tree (placement parasitics); +10.18 after repair at global-route parasitics; +20.94 routed, +4.46 after the ECO (flow extraction); +2.2 ps whole signoff run
     - 0.0 (routed)
     - +10.00 ps after the tree (placement parasitics); +10.00 ps at global-route parasitics after 484 more hold buffers; -2.78 ps routed, +3.43 ps after the ECO (flow extraction); +4.5 ps whole signoff run
     - none, 26.11% of resources
     - none after detailed route (8 iterations)
     - die 79,196 um2 at 46.20%; 196,075 instances, 17,833 hold buffers after the tree; 455,481 instances routed (188,510 cells)
     - ``r15_rebuild.rst``, ``r15_signoff.rst``, ``r15_final.png``
   * - 16
     - 31688c7 (frozen), flow e961806, ECO stage f8c91a5, at c0261e3
     - run 15 repeated from committed files on a new machine; final stage; ``make signoff`` on cdf774b (release 1.0): SIGNOFF OPEN (goals open, 29 passed, record against run 15's figures passes)
     - every stage as run 15; whole signoff run +2.2 ps at ``SS_aged`` func
     - 0.0
     - +4.5 ps at FF (whole signoff run)
     - none, 26.11% of resources
     - none after detailed route (8 iterations)
     - as run 15; 188,969 cells placed
     - ``r16_rebuild.rst``, ``r16_signoff.rst``, ``r16_final.png``
   * - 17
     - 9ec233c, flow e961806, ECO stage f8c91a5
     - final stage; ``make signoff`` with ``RECORD=1`` on e93405d (release 1.1): SIGNOFF FAIL (27 passed; drc failed on one V1.S.2 marker; goals open)
     - -0.4 (placed, after repair); +10.02 after repair at global-route parasitics; +14.95 routed, +5.49 after the ECO (flow extraction); +5.5 ps whole signoff run
     - 0.0
     - +10.00 ps at global-route parasitics (529 hold buffers); -3.37 ps routed, +4.77 ps after the ECO; +5.0 ps at FF (whole signoff run)
     - none, 26.26% of resources
     - none after detailed route (5 iterations); 1 marker of V1.S.2 in signoff drc
     - die 79,196 um2 at 46.21%; 17,812 hold buffers after the tree; 188,905 cells placed
     - ``r17_rebuild.rst``, ``r17_signoff.rst``, ``r17_final.png``, ``r17_drc_eco.rst`` (reroute probe at the V1.S.2 marker)
   * - 18
     - f0f24c3, flow 09a056a (clock buffers locked in the global-route repair), ECO stage 1059589
     - final stage; first ECO start stopped on an output-port slew violator ("no instance"), mended and restarted; ``make signoff`` with ``RECORD=1`` on d1b36b3 (release 1.2): SIGNOFF OPEN (28 passed; goals open), drc also passes on seeds 2, 3 and 4
     - -5.2 (placed, after repair); +6.60 after repair at global-route parasitics; +9.36 routed, +11.61 after the ECO (flow extraction); +7.3 ps whole signoff run
     - 0.0
     - +10.00 ps at global-route parasitics (390 hold buffers); -1.20 ps routed, +4.69 ps after the ECO; +4.7 ps at FF (whole signoff run)
     - none, 26.31% of resources; ``make clock-guides`` passes
     - none after detailed route (6 iterations); no marker in signoff drc
     - die 79,196 um2 at 46.19%; 16,345 hold buffers after the tree; 187,839 cells placed
     - ``r18_rebuild.rst``, ``r18_signoff.rst``, ``r18_final.png``
