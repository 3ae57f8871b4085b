# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Routed layout of run 10: the committed flow of 0d4a0e6 from synthesis to GDS](runs/r10_final.png)

**Status: not signed off.** The RTL is frozen (see below). Run 10 is the committed flow of
0d4a0e6 from synthesis to GDS (record `runs/r10_rebuild.rst`). Its clock-tree stage now repairs
the scan-enable and test-mode trees, reads every clock net against 50 ps, and repairs to slew,
setup and hold margins, with a hold-only pass at its end. Global route has no overflow, and the
detailed route ends with no violation after eight iterations. Routed and extracted, the clock
slew is 66.4 ps with 423 clock-network pins over 60 ps (run 09: 102.1 ps), the scan shift passes
through all 16 chains, and the reserved M7 tracks are clear.

The whole `signoff` run has not been made on run 10. In a run of its timing groups, slack ended
OPEN with 41 of 42 items passed and electrical OPEN with 7 of 13, and clocks had no result when
this was written. Routed and extracted, setup misses by 5.8 ps on one endpoint at `SS_aged` (a
shader-port input through the address hash, against 148 endpoints and 29.2 ps in run 09), and
hold is met at every corner in both modes (+1.3 ps at FF, where run 09 missed by 9.0 ps). Slew is
over the limit on 661 pins at `SS_aged` and about 40 at TT and FF, none of them on the
test-enable trees. At `SS_aged`, 402 of the 661 are flop clock pins, every one of them driven by
an `ICGx4` gate copy. On run 09 (record `runs/r09_rebuild.rst`) the whole `signoff` run passed the
function checks on the routed netlist, LVS, the sampled DRC, power and the grid, and did not
finish its timing audits.

**RTL freeze.** The RTL is frozen at the commit that declares it in this README and in the
specification (section "RTL freeze"). The outline follows from its synthesized area with every
flop at its scan flop's area: die 355.968 by 222.480 um (79,196 um2), core 353.808 by 220.320 um,
1.6:1 at 46.00% starting utilization. A later RTL change needs a reason from a report, a review
finding or a failing test.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lone port reading | 1.0 beat per cycle | 1.0 | bench `test=lone_read`, CI of 3e07fcf |
| all ports reading, total | 64 B per cycle | 58.39 (open) | bench `test=workload`, CI of 3e07fcf |
| all ports reading, least port | 0.5 beat per cycle | 0.456 (open) | bench `test=workload`, CI of 3e07fcf |
| request latency, no contention | at most 9 cycles | 6 | bench `test=latency`, CI of 3e07fcf |
| read latency, no contention | at most 13 cycles | 11 | bench `test=latency`, CI of 3e07fcf |
| lone port writing | reported | 0.75 flits per cycle | bench `test=lone_write`, CI of 3e07fcf |
| synthesized cells | about 50,000 planned, 150,000 logic cells at most | 149,718, of which 134,234 logic (buffers and ties aside), 38,374 flops | flow synthesis, run 04, 6b75e3c |
| synthesized cells, frozen RTL | as above | 149,320, 38,374 flops | flow synthesis of the RTL of 1818264 |
| placed setup WNS at `SS_aged`, func | within 47 ps of met at placement | -3.5 ps after repair (TNS -0.09 ns), -66.3 ps before | run 04, 6b75e3c |
| placed setup WNS, frozen RTL | within 47 ps of met at placement | -3.3 ps after repair (TNS -9.8 ps), -71.5 ps before | CI of 033e6f6 |
| setup after the clock tree, `SS_aged`, func | met | +2.09 ps at placement parasitics; -28.3 ps at global-route parasitics (285 endpoints, a probe) | run 10, flow 0d4a0e6 |
| hold after the clock tree | met | +14.89 ps at placement parasitics, +5.94 ps at global-route parasitics, 20,819 hold buffers | run 10, flow 0d4a0e6 |
| routed setup and hold, extracted, both modes | met | setup -29.2 ps at `SS_aged` in func (148 endpoints, TNS -0.970 ns, open); hold -9.0 ps at FF (97 endpoints) and -2.8 ps at `SS_aged` (1), both modes (open); TT and shift-mode setup met | run 09, flow 362ec43, `signoff` (slack) |
| routed setup and hold, run 10, both modes | met | setup -5.8 ps at `SS_aged` in func (1 endpoint, open), met elsewhere; hold met at every corner (+1.3 ps at FF) | run 10, flow 0d4a0e6, `signoff` (slack) |
| equivalence and gate-level tests of the routed netlist | pass | pass: equiv and rtl 6 of 6, gatesim 24 of 24 | run 09, flow 362ec43, `signoff` (equiv, rtl, gatesim) |
| LVS | pass | pass (metal and vias traced to every pin, SRAMs as black boxes) | run 09, flow 362ec43, `signoff` (lvs) |
| DRC | no class beyond a stock block's | pass on 166 of 828 windows drawn by `signoff` | run 09, flow 362ec43, `signoff` (drc) |
| global route overflow | none | none; 26.2% of the resources used | run 10, flow 0d4a0e6 |
| detailed route violations | none | none after 8 iterations (1 h 27 min at 14 threads) | run 10, flow 0d4a0e6 |
| clock skew at `clk` registers, `SS_aged` | low | routed and extracted: latency 429.3 to 521.9 ps (mean 482.0), of which the earliest is the reset synchronizer clocked early on purpose | run 10, flow 0d4a0e6, `implementation_report.py` |
| clock slew at `SS_aged` | 60 ps | 66.4 ps routed and extracted, 423 clock-network pins above 60 ps (open); 59.9 ps at placement parasitics (run 09: 102.1 ps routed) | run 10, flow 0d4a0e6, `implementation_report.py` |
| SLVT share | at most 25% | 0.76% | run 10, flow 0d4a0e6, routed, `implementation_report.py` |
| static IR drop | 3% per rail | VSS 2.43% (17.0 mV) at the workload's power, fed at the M9 pins; VDD not finished | run 09, flow 362ec43, `signoff` (ir) |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 49 caught, 5 proved equal, 1 survivor (mutant 95, see `runs/r10_rebuild.rst`) | CI of 3e07fcf on a clean clone |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI of 3e07fcf |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed so far: the function checks of `signoff` (lock, design, bench, coverage, mutants), the
reference model's self-test, the floorplan check and its refusal of a moved pin, `signoff run
--early` on the placed and clock-tree databases, global routing without overflow and detailed
routing without violations. On run 09's routed layout (flow of 362ec43): `signoff`'s design,
size, bench, structure, coverage, mutants, equiv, rtl, gatesim, crossings, placement, lvs, drc
(166 of 828 windows), power, grid, parasitics, macros and corners checks. On run 10's routed
layout (flow of 0d4a0e6): the scan shift simulation through all 16 chains, the reserved-track
check on routed wires and on the abstract, the SLVT share and each own check's refusal of its
bad input; the four-state reset simulation on the RTL. Open items stand in `signoff/pending`,
with their figures and causes, and the run records `runs/r09_rebuild.rst` and
`runs/r10_rebuild.rst` list every check of runs 09 and 10. CI takes about 42 minutes against its
20-minute aim (42 min 12 s for 3e07fcf on a clean clone), most of it in placement.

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
