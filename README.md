# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Layout after the global route, probe 07c of run 07 (flow 672df81)](runs/r07c_grt.png)

**Status: not signed off.** The RTL is frozen (see below). The RTL, its testbench, the protocol
models and the flow run at full size through the clock tree and a global route with no overflow
(run 06). The clock-tree stage of the flow now (probe 07c of run 07, on run 06's placement) meets
hold and comes within 1 ps of setup at `SS_aged`, and leaves 75 clock pins over the 60 ps slew
limit, on the tree builder's longest last-level nets. The detailed route of run 06's global route
ran ten iterations and was stopped with 1,171 router violations, nearly all M3 spacing under the
M9 power straps, where the grid's via stacks stand at every rail. So GDS, the hand-off views and
the whole `signoff` run have not run on a layout yet. The all-port throughput goals are missed
(see below).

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
| setup after the clock tree, `SS_aged`, func | met | -0.94 ps (TNS -2.87 ps, open); run 06: -25.95 ps | probe 07c of run 07, flow 672df81 |
| hold after the clock tree | met | met at the 5 ps margin (worst +1.50 ps) | probe 07c of run 07, flow 672df81 |
| global route overflow | none | none, after 11 congestion iterations | run 06 (flow 2f84ebd) and probe 07c of run 07 (flow 672df81) |
| detailed route violations | none | not reached: 1,171 router violations after iteration 9, then stopped (open) | run 07, detailed route of run 06's global route (flow 2f84ebd) |
| clock skew at `clk` registers, `SS_aged` | low | 108.1 ps including the reset synchronizer clocked early on purpose, 50.5 ps among the others (latency 437 to 545 ps, mean 520) | probe 07c of run 07 (flow 672df81), `implementation_report.py` |
| clock slew at `SS_aged` | 60 ps | 107.2 ps, 75 pins above 60 ps (open); run 06: 122.0 ps, 5,898 pins | probe 07c of run 07 (flow 672df81), `implementation_report.py` |
| SLVT share | at most 25% | 0.24% | probe 07c of run 07 (flow 672df81), `implementation_report.py` |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 47 caught, 5 proved equal, 3 survivors | CI of 2711b74 |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI of 2711b74 |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed so far: the function checks of `signoff` (lock, design, bench, coverage, mutants), the reference
model's self-test, the floorplan check and its refusal of a moved pin, `signoff run --early` on
the placed and on the clock-tree database, the scan shift simulation on the clock-tree database,
the four-state reset simulation, the global route without overflow and the lone-port and
latency targets. Open items stand in
`signoff/pending`, with their figures and causes. The run table and run
records are in `runs/`. CI takes about an hour against its 20-minute aim (58 min 45 s for
fea081e on a clean clone, 75 min 8 s for 32bf949 beside a detailed route), most of it in global
placement.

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
