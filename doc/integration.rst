Faaborg-XBAR integration notes
==============================

Faaborg-XBAR is a hardened ASAP7 block, ``faaborg_xbar``, that joins eight shader-cluster ports
on its south edge to four memory-channel slices on its north edge. It is one flat level of
355.968 by 222.480 um, clocked by ``clk`` at 1066.7 MHz (937.5 ps) with a register port on
``reg_clk`` at 200 MHz. Signals use M1 to M7 and power uses M8 and M9. Every third M7 track is
left to the top level. What the pins do is specified in the document *Faaborg-XBAR interface*.

Release 1.2 is commit d1b36b3, taken from the final database of run 18, the layout of the RTL of
f0f24c3. ``make signoff`` of the release ended SIGNOFF OPEN: 28 checks passed and goals stayed open
on the all-port read. The block is not signed off, and the open items are listed at the end. Where
run 18 gave no figure, the figure of an earlier run
stays with that run's name. Figures marked *(release run)* belong to the layout and would change
with a later release.

Pins
----

The pins are placed by the floorplan and never move afterwards. The positions below were read
from the abstract of the rebuild's floorplan, and the release abstract must give the same. They
count from the lower left corner of the block. Pins of one interface stay together, in bit order
from the west or the south end.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Layer
     - Pins
     - Span along the edge (um)
     - Pitch (um)
   * - ``sh0_*`` to ``sh7_*``
     - South
     - M5
     - 276 each, 2,208 in all
     - ``sh0`` 2.400 to 42.024, then every 44.496 up to ``sh7`` 313.872 to 353.496
     - 0.144
   * - ``sl0_*`` to ``sl3_*``
     - North
     - M5
     - 292 each, 1,168 in all
     - ``sl0`` 9.456 to 79.320, then every 88.992 up to ``sl3`` 276.432 to 346.296
     - 0.240
   * - ``scan_in[15:0]``, ``scan_en``, ``test_mode``, ``scan_out[15:0]``
     - West
     - M4
     - 34
     - 66.768 to 73.128
     - 0.192
   * - ``rst_n``
     - West
     - M4
     - 1
     - 106.800
     -
   * - ``clk``
     - West
     - M6
     - 1
     - 111.232
     -
   * - ``reg_clk``
     - West
     - M6
     - 1
     - 115.712
     -
   * - ``reg_rst_n``
     - West
     - M4
     - 1
     - 120.144
     -
   * - ``reg_req``, ``reg_ack``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_rdata``
     - West
     - M4
     - 75
     - 129.072 to 143.304
     - 0.192
   * - ``VDD``, ``VSS``
     - Over the block
     - M9
     - 37 straps each
     - see `Power`_
     -

Within a shader port the order from the west is ``req_valid``, ``req_ready``, ``req_flit[0]`` to
``req_flit[143]``, ``rd_valid``, ``rd_ready`` and ``rd_data[0]`` to ``rd_data[127]``. A slice
has ``req_valid``, ``req_ready``, ``req_flit[0]`` to ``[143]``, ``rsp_valid``, ``rsp_ready`` and
``rsp_flit[0]`` to ``[143]``. On the west edge the register port runs from the south in the
order of the table's row. Signal pins are 0.192 um deep on M4 and M5, and the two clock pins
0.256 um deep on M6.

Reserved M7 tracks
------------------

M7 runs vertically with a pitch of 0.064 um, 5,562 tracks across the block. Tracks 0, 3, 6 and
so on, 1,854 in all, are kept free of the block's metal over the full height, for routes of the
top level across the block. Their centre lines are at x = 0.016 + 0.192 k um (k = 0 to 1853).
The block keeps 0.048 um clear of each centre line (half the 0.032 um default width plus the
0.032 um minimum spacing), so a top-level wire of default width on that line meets the
spacing rule.

The abstract writes M7 as 1,854 obstruction strips between the reserved tracks. For example the
reserved track at x = 0.208 um lies between the strips that end at 0.160 um and start at
0.256 um. Any M7 metal of the block that does reach into a reserved track is written into the
abstract as an obstruction of its own, so the top sees it rather than a free track. The release
abstract is checked for that (`Checks of the views`_). M1 to M6, M8 and M9 are covered by one
obstruction each, over the area that the block's metal occupies.

Power
-----

The block has one supply, ``VDD`` and ``VSS``. Its grid has M1 and M2 rails, M5 straps, M8
straps across them and M9 straps on top:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
     - Use
   * - M9
     - vertical
     - 1.728
     - 9.6, VSS first at x = 0.176, VDD at x = 4.976
     - Supply pins, 37 of each net, y = 1.071 to 221.409
   * - M8
     - horizontal
     - 0.288
     - 10.8 (40 rows)
     - Inside the block, joined to M9 and down to M5
   * - M5
     - vertical
     - 0.12
     - 10.752
     - Inside the block, down to the rails and the SRAM supply pins

The M9 straps are the block's only supply connection. The top must land its grid on all of them,
either with straps on the same M9 lines or from above through V9. M8 and M9 are otherwise
obstructed over the block, so the top routes no power across it on those layers.

The static drop limit is 3% of the supply on each rail, and it is shared between the levels,
because the top's drop to the block's pins and the block's own drop add. Sign-off feeds the block
at all its M9 pin shapes as ideal sources:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block's own drop
     - Left for the top, up to the block's M9 pins
     - Source
   * - ``VDD``
     - 2.46% (17.2 mV)
     - 0.54% (about 3.8 mV)
     - run 18, ``signoff`` ir, at 121.2 mW at TT on ``test=workload`` *(release run)*
   * - ``VSS``
     - 2.44% (17.1 mV)
     - 0.56% (about 3.9 mV)
     - run 18, as above *(release run)*

The SRAMs count 3 mW each on top of their Liberty view, which has no leakage, so the block's
power and drop are estimates.

Clocks and port timing
----------------------

``clk`` and ``reg_clk`` are asynchronous to each other. Each enters on the west edge on M6 and
drives its own tree inside the block. The latency from the pin to the registers is large, so the
top must balance its own registers to it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers, min / mean / max at ``SS_aged``
     - Registers on port paths, against the mean
     - Source
   * - ``clk``
     - 437.4 / 494.8 / 527.7 ps, SRAM clock pins 478.2 to 509.7 ps
     - within 43.9 ps (the limit is 46.9 ps, 5% of the period)
     - run 18's final database, ``implementation_report.py`` in ``make signoff`` and
       ``signoff`` clocks *(release run)*
   * - ``reg_clk``
     - 156.3 / 169.5 / 178.5 ps
     - within 10.5 ps
     - as above *(release run)*

The earliest ``clk`` register is the fabric reset synchronizer, which is clocked early on
purpose. At TT and FF the port registers lie within 24.5 and 22.6 ps of the mean (``signoff``
clocks), and the latencies themselves were not read there.

Every port budget counts from the mean clock arrival at the block's registers, not from the
clock pin. The SDC gives each budget against the register whose arrival is nearest that mean.
So with the ``clk`` mean of 461.7 ps (``signoff`` clocks, run 18 at ``SS_aged``, the mean that
the SDC uses; the table's figures come from ``implementation_report.py``, which reads the late
arrival with the SDC's derates, and are higher), a shader input with its 380 ps budget must be valid
at the pin no later than 461.7 + 380 = 841.7 ps after the edge at the ``clk`` pin, and a slice output
leaves the top 470 ps from that mean arrival to its own register. Each input must also hold
until the mean arrival (minimum delay 0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` (period 937.5 ps, ``reg_clk`` 5 ns)
     - ``shift`` (both clocks 10 ns)
   * - ``sh*``
     - ``clk``
     - 380 ps in and out
     - 380 ps in and out
   * - ``sl*``
     - ``clk``
     - 470 ps in and out
     - 470 ps in and out
   * - ``reg_*``
     - ``reg_clk``
     - 2.0 ns in and out
     - 2.0 ns in and out
   * - ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 470 ps
     - 2.0 ns
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 470 ps
     - 2.0 ns

The budgets are timed with a ``BUFx4`` driving each input and 4 fF on each output. ``rst_n`` and
``reg_rst_n`` have no budget. In ``func`` each is bounded by a maximum delay of one period of its
own clock, and in ``shift`` both by 5 ns. The register port
crossing is inside the block and needs nothing at the top.

Scan and test
-------------

The block has 16 scan chains of mux-D scan flops, stitched by placement. Chains 0 to 14 hold the
``clk`` registers in bands from south to north and chain 15 holds the ``reg_clk`` registers, so
no chain mixes clocks. Every stage inverts, because the scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Length
     - Source
   * - 0 to 13
     - ``clk``
     - 2,554 flops each
     - run 18, ``scripts/scan_shift.py`` in ``make signoff`` *(release run)*
   * - 14
     - ``clk``
     - 2,544 flops
     - as above *(release run)*
   * - 15
     - ``reg_clk``
     - 45 flops
     - as above *(release run)*

Run 18's shift simulation traced these 16 chains of 38,345 flops in the routed netlist and shifted
each without a mismatch.

To shift, the tester holds ``test_mode`` and ``scan_en`` at 1 and runs both clocks at 100 MHz, so
one load of a 2,554-flop chain takes 25.5 us. ``test_mode`` opens every clock gate and bypasses
the reset synchronizers and reset stages, so the reset pins act directly and must be held still
while shifting. In functional use both pins are held at 0.

Resets
------

``rst_n`` resets the fabric and ``reg_rst_n`` the register port front end. Both are active low
and asserted asynchronously, and each is released through a synchronizer in its own clock. At
power-up ``reg_rst_n`` must be low for two rising edges of ``reg_clk`` before ``rst_n`` is first
released, because the front end's request flop takes its reset only on a ``reg_clk`` edge and the
fabric samples the request as soon as it leaves reset. After that either reset can be used
alone, and ``reg_clk`` may stop while the register port is idle, since the fabric runs on the
configuration it holds:

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - Release
   * - ``rst_n`` alone
     - No shader or slice port accepts a transfer, the register port does not acknowledge, all
       traffic is discarded and the configuration registers return to their reset values
     - The units leave reset on the third ``clk`` edge after ``rst_n`` rises, and the ready
       outputs rise no later than five cycles after it rises
   * - ``reg_rst_n`` alone
     - The front end returns to idle and drops ``reg_ack``, and the configuration and the
       traffic are untouched
     - A request raised in the first ``reg_clk`` cycle after ``reg_rst_n`` rises is performed

The handshake outputs of the shader and slice ports drop with ``rst_n`` itself, not at the next
edge. A register access made while the fabric is in
reset is performed after ``rst_n`` is released, and one whose handshake spans a fabric reset is
performed exactly once (*Faaborg-XBAR interface*, section "Reset"). A request that a shader presents early waits
for its ready output. The slices must be reset together with the block,
because a write packet that was partly sent on ``sl{s}_req`` stays partial.

Views
-----

``make views`` writes the views from the final database into ``build/views``. Each timing model
and its parasitics are written in an OpenROAD session of their own, because with several corners
loaded the fast model takes the slow clock-to-output and hides hold misses at the top.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``faaborg_xbar.gds``
     - Layout
   * - ``faaborg_xbar.lef``
     - Abstract with the reserved M7 tracks open
   * - ``faaborg_xbar_SS_aged.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models: graded SS libraries at 0.63 V and 100 C, the kit's TT and FF libraries
   * - ``faaborg_xbar_SS_aged.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics, extracted in each corner's session
   * - ``faaborg_xbar.v``
     - Final netlist
   * - ``faaborg_xbar_func.sdc``, ``faaborg_xbar_shift.sdc``
     - Constraints of the two modes
   * - ``faaborg_xbar_clock_wires.txt``
     - Clock wire length by layer, trunk and leaf nets, from ``scripts/clock_wires.py``
   * - ``SS_aged_libraries.sha256``
     - Hashes of the 15 graded libraries the ``SS_aged`` views were made with

The kit has one set of extraction rules, so the three SPEF files carry equal values. The models
are written from the functional constraints without their input drivers, because
``write_timing_model`` counts a driving cell into every arc (about 25 ps at the clock pin). They
include the clock latency inside the block and leave out the OCV derates and the output loads, so
the top applies its own. Note that the top's cell derate then reaches the models' clock-to-output
arcs but not their setup and hold constraints. Note also that each model has one clock-to-output
delay for each output, the late one, so hold at the top on paths that start at the block's outputs
reads optimistic (`Open items`_). The SDC files source ``/opt/signoff/sdc.tcl`` for the mean
arrival. A top without that file can replace ``at_mean_arrival`` by the measured mean arrival.

``make release-views`` copies the abstract, the three models and the hash list into ``views/``,
after ``make views-check``. The sign-off configuration names those four views, and ``signoff``
then checks that the committed copies equal a rebuild from the final database (Liberty figures
within 1% or 0.5 ps).

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make views-check`` runs two checks on the views of the final database:

* ``scripts/reserved_tracks.py`` reads the database and the abstract, and the committed abstract
  in ``views/`` when there is one. It fails when a routed, special or pin shape or an abstract
  obstruction comes within 0.048 um of a reserved track's centre line, when an M7 shape of the
  database lies outside the abstract's M7 obstructions and pins, or when a lower layer's metal is
  not covered by an obstruction.
* ``scripts/check_timing_model.py`` times each model as the only cell of a wrapper and the block
  from its database and that corner's SPEF, with the same plain constraints (0 delay on each port,
  4 fF on the outputs, no derate and no uncertainty). It compares setup and hold from seven inputs
  (one or two of each interface, and ``sh6_req_flit[30]``, the worst input path of run 10) and setup
  at every output, and fails on a difference above 1 ps. Hold at the outputs is printed but not
  judged, because the model cannot carry it.

``make views-refuses`` shows both checks failing on bad inputs. An M7 jog across two reserved
tracks is added to a copy of the database (``tests/cases/reserved_track_jog.py``), the abstract of
that copy shows it, and the reserved-track check refuses it. A copy of the ``SS_aged`` model with
20 ps taken off the setup of ``sh6_req_flit[30]`` and off the clock-to-output of
``sh5_rd_data[64]`` (``tests/cases/altered_timing_model.py``) is refused on exactly those two arcs.

Both checks and their refusals ran on run 18's final database in ``make signoff``. The
reserved-track check passed all 14 items, with the built and the committed abstract. The
timing-model check failed at ``SS_aged`` and stopped there; TT and FF were run after it
(``make -k views-model-TT views-model-FF``) and failed too. Every input arc and every output with
a short port wire agrees within 1 ps, but 432 (``SS_aged``), 395 (TT) and 330 (FF) of 1,676 arcs
differ by more than 1 ps, each an output where the model reads more setup slack than the block, by
up to 5.7, 6.3 and 6.7 ps (``scan_out[13]``, 85 um of port wire from its driver).
``write_timing_model`` takes an output's load as lumped at the driver, without the port wire's
resistance. At the outputs the models read up to 145.7, 99.7 and 76.3 ps more hold slack than the
block. ``make views-refuses`` passed. The committed views carry these misses *(release run)*.

Rebuilding the graded libraries
-------------------------------

The ``SS_aged`` corner is the kit's SS libraries with a grade applied by ``scripts/grade_libs.py``:
delay and transition tables scaled by 1.05, and maximum transition lowered to 120 ps on data pins
and 60 ps on clock pins. It only tightens the kit. Integration must time the block and the top
with the same libraries, so it rebuilds them from its own installed kit and compares them:

.. code-block:: sh

   make grade
   cd build/grade && sha256sum -c ../../views/SS_aged_libraries.sha256

``make grade`` reads the 15 SS files of the LVT, SLVT and RVT flavours from
``$FLOW_HOME/platforms/asap7/lib/NLDM`` (the ``AO``, ``INVBUF``, ``OA``, ``SEQ`` and ``SIMPLE``
files that the platform lists) and writes the graded copies. Outside this repository the same
command is ``python3 scripts/grade_libs.py --out DIR`` followed by those 15 files. The output does
not depend on the machine: two builds from the installed kit gave byte-equal files. A hash that
differs means the kit differs from the one the block was closed on.

Sign-off results
----------------

Run 18's whole ``signoff`` run (``make signoff`` of the release) ended SIGNOFF OPEN: 28 checks
passed and ``goals`` stayed open on the all-port read. Equivalence, gate-level tests, crossings,
LVS, DRC, IR drop, clocks and routing passed. DRC samples 166 of the die's 828 windows; three
more draws (``--seed`` 2, 3 and 4) passed as well. The figures that concern the top:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - Setup, every corner in both modes
     - met, worst +7.3 ps
     - run 18, ``signoff`` slack (42 of 42 items) *(release run)*
   * - Hold, every corner in both modes
     - met, worst +4.7 ps (FF)
     - run 18, ``signoff`` slack *(release run)*
   * - Slew, capacitance and fanout
     - met at every corner in both modes; worst slew 119.2 ps against 120 ps at ``SS_aged``
     - run 18, ``signoff`` electrical *(release run)*
   * - Clock slew at ``SS_aged``
     - 56.6 ps, no clock pin over 60 ps
     - run 18, ``implementation_report.py`` in ``make signoff`` *(release run)*
   * - Port-register skew of ``clk`` at ``SS_aged``
     - 43.9 ps against the mean (limit 46.9 ps)
     - run 18, ``signoff`` clocks *(release run)*
   * - Power
     - 121.2 mW on ``test=workload``
     - run 18, ``signoff`` power *(release run)*
   * - DRC
     - no marker of a rule that stock blocks keep, deck on 166 of 828 windows
     - run 18, ``signoff`` drc *(release run)*

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - All-port read throughput
     - 63.998 B per cycle against 64 (one beat of 32,000 in the window), 0.5 beat on the least
       port against 0.5
     - run 18, ``signoff`` goals (open), ``test=workload`` on f0f24c3
   * - Clock trunk below M6
     - 804.8 um beyond pin-access stubs on 276 of 739 trunk nets, and 676.1 um in stubs; trunk
       8,378.2 um on M6 and 6,756.2 um on M7
     - run 18, final database, ``clock_wires.py`` in ``make signoff`` *(release run)*
   * - Timing models
     - outputs at the end of long port wires up to 5.7 (``SS_aged``), 6.3 (TT) and 6.7 ps (FF)
       optimistic in setup, on 432, 395 and 330 of 1,676 arcs over 1 ps
     - run 18, ``make views-check`` and ``views-model-TT``, ``-FF`` *(release run)*
   * - Hold at the top from the block's outputs
     - the models give the late clock-to-output only, and read up to 145.7 (``SS_aged``), 99.7
       (TT) and 76.3 ps (FF) more hold slack at the outputs than the block, so time these paths
       flat or keep that margin
     - run 18, as above *(release run)*

Flat timing of the block inside a top was not run.
