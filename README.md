# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Final layout of run 18 (RTL of f0f24c3, flow 09a056a, ECO stage of 1059589), make picture on 6_final.odb](runs/r18_final.png)

**Status: not signed off. Release 1.2 is made from run 18.** `make signoff` with `RECORD=1` on a
clean clone of d1b36b3 ended SIGNOFF OPEN: 28 checks passed, and `goals` is open on the all-port
read, 63.998 against 64 B per cycle (`runs/r18_signoff.rst`). Setup and hold are met at every
corner in both modes (worst +7.3 ps and +4.7 ps), and DRC, LVS, equivalence, gate-level tests, IR
drop and routing pass. Of the project's own checks in the same `make signoff`, 14 steps passed and
two failed on open items: the clock trunk below M6 (804.8 um beyond pin-access stubs on 276 of 739
trunk nets) and the timing models (outputs at the end of long port wires up to 5.7, 6.3 and
6.7 ps optimistic at `SS_aged`, TT and FF, because the model lumps the load at the driver). Each
open item is in `signoff/pending` with its figure and cause. CI on clean clones with an empty
HOME at 2 threads took 13 min 12 s on d1b36b3 and 14 min 36 s on 237ec57 (rc 0 both).

**RTL freeze.** The RTL changed five times after run 10, each for a reported reason, and is
frozen at f0f24c3 (specification, section "RTL freeze"). The outline was fixed at the first freeze
and stays: die 355.968 by 222.480 um (79,196 um2), core 353.808 by 220.320 um, 1.6:1 at 46.19%
starting utilization with the frozen RTL (run 18). A later RTL change needs a reason from a
report, a review finding or a failing test.

Earlier run steps that the current layout does not need stay in `runs/` outside the build and CI:
`runs/r08_swap_grid.tcl` and `runs/r08_eco_trunk.tcl` are run 08's grid probe and trunk-rule ECO,
and run at cdb98b1 (`runs/r08_power_grid.rst`); `runs/r17_drc_eco.tcl` and `runs/r17_drc_nets.py`
reroute the nets at run 17's V1.S.2 marker with V1 blocked around it, and run at 168e319 on run
17's ECO database (`runs/r17_drc_eco.rst`; run 18 has no such marker).

## Release 1.2

Release 1.2 is commit d1b36b3, built from run 18's final database (RTL of f0f24c3), and it is not
signed off: `make signoff` ends SIGNOFF OPEN on the all-port read. `signoff run --release` was not
run, since its bars allow nothing open. The views are in `views/` (abstract LEF, Liberty models at
`SS_aged`, TT and FF, grade hashes; see its README), and `signoff` rebuilt them equal (`rebuilt`, 4
of 4 items). GDS, netlist, SPEF and SDC are built by `make views` into `build/views/` and are not
committed. Release 1.1 (e93405d, run 17, RTL of 9ec233c) failed `drc` on one V1.S.2 marker, and its
register port could reload its read data next to the `reg_clk` edge that took it after a fabric
reset; release 1.0 (cdf774b, run 16, RTL of 31688c7) carries three earlier defects of the pins.
Against release 1.0, every check that it passed passes, and its recorded figures and run 18's lie
within 2% of each other, read from the two files (`runs/r18_signoff.rst`). Commits after d1b36b3
change documents, run records, `runs/signoff.csv` and the wording of `signoff/pending` only.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lone port reading | 1.0 beat per cycle | 1.0 | `test=lone_read`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| all ports reading, total | 64 B per cycle | 63.998 (open by one beat of 32,000; 58.39 before the alternation) | `test=workload`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| all ports reading, least port | 0.5 beat per cycle | 0.500 (0.456 before the alternation) | `test=workload`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| request latency, no contention | at most 9 cycles | 6 | `test=latency`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| read latency, no contention | at most 13 cycles | 11 | `test=latency`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| lone port writing | reported | 0.75 flits per cycle | `test=lone_write`, bench of d1b36b3 on the RTL of f0f24c3 (whole `signoff` run of run 18) |
| synthesized cells | about 150,000 planned (corrected from 50,000 at first synthesis), the size check allows half as much again | 151,792 cells (frozen RTL of f0f24c3); 151,906 for 9ec233c | run 18, `signoff` size on d1b36b3; run 17 |
| instances, routed | reported | 454,814, of which 187,839 cells and 266,967 taps, fillers and decaps | run 18 final database, `implementation_report.py` in `make signoff` |
| hold buffers after the clock tree, frozen RTL | reported | 16,345 (3,388 at scan inputs, 262 at SRAM inputs, 7,316 at data pins) | run 18, f0f24c3, flow 09a056a |
| placed setup WNS at `SS_aged`, func | within 47 ps of met at placement | -3.5 ps after repair (TNS -0.09 ns), -66.3 ps before | run 04, 6b75e3c |
| placed setup WNS, frozen RTL | within 47 ps of met at placement | -5.2 ps after repair (TNS -121.1 ps), -102.4 ps before | run 18, f0f24c3 |
| setup and hold at global-route parasitics, after repair | met | setup +6.60 ps (one endpoint under the 10 ps margin), hold +10.00 ps (390 hold buffers); 861 slew buffers in 476 nets | run 18, f0f24c3, flow 09a056a |
| clock trunk below M6 | none beyond pin access | global-route guides: none away from pins on 739 of 739 trunk nets (`make clock-guides` passes); final: 804.8 um on 276 of 739 trunk nets (open); the three worst are leaf buffers driving eight balancing buffers within about 10 um, joined on M2 to M5 outside their M6 and M7 guides | run 18, `make clock-guides` and `clock_wires.py` in `make signoff` |
| setup and hold after the clock tree, `SS_aged`, func | met | setup +9.45 ps and hold +10.00 ps at placement parasitics (hold repaired to 10 ps) | run 18, f0f24c3, flow 09a056a |
| routed setup and hold, both modes, every corner | met | met: func setup +7.3 / +140.3 / +194.5 ps and hold +19.8 / +12.7 / +4.7 ps at `SS_aged` / TT / FF; shift setup +221.8 ps or more, hold as func (`slack` 42 of 42); no slew, capacitance or fanout violation (`electrical` 13 of 13) | run 18, whole `signoff` run of `make signoff` on d1b36b3 |
| equivalence and gate-level tests of the routed netlist | pass | pass: equiv and rtl 6 of 6, gatesim 24 of 24 | run 18, `make signoff` on d1b36b3 |
| LVS | pass | pass (7 of 7 items) | run 18, `make signoff` on d1b36b3 |
| DRC | no class beyond a stock block's | pass: no marker outside the stock rules, 53,096 stock markers not judged, deck on 166 of 828 windows; passes on three more draws (`--seed` 2, 3, 4) | run 18, `make signoff` on d1b36b3 and `signoff run --only drc --seed N` |
| routed nets | no open, short or rule violation | pass (`routing` 6 of 6), 0 router violations, 1.519 m of wire | run 18, `make signoff` on d1b36b3 |
| global route overflow | none | none; 26.31% of the resources used | run 18, flow 09a056a |
| detailed route violations | none | none after 6 iterations (47 min 32 s at 13 threads) | run 18, flow 09a056a |
| clock skew at `clk` registers, `SS_aged` | low | final database: latency 437.4 to 527.7 ps (mean 494.8) at 38,327 register clock pins, SRAMs 478.2 to 509.7 ps | run 18, `implementation_report.py` in `make signoff` |
| clock slew at `SS_aged` | 60 ps | 56.6 ps, no clock-network pin over 60 ps | run 18 final database, `implementation_report.py` in `make signoff` |
| clock slew at TT | 60 ps | 39.6 ps, none of 38,375 clock pins over | run 18, `make signoff` on d1b36b3 (clocks) |
| SLVT share | at most 25% | 1.04% of 187,839 cells | run 18 final database, `implementation_report.py` |
| static IR drop | 3% per rail | 2.46% on VDD (17.2 mV), 2.44% on VSS, at the workload's power, fed at the M9 pins | run 18, `make signoff` on d1b36b3 (ir) |
| power | reported | 121.2 mW on `test=workload` at TT | run 18, `make signoff` on d1b36b3 (power) |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.19% (frozen RTL) | `flow/floorplan.py` on the synthesis of f0f24c3 (run 18) |
| mutants | 26 of 30, 14 of 20 in control | 100% of all (30 of 30), 100% in control (20 of 20); mutant 95 (`ring_stop`'s far mark inverted at stop 1) swaps two equal half-sector registers and changes no pin (all 12 main-bench runs pass on it), so the extra bench `far_mark_tb` checks each port stop's half-sector loads against the slice of its route and catches it (`test=latency`, cycle 88); the main bench alone reaches 95% in control; mutant 26 (a bit of `local_xbar`'s round-robin pick at P1) was set aside by the tool's rule in one run, and a Yosys equivalence proof of `local_xbar` with it holds (run outside the repository) | `signoff run --only lock,design,bench,coverage,mutants` on c5926bc; 30 of 30 and 20 of 20 again in the whole `signoff` run of run 18 on d1b36b3, 95% in control by the main bench alone |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | whole `signoff` run of run 18, bench of d1b36b3 |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed, on run 18's final database in the whole `signoff` run of `make signoff` on a clean clone
of d1b36b3 (`runs/r18_signoff.rst`): lock, rebuilt, size, design, structure, bench, coverage,
mutants, equiv, rtl, crossings, grid, gatesim, lvs, drc, macros, placement, parasitics,
electrical, slack, corners, power, exceptions, clocks, constrained, sdc, ir and routing; with the
project's own scripts in the same `make signoff`: scan shift through all 16 chains, the
four-state reset simulation, reserved tracks, the implementation report (SLVT share, clock slew),
the clock-trunk guides of the global route, the timing-model load case on gcd and every refusal
case. The record check wrote run 18's figures and compared none. Also closed: the reference
model's self-test, the floorplan check and its refusal of a moved pin, and `signoff run --early`
on CI's placement (CI of d1b36b3, 13 min 12 s at 2 threads).

Open: the all-port read (goals), the clock trunk below M6 and the timing models, each in
`signoff/pending` with its figure and cause, as listed at the top.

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
