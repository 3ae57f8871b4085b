# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Final layout of run 15 (frozen RTL of 31688c7, flow e961806, ECO stage of f8c91a5), make picture on 6_final.odb](runs/r15_final.png)

**Status: not signed off, and release 1.0 has not been made.** The frozen RTL of 31688c7 was
rebuilt from committed files as run 15 (`runs/r15_rebuild.rst`), routed in detail without a
violation, and taken through the ECO stage (two rounds: 433 hold buffers, 25 slew buffers and 41
clock-buffer steps routed clean in one incremental route, then one threshold-flavour step without a
route) and the final stage. On the stage's own extraction the final layout reads setup +4.46 ps,
hold +3.43 ps and no slew violation. `make signoff` ran on a clean clone of dabad0f with
the build folder of run 15 (`runs/r15_signoff.rst`): in its whole `signoff` run, slack (42 of 42
items: setup and hold met at `SS_aged`, TT and FF in both modes), clocks (16 of 16), drc, lvs,
equiv, rtl, gatesim, power, ir, sdc, constrained, exceptions and the function checks pass;
routing passes, and electrical's only failing item is its own pending row, which the layout no
longer needs (removed after the run). The verdict is SIGNOFF FAIL (failed: electrical, on that
row; open: goals, the all-port read at 63.998 B per cycle); the run wrote its 22 figures to
`runs/signoff.csv`, which the next run's record check compares. Own checks: scan shift, reset, reserved tracks, implementation report (clock slew
55.1 ps at `SS_aged`, none over 60 ps) and the refusal cases pass; the clock trunk still runs below
M6 beyond pin access (473.3 um on 180 of 713 trunk nets), and the timing models differed from the
block's timing at the outputs by up to 11.8 ps (`make views-check` failed), so no view is committed
yet. The models' cause is found and fixed in `flow/views.tcl`: the SDC's `at_mean_arrival`
updates timing while the 4 fF output load applies, and `write_timing_model` then adds its own load
table to driver delays that already hold that load. `make views-model-load` shows it on the
platform's gcd (6.45 ps over with the load, within 0.25 ps without it).

Run 15's databases were lost with the machine they were on. Run 16 rebuilds them from the same
commits (RTL of 31688c7, flow of e961806, ECO stage of f8c91a5) at the same thread counts; it
reproduces run 15 so far (151,831 synthesized cells, placed setup -6.0 ps after repair).

The RTL changed three times after run 10, each for a reported reason, and is frozen at 31688c7
(specification, section "RTL freeze"). Each unit takes the fabric reset through a one-flop
`reset_stage` of its own, so every reset path is local, and `slice_if` alternates the two port
groups' reads at a shared slice, which brought the all-port read from 58.39 to 63.998 B per cycle
and the least port from 0.456 to 0.500 beat per cycle (`runs/r14_bandwidth.rst`).

**RTL freeze.** The RTL is frozen at 31688c7. The outline was fixed at the first freeze and
stays: die 355.968 by 222.480 um (79,196 um2), core 353.808 by 220.320 um, 1.6:1 at 46.20%
starting utilization with the frozen RTL (run 15). A later RTL change needs a reason from a report,
a review finding or a failing test.

## Release 1.0

Not made. Release 1.0 is to be built from the final database of run 16 (the rebuild of run 15), with
`make signoff` on a clean checkout and then `signoff run --release`, once the timing models agree
with the block and the views are committed. Both verdicts and the views
(`make views`, committed under `views/` for the abstract and the three Liberty models) will be
named here with their commit.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lone port reading | 1.0 beat per cycle | 1.0 | `test=lone_read`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| all ports reading, total | 64 B per cycle | 63.998 (open by one beat of 32,000; 58.39 before the alternation) | `test=workload`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| all ports reading, least port | 0.5 beat per cycle | 0.500 (0.456 before the alternation) | `test=workload`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| request latency, no contention | at most 9 cycles | 6 | `test=latency`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| read latency, no contention | at most 13 cycles | 11 | `test=latency`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| lone port writing | reported | 0.75 flits per cycle | `test=lone_write`, bench of 31688c7 (`signoff run --only lock,design,bench,coverage,mutants`) |
| synthesized cells | about 150,000 planned (corrected from 50,000 at first synthesis), the size check allows half as much again | 151,831 cells (frozen RTL); 151,383 cells and 38,415 flops for 6ffa902 | run 15, 31688c7; run 14 (`make unit-cells`) |
| instances, routed | reported | 455,481, of which 188,510 cells (about 18,300 hold buffers, 9.7%) and 266,963 taps, fillers and decaps | run 15, 31688c7, flow e961806, before the ECO stage, `implementation_report.py` |
| instances after the clock tree, frozen RTL | reported | 196,075, of which 17,833 hold buffers (9.1%); 151,831 synthesized cells | run 15, 31688c7, flow e961806 |
| placed setup WNS at `SS_aged`, func | within 47 ps of met at placement | -3.5 ps after repair (TNS -0.09 ns), -66.3 ps before | run 04, 6b75e3c |
| placed setup WNS, frozen RTL | within 47 ps of met at placement | -3.3 ps after repair (TNS -9.8 ps), -71.5 ps before | CI of 033e6f6 |
| setup and hold at global-route parasitics, after repair | met | setup +10.18 ps, hold +10.00 ps (505 endpoints under 10 ps before, 484 hold buffers); 769 slew buffers | run 15, 31688c7, flow e961806 |
| clock trunk below M6 | none beyond pin access | global-route guides: 0.0 um on 713 trunk nets (met); final: 473.3 um on 180 of 713 trunk nets (open), mostly short leaf nets into balancing buffers joined on M2 to M5 outside their M6 and M7 guides | run 15, `make clock-guides`; `clock_wires.py` in `make signoff` |
| setup and hold after the clock tree, `SS_aged`, func | met | setup +9.06 ps and hold +10.00 ps at placement parasitics (hold repaired to 10 ps) | run 15, 31688c7, flow e961806 |
| routed setup and hold, both modes, every corner | met | met at `SS_aged`, TT and FF in func and shift (`slack` 42 of 42 items); no slew, capacitance or fanout violation (`electrical`: every item but its stale pending row) | run 15 after the ECO stage, final database, whole `signoff` run of `make signoff` (dabad0f) |
| routed setup and hold, run 10, both modes | met | setup -5.8 ps at `SS_aged` in func (1 endpoint, open), met elsewhere; hold met at every corner (+1.3 ps at FF) | run 10, flow 0d4a0e6, whole `signoff` run (slack) |
| setup, hold and slew on the routed layout, flow extraction | met | setup +20.94 ps, hold -2.78 ps, 207 slew pins (186 gate-copy clock inputs); after the ECO's repair, before its route: +13.16 ps, +5.02 ps, 2 pins | run 15, ECO stage of f518eed (first attempt, stopped in its route by DRT-1231) |
| routed setup, hold and slew after the ECO, final database | met | setup -37.1 ps at `SS_aged` in func (155 endpoints, TNS -2.593 ns, open), met at TT and FF and in shift; hold met at every corner in both modes (+1.5 ps at FF); 3 slew pins at `SS_aged` (125.9 ps against 120, open), none at TT or FF | run 12, ECO stage of d224d87 then the final stage, `signoff` (slack, electrical) |
| equivalence and gate-level tests of the routed netlist | pass | pass: equiv and rtl 6 of 6, gatesim 24 of 24 | run 10, flow 0d4a0e6, whole `signoff` run |
| LVS | pass | pass: 0 opens of 207,048 nets, 0 shorts (metal and vias traced to every pin, SRAMs as black boxes) | run 10, flow 0d4a0e6, whole `signoff` run |
| DRC | no class beyond a stock block's | pass on 166 of 828 windows drawn by `signoff` (52,924 markers in 15 stock rules, not judged) | run 10, flow 0d4a0e6, whole `signoff` run |
| routed nets | no open, short or rule violation | 0 opens of 207,046 signal nets, 0 shorts, 0 violations, nothing above M7 | run 10, flow 0d4a0e6, whole `signoff` run (routing) |
| global route overflow | none | none; 26.11% of the resources used | run 15, flow e961806 |
| detailed route violations | none | none after 8 iterations (1 h 26 min at 13 threads) | run 15, flow e961806 |
| clock skew at `clk` registers, `SS_aged` | low | routed and extracted, before the ECO: latency 428.5 to 527.5 ps (mean 478.8) at 38,315 register clock pins, SRAMs 467.2 to 497.9 ps; run 10: port registers within 24.6 ps of the mean (limit 46.9 ps) | run 15, `implementation_report.py`; run 10, whole `signoff` run (clocks) |
| clock slew at `SS_aged` | 60 ps | 55.1 ps, no clock-network pin over 60 ps (92.7 ps before the ECO stage) | run 15 final database, `implementation_report.py` in `make signoff` |
| clock slew at TT | 60 ps | 46.3 ps, none of 38,234 clock pins over | run 10, flow 0d4a0e6, whole `signoff` run (clocks) |
| SLVT share | at most 25% | 0.98% | run 15, routed, `implementation_report.py` |
| static IR drop | 3% per rail | VDD 2.46% (17.3 mV), VSS 2.43% (17.0 mV) at the workload's power, fed at the M9 pins | run 10, flow 0d4a0e6, whole `signoff` run (ir) |
| power | reported | 113.8 mW at TT on `test=workload` | run 10, flow 0d4a0e6, whole `signoff` run (power) |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 100% of all (30 of 30), 100% in control (20 of 20); mutant 95 (`ring_stop`'s far mark inverted at stop 1) swaps two equal half-sector registers and changes no pin (all 12 main-bench runs pass on it), so the extra bench `far_mark_tb` checks each port stop's half-sector loads against the slice of its route and catches it (`test=latency`, cycle 88); the main bench alone reaches 95% in control; mutant 26 (a bit of `local_xbar`'s round-robin pick at P1) was set aside by the tool's rule in one run, and a Yosys equivalence proof of `local_xbar` with it holds (run outside the repository) | `signoff run --only lock,design,bench,coverage,mutants` on c5926bc |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | `signoff run --only ...,coverage` on 31688c7 |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed so far, on run 15's final database (frozen RTL of 31688c7, flow e961806, ECO stage of
f8c91a5), in the whole `signoff` run of `make signoff` on a clean clone of dabad0f
(`runs/r15_signoff.rst`): lock, size, design, structure, bench, coverage, mutants, equiv, rtl,
crossings, grid, gatesim, lvs, macros, placement, parasitics, drc, slack, corners, power,
exceptions, clocks, constrained, sdc, ir and routing; with the project's own scripts in the same
`make signoff`: scan shift through all 16 chains, the four-state reset simulation, reserved tracks,
the implementation report (SLVT share, clock slew) and every refusal case but the altered timing
model. Also closed: the reference model's self-test, the floorplan check and its refusal of a
moved pin, and `signoff run --early` on CI's placement (CI of 13527f0).

Open, each in `signoff/pending` with its figure and cause: the all-port read (goals), the clock
trunk below M6, and the timing models of the views (cause fixed, not yet rerun on the block). The whole run's verdict was SIGNOFF
FAIL only because the electrical pending row no longer had a miss under it; that row is removed,
and no whole run has been made since. The record check has not compared a run yet: the run of
dabad0f wrote `runs/signoff.csv`. CI took 8 min 53 s on a clean clone of c0261e3 at 4 threads
(`CI_THREADS=4`, rc 0) beside a rebuild at 8 threads, within the 20-minute aim.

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
abstract LEF, Liberty and SPEF for `SS_aged`, TT and FF written one corner a session, netlist, SDC
and the clock-wire report in `build/views/`, checked by `make views-check` and shown refusing a
bad input by `make views-refuses`), runs the whole `signoff` command and then the project's own
checks, each of which is also shown refusing a bad input:

| check | script | what it looks at |
|---|---|---|
| scan shift | `scripts/scan_shift.py` | all 16 chains traced in the routed netlist and shifted in Icarus |
| reset | `scripts/reset_xcheck.sh` | no unknown control output after either reset (Icarus, four-state) |
| clock wires | `scripts/clock_wires.py` | clock wire by layer; no trunk wire below M6 beyond pin-access stubs; with `--guides`, the same on the global route's guides before detailed routing |
| timing models | `scripts/check_timing_model.py` | each corner's Liberty model against the block's own timing on its port arcs |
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
| `doc/` | specification, interface, design review and the integration notes |
| `runs/` | run table, run records and layout pictures |

`make place` builds from the RTL to the placed database under `build/`. Stages rerun when the
content of their inputs changes. `make route` routes in detail, `make eco` runs the ECO stage on
the routed database (`flow/eco.tcl`: it passes a database that misses nothing on unchanged, and
otherwise repairs and reroutes only the nets of changed cells, and a second round changes only
what still misses), and
`make final` takes its result (`FINAL_INPUT` in the Makefile; give
`FINAL_INPUT=build/faaborg_xbar/routed.odb` on the command line to finish the routed database
without it). `make signoff` brings the layout and the views up to date and then runs the whole
`signoff` run in the background beside the own checks (`SIGNOFF_JOBS`, 10 when unset; `RECORD=1`
makes that run write `runs/signoff.csv`).
