#!/usr/bin/env python3
"""Size the L outline of lcp from the synthesized netlist and write the floorplan steps."""

import argparse
import gzip
import math
import re
import sys
from collections import Counter
from pathlib import Path

FROZEN_OUTLINE = (248.832, 155.520)
UTILIZATION = 0.52
ASPECT = 1.6
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 10 * ROW_HEIGHT

# bands and channels, in um
SOUTH_BAND = 16.0
NORTH_BAND = 18.0
BUFFER_CHANNEL = 10.0
MIN_REORDER_CHANNEL = 8.0
MACRO_HALO = 2.0

RETURN_BUFFER = "fakeregfile_64x64"
REORDER = "fakeregfile_128x64"
REGION_TABLE = "fakeram7_256x32"

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(\w+)$")


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))
    return sizes


def count_cells(netlist, known):
    counts = Counter()
    instance = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(")
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) in known:
                counts[found.group(1)] += 1
    return counts


def scan_area(cell, areas):
    found = FLOP.match(cell)
    if found:
        return areas["SDFHx%s_ASAP7_75t_%s" % found.groups()]
    return areas[cell]


def snap(value, grid):
    return round(value / grid) * grid


def l_polygon(width, height, inset):
    half_width = width / 2
    half_height = height / 2
    return [
        (inset, inset),
        (width - inset, inset),
        (width - inset, half_height - inset),
        (half_width - inset, half_height - inset),
        (half_width - inset, height - inset),
        (inset, height - inset),
    ]


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def size_outline(needed_core, least_width):
    # H in steps of four rows, W of four sites; the reorder row sets a least width
    height = max(math.sqrt(needed_core / (0.75 * ASPECT)), least_width / ASPECT)
    while True:
        height = snap(height, 4 * ROW_HEIGHT)
        width = snap(ASPECT * height, 4 * SITE_WIDTH)
        core = polygon_area(l_polygon(width, height, CORE_MARGIN))
        if core >= needed_core:
            return width, height, core
        height += 4 * ROW_HEIGHT


def flat(points):
    return " ".join("%.3f %.3f" % point for point in points)


def place_rows(width, height, sizes):
    """Lower-left corners and orientations of every macro group, in um."""
    half_width = width / 2
    half_height = height / 2
    buffer_width, buffer_height = sizes[RETURN_BUFFER]
    reorder_width, reorder_height = sizes[REORDER]
    table_width, table_height = sizes[REGION_TABLE]
    plan = {}

    # return buffers: five in a row per channel, pins facing each other across the channels,
    # the innermost macro facing the centre
    buffer_y = CORE_MARGIN + SOUTH_BAND
    pattern = [("MY", 0.0), ("R0", BUFFER_CHANNEL), ("MY", 0.0), ("R0", BUFFER_CHANNEL), ("MY", 0.0)]
    x = CORE_MARGIN
    west = []
    for orientation, gap in pattern:
        x += gap
        west.append((x, buffer_y, orientation))
        x += buffer_width
    plan["channel0"] = west
    plan["channel1"] = [
        (width - xw - buffer_width, y, "R0" if orientation == "MY" else "MY")
        for xw, y, orientation in west
    ]
    plan["buffer_channels"] = [
        (west[1][0] - BUFFER_CHANNEL, west[3][0] - BUFFER_CHANNEL),
        (width - west[1][0], width - west[3][0]),
    ]

    # reorder buffer: one row across the west leg, flush with both core edges,
    # pairs back to back and pins facing across four channels
    reorder_top = height - CORE_MARGIN - NORTH_BAND
    reorder_y = reorder_top - reorder_height
    span = half_width - 2 * CORE_MARGIN
    channel = (span - 8 * reorder_width) / 4
    if channel < MIN_REORDER_CHANNEL:
        raise SystemExit("floorplan: the west leg is %.1f um wide, too narrow for the reorder row" % span)
    x = CORE_MARGIN
    row = []
    for index in range(8):
        orientation = "MY" if index % 2 == 0 else "R0"
        row.append((x, reorder_y, orientation))
        x += reorder_width + (channel if index % 2 == 0 else 0.0)
    plan["reorder"] = row
    plan["reorder_channel"] = channel

    # region table: flush with the notch edge, west of the inner corner, pins facing west
    table_top = min(reorder_y - 2 * MACRO_HALO, half_height + table_height / 2)
    plan["region"] = [(half_width - CORE_MARGIN - table_width, table_top - table_height, "R0")]
    return plan


def channel_boxes(plan, sizes):
    boxes = []
    buffer_width, buffer_height = sizes[RETURN_BUFFER]
    for group in ("channel0", "channel1"):
        row = sorted(plan[group])
        for left, right in zip(row, row[1:]):
            gap = right[0] - (left[0] + buffer_width)
            if gap > 0.01:
                boxes.append((left[0] + buffer_width, left[1], right[0], left[1] + buffer_height))
    reorder_width, reorder_height = sizes[REORDER]
    row = plan["reorder"]
    for left, right in zip(row, row[1:]):
        gap = right[0] - (left[0] + reorder_width)
        if gap > 0.01:
            boxes.append((left[0] + reorder_width, left[1], right[0], left[1] + reorder_height))
    return boxes


TCL = """\
proc macros_of {{master pattern count}} {{
  set found {{}}
  foreach inst [[ord::get_db_block] getInsts] {{
    if {{[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]}} {{
      lappend found [$inst getName]
    }}
  }}
  if {{[llength $found] != $count}} {{
    error "floorplan: $count instances of $master matching $pattern expected, [llength $found] found"
  }}
  return [lsort -dictionary $found]
}}

proc place_row {{names places}} {{
  foreach name $names place $places {{
    lassign $place x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  }}
}}

# return buffers above the dfi pins
place_row [macros_of {buffer} {{u_return_buffer0*}} 5] {{{channel0}}}
place_row [macros_of {buffer} {{u_return_buffer1*}} 5] {{{channel1}}}

# reorder row in the north of the west leg
place_row [macros_of {reorder_master} {{u_reorder*}} 8] {{{reorder_places}}}

# region table inside the inner corner
place_row [macros_of {table} {{u_region_table*}} 1] {{{region}}}

# channels between facing pin edges carry wires only
foreach box {{{channels}}} {{
  create_blockage -region $box
}}

# each pin is 0.2 um long and lies inside the die, with one end on its edge
proc place_edge_pins {{ports edge start end layers}} {{
  set tech [[ord::get_db] getTech]
  set microns [$tech getDbUnitsPerMicron]
  set length 0.2
  set inset [expr {{$length / 2}}]
  set count [llength $ports]
  set pitch [expr {{($end - $start) / double($count)}}]
  set index 0
  foreach port $ports {{
    set along [expr {{$start + ($index + 0.5) * $pitch}}]
    set layer [lindex $layers [expr {{$index % [llength $layers]}}]]
    set width [expr {{[[$tech findLayer $layer] getWidth] / double($microns)}}]
    switch $edge {{
      south {{ set location [list $along $inset] }}
      north {{ set location [list $along [expr {{{height} - $inset}}]] }}
      west {{ set location [list $inset $along] }}
      notch_south {{ set location [list $along [expr {{{half_height} - $inset}}]] }}
      notch_west {{ set location [list [expr {{{half_width} - $inset}}] $along] }}
    }}
    if {{$edge in {{west notch_west}}}} {{
      set size [list $length $width]
    }} else {{
      set size [list $width $length]
    }}
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }}
}}

proc bits {{name width}} {{
  set names {{}}
  for {{set bit 0}} {{$bit < $width}} {{incr bit}} {{
    lappend names "$name\\[$bit\\]"
  }}
  return $names
}}

# dfi pins in the phy's order: for each dq, its read and write bits of the eight beats
foreach channel {{0 1}} {{
  set ports {{}}
  for {{set dq 0}} {{$dq < 40}} {{incr dq}} {{
    for {{set beat 0}} {{$beat < 8}} {{incr beat}} {{
      set bit [expr {{40 * $beat + $dq}}]
      lappend ports "dfi${{channel}}_rddata\\[$bit\\]" "dfi${{channel}}_wrdata\\[$bit\\]"
    }}
  }}
  lappend ports dfi${{channel}}_rddata_valid dfi${{channel}}_wrdata_en
  set dfi($channel) $ports
}}
place_edge_pins $dfi(0) south {dfi0_start} {dfi0_end} {{M5 M7}}
place_edge_pins $dfi(1) south {dfi1_start} {dfi1_end} {{M5 M7}}

# host pins on the north edge of the west leg, read and write bits side by side
set ports {{}}
foreach read [bits host_rd_data 512] write [bits host_wr_data 512] {{
  lappend ports $read $write
}}
lappend ports {{*}}[bits host_rd_tag 7] {{*}}[bits host_rd_status 2]
lappend ports host_rd_valid host_rd_ready host_wr_valid host_wr_ready
place_edge_pins $ports north {host_start} {host_end} {{M5 M7}}

# clocks at the inner corner, scheduler on the notch floor, axi on the notch wall
place_edge_pins {{clk_a clk_b scan_clk}} notch_south {clock_start} {clock_end} {{M5}}
set ports [list sch_req_valid sch_req_ready sch_req_write sch_req_mirror sch_req_chan]
lappend ports {{*}}[bits sch_req_tag 7] {{*}}[bits sch_req_region 8] sch_rate_sel sch_rate_ack
place_edge_pins $ports notch_south {sch_start} {sch_end} {{M5 M7}}
set ports [list axi_phase axi_awvalid axi_awready {{*}}[bits axi_awaddr 12]]
lappend ports axi_wvalid axi_wready {{*}}[bits axi_wdata 32] {{*}}[bits axi_wstrb 4]
lappend ports axi_bvalid axi_bready {{*}}[bits axi_bresp 2]
lappend ports axi_arvalid axi_arready {{*}}[bits axi_araddr 12]
lappend ports axi_rvalid axi_rready {{*}}[bits axi_rdata 32] {{*}}[bits axi_rresp 2]
place_edge_pins $ports notch_west {axi_start} {axi_end} {{M4 M6}}

# resets and scan on the west edge, each chain's input beside its output
set ports [list clk_rst_n core_rst_n cfg_rst_n scan_mode scan_en]
foreach chain_in [bits scan_in 16] chain_out [bits scan_out 16] {{
  lappend ports $chain_in $chain_out
}}
place_edge_pins $ports west {west_start} {west_end} {{M4 M6}}

set unplaced {{}}
foreach bterm [[ord::get_db_block] getBTerms] {{
  if {{[llength [$bterm getBPins]] == 0}} {{
    lappend unplaced [$bterm getName]
  }}
}}
if {{[llength $unplaced]}} {{
  error "floorplan: ports without a place: [lrange $unplaced 0 9]"
}}
"""


def places(row):
    return " ".join("{%.3f %.3f %s}" % place for place in row)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    areas = read_areas(args.liberty)
    sizes = read_macro_sizes(args.lef)
    missing = [macro for macro in (RETURN_BUFFER, REORDER, REGION_TABLE) if macro not in sizes]
    if missing:
        sys.exit("floorplan: no LEF size for %s" % ", ".join(missing))
    counts = count_cells(args.netlist, set(areas) | set(sizes))

    macro_area = sum(count * sizes[cell][0] * sizes[cell][1] for cell, count in counts.items() if cell in sizes)
    cell_area = sum(count * areas[cell] for cell, count in counts.items() if cell not in sizes)
    scan_cell_area = sum(count * scan_area(cell, areas) for cell, count in counts.items() if cell not in sizes)
    flops = sum(count for cell, count in counts.items() if FLOP.match(cell))
    cells = sum(count for cell, count in counts.items() if cell not in sizes)
    slvt = sum(count for cell, count in counts.items() if cell.endswith("_ASAP7_75t_SL"))
    macros = sum(count for cell, count in counts.items() if cell in sizes)
    if macros != 19:
        sys.exit("floorplan: 19 macros expected, %d found" % macros)

    needed_core = (scan_cell_area + macro_area) / UTILIZATION
    least_width = 2 * (2 * CORE_MARGIN + 8 * sizes[REORDER][0] + 4 * MIN_REORDER_CHANNEL)
    sized_width, sized_height, _ = size_outline(needed_core, least_width)

    # The outline stays at its size from the RTL freeze, because the chip holds the block's
    # abstract. A netlist that needs a larger core stops the build.
    width, height = FROZEN_OUTLINE
    core = polygon_area(l_polygon(width, height, CORE_MARGIN))
    if core < needed_core or width < least_width:
        sys.exit("floorplan: the netlist needs %.1f um2 of core and W %.3f um, the frozen outline gives %.1f um2 and W %.3f um"
                 % (needed_core, least_width, core, width))
    plan = place_rows(width, height, sizes)
    half_width = width / 2
    half_height = height / 2
    edge = CORE_MARGIN

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    die = l_polygon(width, height, 0.0)
    core_polygon = l_polygon(width, height, CORE_MARGIN)
    (out / "floorplan.mk").write_text(
        "export DIE_AREA = %s\nexport CORE_AREA = %s\n" % (flat(die), flat(core_polygon))
    )

    tcl = TCL.format(
        buffer=RETURN_BUFFER,
        reorder_master=REORDER,
        table=REGION_TABLE,
        channel0=places(plan["channel0"]),
        channel1=places(plan["channel1"]),
        reorder_places=places(plan["reorder"]),
        region=places(plan["region"]),
        channels=" ".join("{%.3f %.3f %.3f %.3f}" % box for box in channel_boxes(plan, sizes)),
        height="%.3f" % height,
        half_height="%.3f" % half_height,
        half_width="%.3f" % half_width,
        dfi0_start="%.3f" % edge,
        dfi0_end="%.3f" % (half_width - edge),
        dfi1_start="%.3f" % (half_width + edge),
        dfi1_end="%.3f" % (width - edge),
        host_start="%.3f" % edge,
        host_end="%.3f" % (half_width - edge),
        clock_start="%.3f" % half_width,
        clock_end="%.3f" % (half_width + 3.0),
        sch_start="%.3f" % (half_width + 4.0),
        sch_end="%.3f" % (half_width + 4.0 + 22 * 1.0),
        axi_start="%.3f" % (half_height + 2.0),
        axi_end="%.3f" % (height - edge),
        west_start="%.3f" % edge,
        west_end="%.3f" % (height - edge),
    )
    (out / "floorplan.tcl").write_text(tcl)

    report = [
        "cells                %d" % cells,
        "flip-flops           %d" % flops,
        "SLVT cells           %d (%.1f %%)" % (slvt, 100.0 * slvt / cells),
        "cell area            %.1f um2" % cell_area,
        "cell area, scan      %.1f um2" % scan_cell_area,
        "macro area           %.1f um2 (%d macros)" % (macro_area, macros),
        "core needed at %.0f%%  %.1f um2" % (100 * UTILIZATION, needed_core),
        "die, frozen          W %.3f um, H %.3f um, W/H %.3f" % (width, height, width / height),
        "die sized for this   W %.3f um, H %.3f um" % (sized_width, sized_height),
        "core of the L        %.1f um2" % core,
        "utilization          %.1f %%" % (100 * (scan_cell_area + macro_area) / core),
        "reorder channel      %.2f um" % plan["reorder_channel"],
    ]
    (out / "floorplan.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
