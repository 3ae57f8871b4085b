#!/usr/bin/env python3
# Output load in the timing-model session, shown on the platform's gcd at FF

import argparse
import os
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
TOLERANCE_PS = 1.0

WRAPPER = """module gcd_wrapper (clk, reset, req_val, req_rdy, req_msg, resp_val, resp_rdy, resp_msg);
  input clk;
  input reset;
  input req_val;
  output req_rdy;
  input [31:0] req_msg;
  output resp_val;
  input resp_rdy;
  output [15:0] resp_msg;
  gcd u_block (.clk(clk), .reset(reset), .req_val(req_val), .req_rdy(req_rdy), .req_msg(req_msg),
    .resp_val(resp_val), .resp_rdy(resp_rdy), .resp_msg(resp_msg));
endmodule
"""


def arcs(command, script, log, env=None):
    result = subprocess.run(command + [str(script)], capture_output=True, text=True, env=env)
    log.write_text(result.stdout + result.stderr)
    found = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^arc (\S+) (rise|fall) (\S+)$", line)
        if match:
            found[(match.group(1), match.group(2))] = float(match.group(3))
    if result.returncode != 0 or not found:
        raise SystemExit(f"timing_model_load: {script.name} failed (exit {result.returncode}), see {log}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--threads", default="2")
    arguments = parser.parse_args()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    flow = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

    # the platform's gcd, routed
    results = out / "flow/results/asap7/gcd/base"
    if not (results / "6_final.spef").exists():
        subprocess.run(["make", "-C", str(flow), f"DESIGN_CONFIG={flow}/designs/asap7/gcd/config.mk",
                        f"WORK_HOME={out / 'flow'}", f"NUM_CORES={arguments.threads}"],
                       check=True, stdout=open(out / "gcd_flow.log", "w"), stderr=subprocess.STDOUT)

    kit = flow / "platforms/asap7/lib/NLDM"
    libs = []
    for vt in ("LVT", "SLVT", "RVT"):
        libs += [kit / f"asap7sc7p5t_AO_{vt}_FF_nldm_211120.lib.gz", kit / f"asap7sc7p5t_INVBUF_{vt}_FF_nldm_220122.lib.gz",
                 kit / f"asap7sc7p5t_OA_{vt}_FF_nldm_211120.lib.gz", kit / f"asap7sc7p5t_SEQ_{vt}_FF_nldm_220123.lib",
                 kit / f"asap7sc7p5t_SIMPLE_{vt}_FF_nldm_211120.lib.gz"]
    read_libs = "".join(f"read_liberty {{{lib}}}\n" for lib in libs)
    openroad = ["openroad", "-no_splash", "-threads", arguments.threads, "-exit"]

    # flow/views.tcl writes its model and SPEF, and the same SPEF gives the block's own arrivals
    views = out / "views"
    views.mkdir(exist_ok=True)
    env = dict(os.environ, DESIGN="gcd", SDC=str(HERE / "timing_model_load.sdc"), CORNER="FF", ODB=str(results / "6_final.odb"),
               OUT_DIR=str(views), RCX_RULES=str(flow / "platforms/asap7/rcx_patterns.rules"),
               LIBS=" ".join(str(lib) for lib in libs))
    written = subprocess.run(openroad + [str(ROOT / "flow/views.tcl")], capture_output=True, text=True, env=env, cwd=views)
    (out / "views.log").write_text(written.stdout + written.stderr)
    if written.returncode != 0 or not (views / "gcd_FF.lib").exists():
        raise SystemExit(f"timing_model_load: flow/views.tcl failed (exit {written.returncode}), see {out / 'views.log'}")
    spef = views / "gcd_FF.spef"

    block = out / "block.tcl"
    block.write_text(read_libs + f"read_db {{{results / '6_final.odb'}}}\nread_spef {{{spef}}}\n"
                     f"source {{{HERE / 'timing_model_arcs.tcl'}}}\n")
    own = arcs(openroad, block, out / "block.log")

    # the same model with the SDC's load kept
    loaded = out / "gcd_loaded.lib"
    env = dict(os.environ, LIBS=" ".join(str(lib) for lib in libs), ODB=str(results / "6_final.odb"), SPEF=str(spef),
               SDC=str(HERE / "timing_model_load.sdc"), MODEL=str(loaded))
    written = subprocess.run(openroad + [str(HERE / "timing_model_load.tcl")], capture_output=True, text=True, env=env)
    (out / "loaded.log").write_text(written.stdout + written.stderr)
    if written.returncode != 0 or not loaded.exists():
        raise SystemExit(f"timing_model_load: the model session with the load failed, see {out / 'loaded.log'}")

    (out / "wrapper.v").write_text(WRAPPER)
    largest = {}
    for name, model in (("with set_load", loaded), ("flow/views.tcl", views / "gcd_FF.lib")):
        top = out / f"top_{model.stem}.tcl"
        top.write_text(f"read_liberty {{{model}}}\nread_verilog {{{out / 'wrapper.v'}}}\nlink_design gcd_wrapper\n"
                       f"source {{{HERE / 'timing_model_arcs.tcl'}}}\n")
        modelled = arcs(["sta", "-no_splash", "-threads", arguments.threads, "-exit"], top, out / f"top_{model.stem}.log")
        if set(modelled) != set(own):
            raise SystemExit(f"timing_model_load: the model {model.name} has other arcs than the block")
        largest[name] = max(((modelled[key] - own[key], key) for key in own), key=lambda item: abs(item[0]))
        worst, (port, edge) = largest[name]
        print(f"{name}: {len(own)} arcs, largest difference {worst:+.3f} ps ({port} {edge})")

    if abs(largest["with set_load"][0]) <= TOLERANCE_PS:
        print("FAIL the model written with the SDC's load agrees with the block: the case no longer shows the fault")
        return 1
    if abs(largest["flow/views.tcl"][0]) > TOLERANCE_PS:
        print(f"FAIL the model of flow/views.tcl differs by more than {TOLERANCE_PS:g} ps")
        return 1
    print(f"PASS the model of flow/views.tcl is within {TOLERANCE_PS:g} ps of the block, and the one written with the load is not")
    return 0


if __name__ == "__main__":
    sys.exit(main())
