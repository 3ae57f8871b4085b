# Faaborg-XBAR

Faaborg-XBAR is a GPU memory fabric that joins eight shader-cluster ports to four memory-channel
slices. Requests cross two local crossbars onto a six-stop bidirectional ring, and read data comes
back through eight reorder buffers, each a 64x256 SRAM, in request order. The block is one flat
level, `faaborg_xbar`, in ASAP7 at 1066.7 MHz (937.5 ps) on aged slow-corner libraries.

![Final layout of run 17 (RTL of 9ec233c, flow e961806, ECO stage of f8c91a5), make picture on 6_final.odb](runs/r17_final.png)

**Status: not signed off; release 1.1 is made from run 17 as not signed off.** The RTL is now
f0f24c3: a register read whose acknowledge was crossing when a short fabric reset fell was
performed again after the reset, and its second load of `fabric_rdata` could land within a few
picoseconds of the `reg_clk` edge that took the word. The request synchronizer and the
acknowledge now stay out of the fabric reset, so an access is performed exactly once and its read
data is still when taken (specification, section "Clock domain crossing"). Two testbench cases fail
on the earlier RTL and pass on f0f24c3 (`runs/r18_rebuild.rst`). Run 18 has laid out f0f24c3 from
committed files through the final stage (setup +11.61 ps, hold +4.69 ps, no slew pin on the ECO
stage's extraction; `make clock-guides` passes on its global route). Its views and its `make signoff`
have not been run at this commit, so `views/` and every layout figure below are still run 17's, on
the RTL of 9ec233c. CI of 1059589 took 13 min 2 s at 2 threads (rc 0).
The earlier paragraph on run 17 follows. Three defects were
found at the pins of the RTL of 31688c7 and mended in 9ec233c: a register read acknowledged just
after a fabric reset returned 0, `STATUS` read a port idle while its write's last beat waited at a
slice port, and a legal reset between a sector's two beats fired a slice check. The testbench has
a case for each that fails on the earlier RTL. Run 17 laid out the new RTL from committed files
with the unchanged flow (`runs/r17_rebuild.rst`): routed in detail without a violation, ECO stage
in two rounds, setup +5.49 ps and hold +4.77 ps on the stage's own extraction. `make signoff` ran
with `RECORD=1` on a clean clone of e93405d with run 17's build folder (`runs/r17_signoff.rst`):
SIGNOFF FAIL, 27 checks passed (slack 42 of 42 items, electrical, clocks, lvs, routing, equiv, gatesim, ir, power and rebuilt among them), goals open on the all-port read, and drc failed on one V1 corner-to-corner spacing marker (V1.S.2 at 263.95, 181.27), which is now listed as open; the run wrote its figures to `runs/signoff.csv`. Of the project's own checks 12 passed and views-check, clock-wires and clock-guides failed. `signoff run --release` was started beside it
and stopped after about 16 minutes, while both runs' DRC decks were running, because the two runs
together left under 8 GB free, so no release verdict was read for 1.1.

Open, each in `signoff/pending` with its figure and cause: the one DRC marker (an ECO of the nets there, the final stage and `drc` again have not been run), the all-port read (63.998 against
64 B per cycle, one beat of 32,000 in the window), the clock trunk below M6 (485.0 um on 178 of 649
trunk nets), and the timing models (outputs at the end of long port wires up to 5.1, 5.8 and
6.2 ps optimistic at `SS_aged`, TT and FF, because the model lumps the load at the driver). CI took 9 min 3 s on a
clean clone of bdb680b at 4 threads and 9 min 17 s on 2942445 at 8 threads (rc 0 both).

The RTL changed five times after run 10, each for a reported reason, and is frozen at f0f24c3
(specification, section "RTL freeze"). Each unit takes the fabric reset through a one-flop
`reset_stage` of its own, so every reset path is local, and `slice_if` alternates the two port
groups' reads at a shared slice, which brought the all-port read from 58.39 to 63.998 B per cycle
and the least port from 0.456 to 0.500 beat per cycle (`runs/r14_bandwidth.rst`).

**RTL freeze.** The RTL is frozen at f0f24c3. The outline was fixed at the first freeze and
stays: die 355.968 by 222.480 um (79,196 um2), core 353.808 by 220.320 um, 1.6:1 at 46.19%
starting utilization with the frozen RTL (run 18). A later RTL change needs a reason from a report,
a review finding or a failing test.

Earlier run steps that the current layout does not need stay in `runs/` outside the build and CI:
`runs/r08_swap_grid.tcl` and `runs/r08_eco_trunk.tcl` are run 08's grid probe and trunk-rule ECO,
and run at cdb98b1 (`runs/r08_power_grid.rst`).

## Release 1.1

Release 1.1 is commit e93405d, built from run 17's final database, and it is not signed off.
`make signoff` on a clean clone: SIGNOFF FAIL (27 passed; drc failed on one V1.S.2 marker; goals open on the all-port read). The views are in `views/` (abstract LEF, Liberty
models at `SS_aged`, TT and FF, grade hashes; see its README), and `signoff` rebuilt them equal
(`rebuilt`, 4 of 4 items). GDS, netlist, SPEF and SDC are built by `make views` into
`build/views/` and are not committed. Release 1.0 (cdf774b, run 16, RTL of 31688c7) carries the
three defects above. What is open is listed above and in `signoff/pending`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| lone port reading | 1.0 beat per cycle | 1.0 | `test=lone_read`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| all ports reading, total | 64 B per cycle | 63.998 (open by one beat of 32,000; 58.39 before the alternation) | `test=workload`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| all ports reading, least port | 0.5 beat per cycle | 0.500 (0.456 before the alternation) | `test=workload`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| request latency, no contention | at most 9 cycles | 6 | `test=latency`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| read latency, no contention | at most 13 cycles | 11 | `test=latency`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| lone port writing | reported | 0.75 flits per cycle | `test=lone_write`, bench of bdb680b on the RTL of 9ec233c (whole `signoff` run of run 17) |
| synthesized cells | about 150,000 planned (corrected from 50,000 at first synthesis), the size check allows half as much again | 151,906 cells (frozen RTL of 9ec233c); 151,831 for 31688c7 | run 17, 9ec233c; run 15 |
| instances, routed | reported | 455,481, of which 188,510 cells (about 18,300 hold buffers, 9.7%) and 266,963 taps, fillers and decaps | run 15, 31688c7, flow e961806, before the ECO stage, `implementation_report.py` |
| hold buffers after the clock tree, frozen RTL | reported | 17,812 (3,389 at scan inputs, 368 at SRAM inputs, 8,349 at data pins) | run 17, 9ec233c, flow e961806 |
| placed setup WNS at `SS_aged`, func | within 47 ps of met at placement | -3.5 ps after repair (TNS -0.09 ns), -66.3 ps before | run 04, 6b75e3c |
| placed setup WNS, frozen RTL | within 47 ps of met at placement | -0.4 ps after repair (TNS -0.4 ps), -27.9 ps before | run 17, 9ec233c |
| setup and hold at global-route parasitics, after repair | met | setup +10.02 ps, hold +10.00 ps (529 hold buffers); 697 slew buffers in 390 nets | run 17, 9ec233c, flow e961806 |
| clock trunk below M6 | none beyond pin access | global-route guides: 74.7 um on 2 of 649 trunk nets (open; run 15 had none); final: 485.0 um on 178 of 649 trunk nets (open), mostly short leaf nets into balancing buffers joined on M2 to M5 outside their M6 and M7 guides | run 17, `make clock-guides` and `clock_wires.py` in `make signoff` |
| setup and hold after the clock tree, `SS_aged`, func | met | setup +9.06 ps and hold +10.00 ps at placement parasitics (hold repaired to 10 ps) | run 15, 31688c7, flow e961806 |
| routed setup and hold, both modes, every corner | met | met: func setup +5.5 / +148.2 / +202.0 ps and hold +25.5 / +13.0 / +5.0 ps at `SS_aged` / TT / FF; shift setup +230.9 ps or more, hold as func (`slack` 42 of 42); no slew, capacitance or fanout violation (`electrical` 13 of 13) | run 17, whole `signoff` run of `make signoff` on e93405d |
| equivalence and gate-level tests of the routed netlist | pass | pass: equiv and rtl 6 of 6, gatesim 24 of 24 | run 17, `make signoff` on e93405d |
| LVS | pass | pass (7 of 7 items) | run 17, `make signoff` on e93405d |
| DRC | no class beyond a stock block's | fail: 1 marker of V1.S.2 (V1 corner-to-corner spacing) at (263.95, 181.27), 52,943 stock markers not judged, deck on 166 of 828 windows (open; run 16: 0) | run 17, `make signoff` on e93405d |
| routed nets | no open, short or rule violation | pass (`routing` 6 of 6), 0 router violations, 1.518 m of wire | run 17, `make signoff` on e93405d |
| global route overflow | none | none; 26.26% of the resources used | run 17, flow e961806 |
| detailed route violations | none | none after 5 iterations (44 min 34 s at 13 threads) | run 17, flow e961806 |
| clock skew at `clk` registers, `SS_aged` | low | final database: latency 438.7 to 518.9 ps (mean 478.8) at 38,327 register clock pins, SRAMs 451.0 to 498.7 ps | run 17, `implementation_report.py` in `make signoff` |
| clock slew at `SS_aged` | 60 ps | 58.0 ps, no clock-network pin over 60 ps | run 17 final database, `implementation_report.py` in `make signoff` |
| clock slew at TT | 60 ps | 46.3 ps, none of 38,234 clock pins over | run 10, flow 0d4a0e6, whole `signoff` run (clocks) |
| SLVT share | at most 25% | 0.95% of 188,905 cells | run 17 final database, `implementation_report.py` |
| static IR drop | 3% per rail | 2.47% on VDD (17.3 mV), 2.43% on VSS, at the workload's power, fed at the M9 pins | run 17, `make signoff` on e93405d (ir) |
| power | reported | 120.1 mW on `test=workload` at TT | run 17, `make signoff` on e93405d (power) |
| die | 1.6:1 at 46% starting utilization | 355.968 by 222.480 um, 46.00% (frozen RTL) | `flow/floorplan.py` on the synthesis of 1818264 |
| mutants | 26 of 30, 14 of 20 in control | 100% of all (30 of 30), 100% in control (20 of 20); mutant 95 (`ring_stop`'s far mark inverted at stop 1) swaps two equal half-sector registers and changes no pin (all 12 main-bench runs pass on it), so the extra bench `far_mark_tb` checks each port stop's half-sector loads against the slice of its route and catches it (`test=latency`, cycle 88); the main bench alone reaches 95% in control; mutant 26 (a bit of `local_xbar`'s round-robin pick at P1) was set aside by the tool's rule in one run, and a Yosys equivalence proof of `local_xbar` with it holds (run outside the repository) | `signoff run --only lock,design,bench,coverage,mutants` on c5926bc |
| coverage | 90% of lines and branches | 100% of lines, 99.2% of branches | whole `signoff` run of run 17, bench of bdb680b |
| protocol models | no error | both pass | `make model`, 2240d77 |

Closed, on run 17's final database in the whole `signoff` run of `make signoff` on a clean clone
of e93405d (`runs/r17_signoff.rst`): lock, rebuilt, size, design, structure, bench, coverage,
mutants, equiv, rtl, crossings, grid, gatesim, lvs, macros, placement, parasitics, electrical,
slack, corners, power, exceptions, clocks, constrained, sdc, ir and routing; with the project's
own scripts in the same `make signoff`: scan shift through all 16 chains, the four-state reset
simulation, reserved tracks, the implementation report (SLVT share, clock slew), the timing-model
load case on gcd and every refusal case. The record check wrote run 17's figures and compared
none. Also closed: the reference model's self-test, the floorplan check and its refusal of a
moved pin, and `signoff run --early` on CI's placement (CI of bdb680b, 9 min 3 s at 4 threads).

Open: the one DRC marker (drc), the all-port read (goals), the clock trunk below M6 and the timing models, each in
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
