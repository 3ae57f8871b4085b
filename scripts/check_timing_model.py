#!/usr/bin/env python3
# Timing model of faaborg_xbar against the block's own timing at the same corner, on port arcs

import argparse
import pathlib
import re
import subprocess
import sys

PERIODS = {"clk": 937.5, "reg_clk": 5000.0}
LOAD_FF = 4.0
TOLERANCE_PS = 1.0

# one or two inputs of each interface, and the worst input path of run 10
INPUTS = [
    ("sh6_req_flit[30]", "clk"),
    ("sh0_req_valid", "clk"),
    ("sh3_rd_ready", "clk"),
    ("sl2_rsp_flit[137]", "clk"),
    ("sl1_req_ready", "clk"),
    ("reg_req", "reg_clk"),
    ("reg_wdata[5]", "reg_clk"),
]
# every output, against the clock of its interface
REGISTER_OUTPUTS = "reg_ack reg_rdata* scan_out[15]"

PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\?\S+?)\s*;", re.MULTILINE)


def ports(netlist, top):
    text = netlist.read_text()
    header = re.search(rf"^module {re.escape(top)}\s*\(", text, re.MULTILINE)
    if header is None:
        raise SystemExit(f"check_timing_model: no module {top} in {netlist}")
    start = header.start()
    end = text.index("endmodule", start)
    found = [(kind, name, int(high) if high else None, int(low) if low else None)
             for kind, high, low, name in PORT.findall(text[start:end])]
    if not found:
        raise SystemExit(f"check_timing_model: no ports of {top} in {netlist}")
    return found


def wrapper(found, top):
    lines = [f"module {top}_wrapper ("]
    lines.append(",\n".join(f"  {name}" for _, name, _, _ in found))
    lines.append(");")
    for kind, name, high, low in found:
        width = f" [{high}:{low}]" if high is not None else ""
        lines.append(f"  {kind}{width} {name};")
    lines.append(f"  {top} u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _, _ in found))
    lines.append("  );")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Both sides get the same plain constraints, with no derate, port delays of 0 and no uncertainty,
# because write_timing_model leaves the OCV derates, port delays and loads out of the model.
def arcs_tcl():
    lines = []
    for clock, period in PERIODS.items():
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {clock}]")
    lines += ["set_propagated_clock [all_clocks]",
              "set_case_analysis 0 [get_ports {test_mode scan_en}]",
              f"set_load {LOAD_FF} [all_outputs]"]
    for port, clock in INPUTS:
        lines.append(f"set_input_delay 0 -clock {clock} [get_ports {{{port}}}]")
    lines += [
        f"set register_outputs [get_ports {{{REGISTER_OUTPUTS}}}]",
        "set_output_delay 0 -clock reg_clk $register_outputs",
        "foreach port [get_ports -filter \"direction == output\" *] {",
        "  if {[lsearch -exact $register_outputs $port] < 0} { set_output_delay 0 -clock clk $port }",
        "}",
        "proc worst {side kind args} {",
        "  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1]",
        "  if {[llength $paths] == 0} { puts \"arc $kind none\"; return }",
        "  puts \"arc $kind [format %.3f [get_property [lindex $paths 0] slack]]\"",
        "}",
        "foreach side {max min} check {setup hold} {",
        "  set paths [find_timing_paths -to [all_outputs] -path_delay $side -group_path_count 100000 -endpoint_path_count 1]",
        "  foreach path $paths {",
        "    puts \"arc {[get_full_name [get_property $path endpoint]] $check} [format %.3f [get_property $path slack]]\"",
        "  }",
        "}",
    ]
    for port, _ in INPUTS:
        lines.append(f"worst max {{{port} setup}} -from [get_ports {{{port}}}]")
        lines.append(f"worst min {{{port} hold}} -from [get_ports {{{port}}}]")
    return "\n".join(lines) + "\n"


def run(command, script, log):
    result = subprocess.run(command + [str(script)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    slacks = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^arc \{?(.+?) (setup|hold)\}? (\S+)$", line)
        if match:
            slacks[(match.group(1), match.group(2))] = None if match.group(3) == "none" else float(match.group(3))
    if result.returncode != 0 or not slacks:
        raise SystemExit(f"check_timing_model: {script.name} failed (exit {result.returncode}), see {log}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", help="parasitics of the corner; placement estimates without it")
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--model", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("libs", nargs="+")
    arguments = parser.parse_args()

    top = "faaborg_xbar"
    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "wrapper.v").write_text(wrapper(ports(arguments.netlist, top), top))
    read_libs = "".join(f"read_liberty {{{lib}}}\n" for lib in arguments.libs)

    block = arguments.out / "block.tcl"
    parasitics = f"read_spef {{{arguments.spef}}}\n" if arguments.spef else "estimate_parasitics -placement\n"
    block.write_text(read_libs + f"read_db {{{arguments.odb}}}\n" + parasitics + arcs_tcl())
    model = arguments.out / "model.tcl"
    model.write_text(f"read_liberty {{{arguments.model.resolve()}}}\n"
                     f"read_verilog {{{(arguments.out / 'wrapper.v').resolve()}}}\n"
                     f"link_design {top}_wrapper\n" + arcs_tcl())

    # The model runs in plain OpenSTA, because it links a netlist without a technology.
    own = run(["openroad", "-no_splash", "-threads", "2", "-exit"], block, arguments.out / "block.log")
    modelled = run(["sta", "-no_splash", "-threads", "2", "-exit"], model, arguments.out / "model.log")

    inputs = {port for port, _ in INPUTS}
    misses = []
    compared = 0
    largest = 0.0
    hold_optimism = []
    print(f"{'arc':<28} {'block ps':>10} {'model ps':>10} {'diff ps':>9}")
    for key in sorted(set(own) | set(modelled)):
        ours, theirs = own.get(key), modelled.get(key)
        port, check = key
        if ours is None and theirs is None:
            continue
        if ours is None or theirs is None:
            misses.append((key, ours, theirs, "one side has no path"))
            continue
        difference = theirs - ours

        # The model has one clock-to-output delay, the late one, so hold at an output is only measured.
        if port not in inputs and check == "hold":
            hold_optimism.append((difference, port))
            continue
        compared += 1
        largest = max(largest, abs(difference))
        if abs(difference) > TOLERANCE_PS:
            misses.append((key, ours, theirs, f"{difference:+.3f} ps"))
        if port in inputs:
            print(f"{port + ' ' + check:<28} {ours:>10.3f} {theirs:>10.3f} {difference:>9.3f}")

    outputs = sum(1 for port, check in own if port not in inputs and check == "setup")
    print(f"outputs: setup compared on {outputs}; largest difference of a judged arc {largest:.3f} ps")
    for key, ours, theirs, why in misses:
        print(f"FAIL {key[0]} {key[1]}: block {ours}, model {theirs}, {why}")
    if hold_optimism:
        hold_optimism.sort(reverse=True)
        print(f"note: hold at {len(hold_optimism)} outputs is not modelled; the model reads up to "
              f"{hold_optimism[0][0]:.1f} ps more hold slack than the block ({hold_optimism[0][1]}), "
              f"{sum(1 for difference, _ in hold_optimism if difference > TOLERANCE_PS)} outputs over {TOLERANCE_PS:g} ps")

    if misses:
        total = compared + sum(1 for miss in misses if miss[3] == "one side has no path")
        print(f"TIMING MODEL FAIL {arguments.model.name}: {len(misses)} of {total} arcs differ by more than "
              f"{TOLERANCE_PS:g} ps or have a path on one side only")
        return 1
    print(f"TIMING MODEL PASS {arguments.model.name}: {compared} arcs within {TOLERANCE_PS:g} ps of the block")
    return 0


if __name__ == "__main__":
    sys.exit(main())
