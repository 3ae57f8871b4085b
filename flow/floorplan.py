#!/usr/bin/env python3
# Die, SRAM clusters and pins of faaborg_xbar from its synthesized netlist (run with openroad -python)

import argparse
import math
import pathlib
import re
import sys

import odb

UTILIZATION = 0.46
ASPECT = 1.6
CORE_MARGIN_ROWS = 4
SRAM_MASTER = "fakeram7_64x256"
CHANNEL_UM = 40.0
HALO_UM = 2.0
# Stacked SRAMs keep six M4 tracks apart: abutted, the upper one's lowest pin sits 48 nm from the
# lower one's obstruction, where M4 wants 72 nm beside wide metal.
STACK_GAP_UM = 0.288
MIN_ROW_UM = 14.0
# south and north bands share the height left beside the SRAM columns as 32 to 56
SOUTH_SHARE = 32.0 / 88.0
SHADER_PORTS = 8
SLICES = 4
# outline fixed at RTL freeze (commit 1818264): later RTL changes keep it
FROZEN_DIE_UM = (355.968, 222.480)


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap(value, grid):
    return round(value / grid) * grid


def microns(value, dbu):
    return value / dbu


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()

    site = None
    for library in db.getLibs():
        site = site or library.findSite("asap7sc7p5t")
    site_width = microns(site.getWidth(), dbu)
    row_height = microns(site.getHeight(), dbu)

    # area with every flop at its scan twin's size
    cell_area = 0.0
    flops = 0
    srams = []
    for inst in block.getInsts():
        master = inst.getMaster()
        area = microns(master.getWidth(), dbu) * microns(master.getHeight(), dbu)
        if master.getName() == SRAM_MASTER:
            srams.append(inst)
            continue
        flop = re.match(r"DFFHQNx(\d+)_ASAP7_75t_(\w+)$", master.getName())
        if flop:
            twin = db.findMaster(f"SDFHx{flop.group(1)}_ASAP7_75t_{flop.group(2)}")
            area = microns(twin.getWidth(), dbu) * microns(twin.getHeight(), dbu)
            flops += 1
        cell_area += area
    if len(srams) != SHADER_PORTS:
        sys.exit(f"expected {SHADER_PORTS} {SRAM_MASTER}, found {len(srams)}")
    sram_width = microns(srams[0].getMaster().getWidth(), dbu)
    sram_height = microns(srams[0].getMaster().getHeight(), dbu)
    sram_area = len(srams) * sram_width * sram_height

    # die: a 1.6:1 rectangle whose core holds the cells and SRAMs at 46%
    margin = CORE_MARGIN_ROWS * row_height
    core_needed = (cell_area + sram_area) / UTILIZATION
    a, b, c = ASPECT, -2 * margin * (ASPECT + 1), 4 * margin * margin - core_needed
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    height = snap(height, 2 * row_height)
    width = snap(ASPECT * height, site_width)
    print(f"floorplan: derived die {width:.3f} x {height:.3f} um, frozen die {FROZEN_DIE_UM[0]:.3f} x {FROZEN_DIE_UM[1]:.3f} um")
    width, height = FROZEN_DIE_UM
    core_width = width - 2 * margin
    core_height = height - 2 * margin
    utilization = (cell_area + sram_area) / (core_width * core_height)

    # SRAM band, re-derived from the plan's 32 and 56 um bands beside 93.6 um of SRAM
    column_height = 2 * sram_height + STACK_GAP_UM
    band_bottom = snap_down(margin + (core_height - column_height) * SOUTH_SHARE, 0.048)
    band_top = band_bottom + column_height
    cluster_width = 2 * sram_width + CHANNEL_UM

    # slots: ports 4c to 4c+3 in cluster c, the left column mirrored so its pins face the channel
    # A cluster whose outer rows would be shorter than 14 um goes flush with the core edge instead.
    slots = []
    half = width / 2
    flush = (half - cluster_width) / 2 - margin - HALO_UM < MIN_ROW_UM
    for cluster in range(2):
        left = snap_down(cluster * half + (half - cluster_width) / 2, site_width)
        if flush:
            left = margin if cluster == 0 else snap_down(width - margin - cluster_width, site_width)
        right = left + sram_width + CHANNEL_UM
        for column, (x, orient) in enumerate(((left, "MY"), (right, "R0"))):
            for level in range(2):
                port = 4 * cluster + 2 * column + level
                slots.append((port, x, band_bottom + level * (sram_height + STACK_GAP_UM), orient))

    arguments.out.mkdir(parents=True, exist_ok=True)
    (arguments.out / "floorplan.mk").write_text(
        f"export DIE_AREA = 0 0 {width:.3f} {height:.3f}\n"
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {width - margin:.3f} {height - margin:.3f}\n")

    lines = [
        "# written by flow/floorplan.py from the synthesized netlist",
        f"# die {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um",
        f"# {cell_area:.1f} um2 of cells with {flops} flops at scan size, {sram_area:.1f} um2 of SRAM",
        f"# core utilization {100 * utilization:.2f} %",
        f"# SRAM band {band_bottom:.3f} to {band_top:.3f} um",
        "",
        "set block [ord::get_db_block]",
        "set tech [ord::get_db_tech]",
        "",
        "# SRAMs: port, x, y, orientation",
        "set sram_slots {",
    ]
    lines += [f"  {port} {{{x:.3f} {y:.3f} {orient}}}" for port, x, y, orient in slots]
    lines += [
        "}",
        "set placed {}",
        "foreach inst [$block getInsts] {",
        f"  if {{[[$inst getMaster] getName] ne \"{SRAM_MASTER}\"}} {{",
        "    continue",
        "  }",
        "  # the first index in the instance path is the shader port",
        "  if {![regexp {(\\d+)} [$inst getName] -> port]} {",
        "    error \"no port index in [$inst getName]\"",
        "  }",
        "  if {![dict exists $sram_slots $port] || $port in $placed} {",
        "    error \"no free SRAM slot for port $port ([$inst getName])\"",
        "  }",
        "  lassign [dict get $sram_slots $port] x y orient",
        "  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient",
        "  lappend placed $port",
        "}",
        f"if {{[llength $placed] != {SHADER_PORTS}}} {{",
        f"  error \"placed [llength $placed] SRAMs, expected {SHADER_PORTS}\"",
        "}",
        "",
        "# pins of one interface side by side, in bit order, from the west or south end",
        "proc place_interface {patterns edge layer start step} {",
        "  set names {}",
        "  foreach pattern $patterns {",
        "    set matched [lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]",
        "    if {$matched eq \"\"} {",
        "      error \"no port matches $pattern\"",
        "    }",
        "    lappend names {*}$matched",
        "  }",
        "  set layer_object [[ord::get_db_tech] findLayer $layer]",
        "  set width [ord::dbu_to_microns [$layer_object getWidth]]",
        "  set grid [[ord::get_db_block] findTrackGrid $layer_object]",
        "  if {$edge in {south north}} {",
        "    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 2]]",
        "    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternX 0] 0]]",
        "  } else {",
        "    set pitch [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 2]]",
        "    set origin [ord::dbu_to_microns [lindex [$grid getGridPatternY 0] 0]]",
        "  }",
        "  set top [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] yMax]]",
        "  set length [expr {8 * $width}]",
        "  set track [expr {int(ceil(($start - $origin) / $pitch))}]",
        "  foreach name $names {",
        "    set along [expr {$origin + $track * $pitch}]",
        "    switch $edge {",
        "      south { set location [list $along [expr {$length / 2}]] }",
        "      north { set location [list $along [expr {$top - $length / 2}]] }",
        "      west { set location [list [expr {$length / 2}] $along] }",
        "    }",
        "    if {$edge in {south north}} {",
        "      set size [list $width $length]",
        "    } else {",
        "      set size [list $length $width]",
        "    }",
        "    place_pin -pin_name $name -layer $layer -location $location -pin_size $size",
        "    incr track $step",
        "  }",
        "}",
        "",
    ]

    # shader ports on the south edge, one segment of the width each
    segment = width / SHADER_PORTS
    shader_pins = 2 * (1 + 1) + 144 + 128
    step = max(2, int(0.9 * segment / shader_pins / 0.048))
    lines.append("# shader ports, port 0 at the west end")
    for port in range(SHADER_PORTS):
        start = port * segment + (segment - shader_pins * step * 0.048) / 2
        patterns = " ".join(f"sh{port}_{name}" for name in
                            ("req_valid", "req_ready", "req_flit*", "rd_valid", "rd_ready", "rd_data*"))
        lines.append(f"place_interface {{{patterns}}} south M5 {start:.3f} {step}")
    lines.append("")

    # slices on the north edge
    segment = width / SLICES
    slice_pins = 2 * (1 + 1) + 2 * 144
    step = max(2, int(0.9 * segment / slice_pins / 0.048))
    lines.append("# slices, slice 0 at the west end")
    for slice_index in range(SLICES):
        start = slice_index * segment + (segment - slice_pins * step * 0.048) / 2
        patterns = " ".join(f"sl{slice_index}_{name}" for name in
                            ("req_valid", "req_ready", "req_flit*", "rsp_valid", "rsp_ready", "rsp_flit*"))
        lines.append(f"place_interface {{{patterns}}} north M5 {start:.3f} {step}")
    lines.append("")

    # west edge: scan and test low, clocks and resets in the middle, register port above
    lines += [
        "# scan and test",
        f"place_interface {{scan_in* scan_en test_mode scan_out*}} west M4 {0.30 * height:.3f} 4",
        "",
        "# clocks and resets; the clocks enter on M6 to start their trunks there",
        f"place_interface {{rst_n}} west M4 {0.48 * height:.3f} 4",
        f"place_interface {{clk}} west M6 {0.50 * height:.3f} 4",
        f"place_interface {{reg_clk}} west M6 {0.52 * height:.3f} 4",
        f"place_interface {{reg_rst_n}} west M4 {0.54 * height:.3f} 4",
        "",
        "# register port",
        f"place_interface {{reg_req reg_ack reg_write reg_addr* reg_wdata* reg_rdata*}} west M4 {0.58 * height:.3f} 4",
        "",
    ]
    reserved = [
        "# written by flow/floorplan.py",
        "# Every third M7 track is blocked over the whole die, so the top level can route across the block.",
        "set block [ord::get_db_block]",
        "set m7 [[ord::get_db_tech] findLayer M7]",
        "set grid [$block findTrackGrid $m7]",
        "set half_width [expr {[$m7 getWidth] / 2}]",
        "set die [$block getDieArea]",
        "set reserved 0",
        "set index 0",
        "foreach x [$grid getGridX] {",
        "  if {$index % 3 == 0} {",
        "    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]",
        "    incr reserved",
        "  }",
        "  incr index",
        "}",
        "utl::info FLW 910 \"floorplan: $reserved M7 tracks reserved for the top level\"",
    ]
    (arguments.out / "reserved_tracks.tcl").write_text("\n".join(reserved) + "\n")
    (arguments.out / "floorplan.tcl").write_text("\n".join(lines) + "\n")

    print(f"floorplan: die {width:.3f} x {height:.3f} um, core utilization {100 * utilization:.2f} % "
          f"({cell_area:.1f} um2 cells, {flops} flops at scan size, {sram_area:.1f} um2 SRAM)")
    print(f"floorplan: SRAM band {band_bottom:.3f} to {band_top:.3f} um, clusters "
          f"{'flush with the core edges' if flush else 'centred in each half'}")


if __name__ == "__main__":
    main()
