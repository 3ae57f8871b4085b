# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Routed layout of run 08: probe 07c's placement and clock tree with the power grid of 8905fec, after the trunk-rule ECO](runs/r08_final.png)

**Status: not signed off.** The RTL is frozen (see below). Run 08 took the layout through
detailed routing, fill and GDS for the first time and ran the whole `signoff` command on it. It is a
probe: run 07c's placed and clock-tree database (run 06's placement) with its power grid rebuilt
by the new grid scripts (M5 straps take the rails up, so via stacks no longer block a third of M3).
The detailed route converged to ten router violations, and an ECO that gave the clock trunk the
default M6 width left four, where stacked SRAMs abut. The whole `signoff` run found that the clock-tree stage had broken the function: the scan restitch moved a scan-output buffer that also fed functional logic, so the routed netlist fails equivalence and every gate-level test. `flow/scan.tcl` is mended (see runs/r08_power_grid.rst), and no layout has been built with the mend yet. On the same layout, LVS and the sampled DRC pass; routed setup misses by 21.7 ps and hold by 12.5 ps on scan paths. The flow now (0a8f7f6)
also carries a grid and a clock-tree fix that no full rebuild has run through yet. The all-port
throughput goals are missed (see below).

**RTL freeze.** The RTL is frozen at the commit that declares it in this README and in the
specification (section "RTL freeze"). The outline follows from its synthesized area with every
flop at its scan flop's area: die 355.968 by 222.480 um (79,196 um2), core 353.808 by 220.320 um,
1.6:1 at 46.00% starting utilization. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lone port reading | 1.0 beat per cycle | 1.0 | bench `test=lone_read`, CI of 2711b74 |
| all ports reading, total | 64 B per cycle | 58.39 (open) | bench `test=workload`, CI of 2711b74 |
| all ports reading, least port | 0.5 beat per cycle | 0.456 (open) | bench `test=workload`, CI of 2711b74 |
| request latency, no contention | at most 9 cycles | 6 | bench `test=latency`, CI of 2711b74 |
| read latency, no contention | at most 13 cycles | 11 | bench `test=latency`, CI of 2711b74 |
| lone port writing | reported | 0.75 flits per cycle | bench `test=lone_write`, CI of 2711b74 |
| synthesized cells | about 50,000 planned, 150,000 logic cells at most | 149,718, of which 134,234 logic (buffers and ties aside), 38,374 flops | flow synthesis, run 04, 6b75e3c |
| synthesized cells, frozen RTL | as above | 149,320, 38,374 flops | flow synthesis of the RTL of 1818264 |
| placed setup WNS at `SS_aged`, func | within 47 ps of met at placement | -3.5 ps after repair (TNS -0.09 ns), -66.3 ps before | run 04, 6b75e3c |
| placed setup WNS, frozen RTL | within 47 ps of met at placement | -3.3 ps after repair (TNS -9.8 ps), -71.5 ps before | CI of 033e6f6 |
| setup after the clock tree, `SS_aged`, func | met | -0.24 ps (TNS -0.45 ps, open); 07c: -0.94 ps | probe 08d of run 08, flow 0a8f7f6 |
| hold after the clock tree | met | met at the 5 ps margin (worst +1.50 ps) | probe 08d of run 08, flow 0a8f7f6 |
| routed setup and hold, extracted, both modes | met | setup -21.7 ps at `SS_aged` (70 endpoints, open); hold -12.5 ps at FF and -5.6 ps at TT on scan-input paths (open) | run 08, `signoff` (slack) |
| equivalence and gate-level tests of the routed netlist | pass | fail: the scan restitch after the tree rewired functional loads (mended in 2de3257, not yet in a layout) | run 08, `signoff` (equiv, gatesim) |
| LVS | pass | pass (metal and vias traced to every pin, SRAMs as black boxes) | run 08, `signoff` (lvs) |
| DRC | no class beyond a stock block's | pass on 166 of 828 windows drawn by `signoff` | run 08, `signoff` (drc) |
| global route overflow | none | none; 26.3% of the resources used (07c: 33.0%) | run 08 (grid of 8905fec) |
| detailed route violations | none | 10 after 30 iterations (2 h 28 min), 4 after the trunk-rule ECO: M4 spacing where stacked SRAMs abut (open) | run 08 |
| clock skew at `clk` registers, `SS_aged` | low | routed and extracted: latency 396.7 to 511.5 ps (mean 478.2), of which the earliest is the reset synchronizer clocked early on purpose | run 08, `implementation_report.py` |
| clock slew at `SS_aged` | 60 ps | 60.4 ps, 16 pins above 60 ps at placement parasitics (open); run 08's routed 07c tree, extracted: 94.3 ps, 429 pins | probe 08d (flow 0a8f7f6) and run 08, `implementation_report.py` |
| SLVT share | at most 25% | 0.24% | run 08, routed, `implementation_report.py` |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 47 caught, 5 proved equal, 3 survivors | CI of 2711b74 |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI of 2711b74 |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed so far: the function checks of `signoff` (lock, design, bench, coverage, mutants), the
reference model's self-test, the floorplan check and its refusal of a moved pin, `signoff run
--early` on the placed and clock-tree databases, and global routing without overflow. On run 08's
routed layout: `signoff`'s placement, grid, crossings, macros, LVS, parasitics and corners checks;
the scan shift simulation through all 16 chains of the routed netlist; the reserved-track check on
routed wires and on the abstract; the four-state reset simulation; and each own check's refusal of
its bad input. Open items stand in `signoff/pending`, with their figures and causes, and the run
record `runs/r08_power_grid.rst` lists every check of run 08. CI takes about an hour against its
20-minute aim (63 min 18 s for 0a8f7f6 on a clean clone beside a routing ECO, 58 min 45 s for
fea081e alone), most of it in global placement.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog (the scan shift and reset simulations), KLayout and
Python 3. `make picture` needs ImageMagick's `convert`. `make model` needs rumur from Debian's packages
(`apt-get install rumur`).

## Test

CI runs `.ci/run`, which calls this command:

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants), the reference model's
self-test, the flow through placement, `signoff run --early` on the placed database and the
floorplan check, which must also refuse a database with a pin moved to the wrong edge.

`make signoff` builds everything from a clean checkout to GDS and the hand-off views (GDS,
abstract LEF, Liberty for `SS_aged` and FF written one corner a session, netlist, SPEF and SDC in
`build/views/`), runs the whole `signoff` command and then the project's own checks, each of which
is also shown refusing a bad input:

| check | script | what it looks at |
|---|---|---|
| scan shift | `scripts/scan_shift.py` | all 16 chains traced in the routed netlist and shifted in Icarus |
| reset | `scripts/reset_xcheck.sh` | no unknown control output after either reset (Icarus, four-state) |
| clock wires | `scripts/clock_wires.py` | clock wire by layer; no trunk wire below M6 beyond pin-access stubs |
| reserved tracks | `scripts/reserved_tracks.py` | no routed shape or abstract obstruction on a reserved M7 track |
| implementation | `scripts/implementation_report.py` | utilization, SLVT share, clock latency and skew, clock slew at `SS_aged` |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `xbar_pkg` first |
| `models/` | simulation model of the `fakeram7_64x256` SRAM |
| `tb/` | self-checking top-level testbench |
| `model/` | Python reference model and the Murphi protocol models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | OpenROAD-flow-scripts configuration, floorplan generator, power grid and scan scripts |
| `scripts/` | library grade, cell counts, floorplan check, CI steps |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records and layout pictures |

`make place` builds from the RTL to the placed database under `build/`. Stages rerun when the
content of their inputs changes.
