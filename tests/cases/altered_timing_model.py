#!/usr/bin/env python3
# A copy of a timing model of faaborg_xbar with 20 ps taken off the setup constraint of
# sh6_req_flit[30] and off the clock-to-output delay of sh5_rd_data[64], which
# check_timing_model.py must refuse
# python3 tests/cases/altered_timing_model.py --model build/views/faaborg_xbar_SS_aged.lib --out build/cases/views/altered.lib

import argparse
import pathlib
import re

SHIFT_PS = -20.0
ALTERED = {"sh6_req_flit[30]": ("setup_rising", ("rise_constraint", "fall_constraint")),
           "sh5_rd_data[64]": ("rising_edge", ("cell_rise", "cell_fall"))}

parser = argparse.ArgumentParser()
parser.add_argument("--model", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = pathlib.Path(arguments.model).read_text().split("\n")
pin = None
timing_type = None
table = None
changed = {name: 0 for name in ALTERED}
for index, line in enumerate(lines):
    opened = re.match(r'\s*pin\("([^"]+)"\)', line)
    if opened:
        pin = opened.group(1)
        continue
    kind = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
    if kind:
        timing_type = kind.group(1)
        continue
    group = re.match(r"\s*(\w+)\(", line)
    if group and group.group(1) not in ("values", "index_1"):
        table = group.group(1)
    if pin in ALTERED and line.strip().startswith("values(") and timing_type == ALTERED[pin][0] and table in ALTERED[pin][1]:
        lines[index] = re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + SHIFT_PS:.5f}", line)
        changed[pin] += 1

missing = [name for name, count in changed.items() if count != 2]
if missing:
    raise SystemExit(f"altered_timing_model: no rise and fall tables found for {', '.join(missing)} in {arguments.model}")
pathlib.Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
pathlib.Path(arguments.out).write_text("\n".join(lines))
print(f"altered_timing_model: {SHIFT_PS:+g} ps on the setup of sh6_req_flit[30] and the clock-to-output of "
      f"sh5_rd_data[64] in {arguments.out}")
