# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Routed layout of run 10: the committed flow of 0d4a0e6 from synthesis to GDS](runs/r10_final.png)

**Status: not signed off.** The RTL is frozen (see below). Run 10 is the committed flow of
0d4a0e6 from synthesis to GDS (record `runs/r10_rebuild.rst`). Its clock-tree stage repairs
the scan-enable and test-mode trees, reads every clock net against 50 ps, and repairs to slew,
setup and hold margins, with a hold-only pass at its end. Global route has no overflow, and the
detailed route ends with no violation after eight iterations.

The whole `signoff` run on run 10 ends **SIGNOFF FAIL**: 25 groups pass, `record` fails because
`runs/signoff.csv` has never been written, and `slack`, `electrical` and `goals` are open with
their rows in `signoff/pending` (output in `runs/r10_signoff_whole.txt`). `runs/signoff.csv` has
since been written by `signoff run --record` on the same layout, in runs of the bench, size,
power, slack, placement and routing groups (18 figures); the figures of the constraint audits
are not in it yet. It passes the function
checks on the routed netlist (equiv, rtl, gatesim), LVS, DRC on 166 of 828 windows, routing,
power, IR (2.46% on VDD), the clocks group (clock slew 46.3 ps at TT, port skew 24.6 ps) and the
constraint audits. Routed and extracted, setup misses by 5.8 ps on one endpoint at `SS_aged` (a
shader-port input through the address hash), and hold is met at every corner in both modes
(+1.3 ps at FF). Slew is over the limit on 661 pins at `SS_aged` and about 40 at TT and FF. At
`SS_aged`, 402 of the 661 are flop clock pins, every one of them driven by an `ICGx4` gate copy,
and the project's own report reads the clock slew there at 66.4 ps against 60.

An ECO stage on the routed database (`make eco`, `flow/eco.tcl`) now feeds the final stage.
Run 12 (record `runs/r12_eco_final.rst`) ran it on run 10's routed database at flow d224d87:
clock-gate steps, design repair with the project's barred cells, buffers at weak drivers, setup
and hold repair, then every signal wire rerouted (0 router violations after 7 iterations). On
`signoff`'s extraction of the final database, slew pins at `SS_aged` fell from 661 to 3 and
hold stayed met at every corner (+1.5 ps at FF), but setup in func at `SS_aged` fell to
-37.1 ps on 155 endpoints (TNS -2.593 ns): the repair judged its new repeaters on the fabric
reset distribution by wire load models, and the routed wire makes the paths into slice 1's
clock-gate enables late. Only the slack, electrical and part of the layout groups ran on run 12;
the whole `signoff` run, the `record` check and the project's layout checks have not. Run 12's
results were lost with its machine before they were committed, so its picture is not in
`runs/`; the picture above is run 10's.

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
| routed setup and hold, run 10, both modes | met | setup -5.8 ps at `SS_aged` in func (1 endpoint, open), met elsewhere; hold met at every corner (+1.3 ps at FF) | run 10, flow 0d4a0e6, whole `signoff` run (slack) |
| setup, hold and slew after the ECO's repair | met | setup +10.1 ps, hold +5.0 ps, 16 slew violations (from -10.1 ps, -2.9 ps and 661), on the stage's own extraction before its detailed route; not routed to the end | run 11, ECO stage of efd2363 |
| routed setup, hold and slew after the ECO, final database | met | setup -37.1 ps at `SS_aged` in func (155 endpoints, TNS -2.593 ns, open), met at TT and FF and in shift; hold met at every corner in both modes (+1.5 ps at FF); 3 slew pins at `SS_aged` (125.9 ps against 120, open), none at TT or FF | run 12, ECO stage of d224d87 then the final stage, `signoff` (slack, electrical) |
| equivalence and gate-level tests of the routed netlist | pass | pass: equiv and rtl 6 of 6, gatesim 24 of 24 | run 10, flow 0d4a0e6, whole `signoff` run |
| LVS | pass | pass: 0 opens of 207,048 nets, 0 shorts (metal and vias traced to every pin, SRAMs as black boxes) | run 10, flow 0d4a0e6, whole `signoff` run |
| DRC | no class beyond a stock block's | pass on 166 of 828 windows drawn by `signoff` (52,924 markers in 15 stock rules, not judged) | run 10, flow 0d4a0e6, whole `signoff` run |
| routed nets | no open, short or rule violation | 0 opens of 207,046 signal nets, 0 shorts, 0 violations, nothing above M7 | run 10, flow 0d4a0e6, whole `signoff` run (routing) |
| global route overflow | none | none; 26.2% of the resources used | run 10, flow 0d4a0e6 |
| detailed route violations | none | none after 8 iterations (1 h 27 min at 14 threads) | run 10, flow 0d4a0e6 |
| clock skew at `clk` registers, `SS_aged` | low | routed and extracted: latency 429.3 to 521.9 ps (mean 482.0), of which the earliest is the reset synchronizer clocked early on purpose; port registers within 24.6 ps of the mean (limit 46.9 ps) | run 10, flow 0d4a0e6, `implementation_report.py`; whole `signoff` run (clocks) |
| clock slew at `SS_aged` | 60 ps | 66.4 ps routed and extracted, 423 clock-network pins above 60 ps (open); 59.9 ps at placement parasitics (run 09: 102.1 ps routed) | run 10, flow 0d4a0e6, `implementation_report.py` |
| clock slew at TT | 60 ps | 46.3 ps, none of 38,234 clock pins over | run 10, flow 0d4a0e6, whole `signoff` run (clocks) |
| SLVT share | at most 25% | 0.76% | run 10, flow 0d4a0e6, routed, `implementation_report.py` |
| static IR drop | 3% per rail | VDD 2.46% (17.3 mV), VSS 2.43% (17.0 mV) at the workload's power, fed at the M9 pins | run 10, flow 0d4a0e6, whole `signoff` run (ir) |
| power | reported | 113.8 mW at TT on `test=workload` | run 10, flow 0d4a0e6, whole `signoff` run (power) |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 49 caught, 5 proved equal, 1 survivor (mutant 95, see `runs/r10_rebuild.rst`) | CI of 3e07fcf on a clean clone |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | CI of 3e07fcf |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed so far: the function checks of `signoff` (lock, design, bench, coverage, mutants), the
reference model's self-test, the floorplan check and its refusal of a moved pin, `signoff run
--early` on the placed and clock-tree databases, global routing without overflow and detailed
routing without violations. On run 10's routed layout (flow of 0d4a0e6), in the whole `signoff`
run: size, design, structure, bench, coverage, mutants, equiv, rtl, gatesim, grid, macros,
crossings, placement, lvs, power, drc (166 of 828 windows), parasitics, corners, exceptions,
constrained, clocks, sdc, ir and routing. With the project's own scripts on the same layout: the
scan shift simulation through all 16 chains, the reserved-track check on routed wires and on the
abstract, the SLVT share and each own check's refusal of its bad input; the four-state reset
simulation on the RTL. Open items stand in `signoff/pending`, with their figures and causes,
and the run records `runs/r10_rebuild.rst`, `runs/r11_eco.rst` and `runs/r12_eco_final.rst` list
every check of runs 10 to 12. On run 12's final database (the ECO's result) only the slack and
electrical groups (both open) and size, structure, placement, crossings, equiv, rtl, gatesim and
grid (passed) have run. The `record` check failed in the whole run, which came before `runs/signoff.csv` was written; it
has not been run against that file. CI took 20 min 9 s at 4 threads on a clean clone of 525fa50, beside other flow and
`signoff` runs, against its 20-minute aim.

## Tools

The project needs the installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with its built-in
`read_slang`, Verilator, Icarus Verilog (the scan shift and reset simulations), KLayout and
Python 3. `make picture` needs ImageMagick's `convert`. `make model` needs rumur from Debian's packages
(`apt-get install rumur`).

## Test

CI runs `.ci/run`, which calls this command:

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage, mutants) beside the flow
through CI's own global placement (`make ci-global-place`), the reference model's self-test,
`signoff run --early` on that placement and the floorplan check, which must also refuse a database
with a pin moved to the wrong edge. Both checks read the placement made legal by a plain detailed
placement (`scripts/legalize.tcl`), because global placement leaves cells off the rows and inside
the SRAM keep-outs. CI places without timing or routability driving, which saves about 20 minutes
and loses no check, because its checks read the constraints, taps, floorplan, pins and scan chains
and never a slack or congestion figure. That placement has its own flow variant, database and stamp
(`build/faaborg_xbar/ci_global_placed.odb`), so `make place` and every later stage still run the
full global placement. `CI_THREADS` (8 when unset) sets the flow's threads and the jobs of each
`signoff` run.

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
content of their inputs changes. `make eco` runs the ECO stage on the routed database
(`flow/eco.tcl`), and `make final` takes its result (`FINAL_INPUT` in the Makefile; give
`FINAL_INPUT=build/faaborg_xbar/routed.odb` on the command line to finish the routed database
without it; see `runs/r12_eco_final.rst`).
