#!/usr/bin/env python3
# Utilization, Vt mix, cell classes and clock tree figures of faaborg_xbar at SS_aged (openroad -python)

import argparse
import glob
import os
import sys

from openroad import Design, Tech

SRAM_MASTER = "fakeram7_64x256"
SLVT_SHARE = 25.0
CLOCK_SLEW_PS = 60.0
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
GRADED_FILES = 15
FILL_NAMES = ("FILLER", "DECAP")
PHYSICAL_NAMES = ("TAPCELL", *FILL_NAMES)
VT_SUFFIXES = {"_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT", "_ASAP7_75t_R": "RVT"}

results = []


def report(ok, item, detail):
    results.append(ok)
    print(f"{'ok  ' if ok else 'FAIL'} {item}: {detail}")


def tcl(design, command):
    # evalTclString returns an error message as if it were a result
    result = design.evalTclString(f"if {{[catch {{{command}}} message]}} {{set message \"TCL-ERROR $message\"}} else {{set message}}")
    if result.startswith("TCL-ERROR"):
        raise RuntimeError(f"{command.strip().splitlines()[0]}: {result[10:]}")
    return result


def cell_class(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "SRAM"
    if master.getType() in PHYSICAL_TYPES or name.startswith(PHYSICAL_NAMES):
        return "tap and fill"
    if name.startswith("TIE"):
        return "tie"
    if name.startswith("ICG"):
        return "clock gate"
    if master.isSequential():
        return "register"
    if name.startswith(("BUF", "HB", "INV")):
        return "clock buffer" if inst.getName().startswith(("clkbuf", "delaybuf", "clkload")) else "buffer and inverter"
    return "logic"


def vt_of(master_name):
    for suffix, vt in VT_SUFFIXES.items():
        if master_name.endswith(suffix):
            return vt
    return "other"


def layout_figures(block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() / dbu * core.dy() / dbu
    areas = {"cells": 0.0, "SRAM": 0.0, "fill": 0.0}
    classes = {}
    vts = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() / dbu * master.getHeight() / dbu
        kind = cell_class(inst)
        classes[kind] = classes.get(kind, 0) + 1
        # filler and decap cells fill the rows after routing and are left out of utilization
        if kind == "SRAM":
            areas["SRAM"] += area
        elif master.getName().startswith(FILL_NAMES):
            areas["fill"] += area
        else:
            areas["cells"] += area
        if kind not in ("SRAM", "tap and fill"):
            vt = vt_of(master.getName())
            vts[vt] = vts.get(vt, 0) + 1

    # utilization
    print(f"core {core_area:.1f} um2, SRAM {areas['SRAM']:.1f} um2, standard cells {areas['cells']:.1f} um2 (taps included), "
          f"filler and decap {areas['fill']:.1f} um2 (left out)")
    print(f"utilization {100 * areas['cells'] / (core_area - areas['SRAM']):.2f} % of the core less SRAMs, "
          f"{100 * (areas['cells'] + areas['SRAM']) / core_area:.2f} % with SRAMs")
    print()

    # cell classes
    print(f"{'class':<22} {'instances':>10}")
    for kind, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{kind:<22} {count:>10}")
    print(f"{'all':<22} {sum(classes.values()):>10}")
    print()

    # Vt mix of logic cells, without taps, fill and SRAMs
    logic = sum(vts.values())
    print(f"{'Vt':<6} {'instances':>10} {'share %':>8}")
    for vt in ("LVT", "SLVT", "RVT", "other"):
        if vt in vts:
            print(f"{vt:<6} {vts[vt]:>10} {100 * vts[vt] / logic:>8.2f}")
    print()
    share = 100 * vts.get("SLVT", 0) / logic
    report(share <= SLVT_SHARE, "SLVT share", f"{share:.2f} % of {logic} cells (limit {SLVT_SHARE:g} %)")
    report("other" not in vts, "Vt flavours", f"{vts.get('other', 0)} cells of no known flavour")


def timing_session(arguments, flow_home):
    tech = Tech()
    libraries = sorted(glob.glob(os.path.join(arguments.libraries, "*.lib")))
    sram_library = os.path.join(flow_home, "platforms/asap7/lib/NLDM", f"{SRAM_MASTER}.lib")
    for path in libraries + [sram_library]:
        if not os.path.exists(path):
            report(False, "libraries", f"{path} missing")
            return None
        tech.readLiberty(path)
    if len(libraries) != GRADED_FILES:
        report(False, "libraries", f"{len(libraries)} graded files in {arguments.libraries}, expected {GRADED_FILES}")
        return None
    # The Tech object must outlive the session, or the design loses its database.
    design = Design(tech)
    design.tech = tech
    design.readDb(arguments.odb)
    tcl(design, f"source {flow_home}/platforms/asap7/setRC.tcl")
    tcl(design, "set_wire_rc -clock -layer M6")

    # parasitics
    if arguments.spef:
        tcl(design, f"read_spef {arguments.spef}")
        source = f"SPEF {arguments.spef}"
    elif tcl(design, "grt::have_routes") == "1":
        tcl(design, "estimate_parasitics -global_routing")
        source = "estimated from global routing"
    else:
        tcl(design, "estimate_parasitics -placement")
        source = "estimated from placement (no global routing in the database)"
    print(f"SS_aged: {len(libraries)} graded libraries and {SRAM_MASTER}.lib, parasitics {source}")

    tcl(design, "set ::clock_tree_built 1")
    tcl(design, f"source {arguments.sdc}")
    tcl(design, "set_propagated_clock [all_clocks]")
    return design


def clock_figures(design, worst):
    # latest arrival of the rising edge at each register and SRAM clock pin
    rows = tcl(design, """
      set rows {}
      foreach pin [sta::all_registers -clock_pins] {
        set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "%s" ? "SRAM" : "register"}]
        foreach clock [get_property $pin clocks] {
          lappend rows "[get_name $clock] $kind [get_property $pin arrival_max_rise] [get_full_name $pin]"
        }
      }
      join $rows \\n
    """ % SRAM_MASTER)
    latencies = {}
    for line in rows.splitlines():
        clock, kind, arrival, pin = line.split(" ", 3)
        latencies.setdefault((clock, kind), []).append(float(arrival))
    print("latency: late arrival of the rising edge with the SDC's derates")
    print(f"{'clock':<8} {'sinks':<9} {'pins':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'skew ps':>8}")
    for (clock, kind), values in sorted(latencies.items()):
        print(f"{clock:<8} {kind:<9} {len(values):>6} {min(values):>8.1f} {sum(values) / len(values):>8.1f} "
              f"{max(values):>8.1f} {max(values) - min(values):>8.1f}")
    print()
    report(bool(latencies), "clock latency", f"{sum(len(values) for values in latencies.values())} register and SRAM clock pins timed")

    # slew on every pin of the clock network
    rows = tcl(design, """
      set rows {}
      foreach pin [get_pins -hierarchical *] {
        if {[sta::is_clock $pin]} {
          lappend rows "[get_property $pin slew_max] [get_full_name $pin]"
        }
      }
      join $rows \\n
    """)
    slews = sorted(((float(line.split(" ", 1)[0]), line.split(" ", 1)[1]) for line in rows.splitlines()), reverse=True)
    over = [slew for slew in slews if slew[0] > CLOCK_SLEW_PS]
    report(bool(slews) and not over, "clock slew",
           f"worst {slews[0][0]:.1f} ps over {len(slews)} clock network pins, {len(over)} above {CLOCK_SLEW_PS:g} ps"
           if slews else "no clock network pins found")
    for slew, pin in slews[:worst]:
        print(f"     {slew:6.1f} ps  {pin}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb", help="database after clock tree synthesis or routing")
    parser.add_argument("--spef", help="extracted parasitics; without it they are estimated")
    parser.add_argument("--libraries", default="build/grade", help="graded SS_aged Liberty files")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--worst", type=int, default=5, help="clock pins listed by slew")
    arguments = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

    design = timing_session(arguments, flow_home)
    if design is not None:
        layout_figures(design.getBlock())
        clock_figures(design, arguments.worst)

    if not all(results):
        print(f"implementation_report: {results.count(False)} of {len(results)} items failed")
        sys.stdout.flush()
        os._exit(1)
    print(f"implementation_report: all {len(results)} items pass")


if __name__ == "__main__":
    main()
