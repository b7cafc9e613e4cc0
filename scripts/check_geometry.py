#!/usr/bin/env python3
"""Utilization, partition shape and channels, routing layers and Vt shares of a level's layout."""

import argparse
import sys
from pathlib import Path

from check_floorplan import PHYSICAL_ONLY, core_box, read_def, read_lefs

TOP_LAYER = {"mogote_chan": "M6", "mogote_tag": "M7"}

# Orientations that keep a partition's east edge, where its record pins are, facing east
EAST_KEPT = {"N", "FS"}


def physical(master):
    return master.startswith(PHYSICAL_ONLY) or "DECAP" in master.upper()


def figures_of(args):
    macros, layers = read_lefs(args.lef)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    out = [f"note layout {args.def_file}"]
    missing = sorted({component["master"] for component in design["components"].values()
                      if component["master"] not in macros})
    if missing:
        out.append(f"error no LEF for {', '.join(missing[:5])}")
        return out

    x_low, y_low, x_high, y_high = core_box(design)
    core_width = (x_high - x_low) / dbu
    core_height = (y_high - y_low) / dbu

    # Standard cells with taps and without fill or decap, then the macros, which the top counts whole
    cell_area = 0.0
    macro_area = 0.0
    cells = 0
    slvt = 0
    partitions = []
    for name, component in design["components"].items():
        master = component["master"]
        width, height = macros[master]["size"]
        if "_ASAP7_75t_" not in master:
            macro_area += width * height
            if master == args.partition:
                partitions.append((name, component, width, height))
            continue
        if physical(master):
            continue
        cell_area += width * height
        if master.startswith("TAPCELL"):
            continue
        cells += 1
        slvt += master.endswith("_SL")

    if args.what == "slvt":
        out.append(f"figure cells {cells}")
        out.append(f"figure slvt_cells {slvt}")
        out.append(f"figure slvt_share_pct {100.0 * slvt / cells:.3f}" if cells else "error no logic cells")
        return out

    used = cell_area + (macro_area if args.level == "mogote_tag" else 0.0)
    out.append(f"figure core_width_um {core_width:.3f}")
    out.append(f"figure core_height_um {core_height:.3f}")

    # The plan sizes the die from the placed design's utilization, so that is the judged figure;
    # the final layout's, with the clock tree and the repair buffers, is only reported
    utilization = 100.0 * used / (core_width * core_height)
    if args.placed_def:
        placed = read_def(args.placed_def)
        x_low, y_low, x_high, y_high = core_box(placed)
        placed_used = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                          for component in placed["components"].values()
                          if not physical(component["master"]) and
                          ("_ASAP7_75t_" in component["master"] or args.level == "mogote_tag"))
        out.append(f"note placed layout {args.placed_def}")
        out.append(f"note final_utilization_pct {utilization:.3f}")
        utilization = 100.0 * placed_used * dbu * dbu / ((x_high - x_low) * (y_high - y_low))
    out.append(f"figure utilization_pct {utilization:.3f}")

    if args.level == "mogote_chan":
        out.append(f"figure core_aspect {core_height / core_width:.4f}")
    else:
        if len(partitions) != 4:
            out.append(f"error {len(partitions)} partitions {args.partition} placed, 4 expected")
        long_east = 0
        boxes = []
        for name, component, width, height in partitions:
            x, y = component["location"]
            turned = component["orient"] in ("E", "W", "FE", "FW")
            box_width, box_height = (height, width) if turned else (width, height)
            boxes.append((y / dbu, y / dbu + box_height, name))
            if component["orient"] in EAST_KEPT and height > width:
                long_east += 1
            out.append(f"note {name} {component['orient']} at {x / dbu:.3f} {y / dbu:.3f}, {box_width:.2f} x {box_height:.2f} um")
        out.append(f"figure partitions_long_side_east {long_east}")
        boxes.sort()
        for index in range(1, len(boxes)):
            out.append(f"figure channel_um_{index} {boxes[index][0] - boxes[index - 1][1]:.3f}")

    top = TOP_LAYER[args.level]
    if top not in layers:
        out.append(f"error layer {top} is not in the technology LEF")
        return out
    above = sorted({layer for layer in design["routed_layers"] if layer in layers and
                    layers.index(layer) > layers.index(top)} |
                   {layer for pin in design["pins"].values() for layer in pin["layers"]
                    if layer in layers and layers.index(layer) > layers.index(top)})
    routed = sorted(layer for layer in design["routed_layers"] if layer in layers)
    out.append(f"note routed layers {' '.join(routed) if routed else 'none'}")
    if not any(design["nets"].values()):
        out.append("error no nets read from the layout")
    out.append(f"figure wires_above_top_layer {len(above)}")
    if above:
        out.append(f"note above {top}: {' '.join(above)}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["geometry", "slvt"])
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--placed-def", help="the placed layout, whose utilization is judged")
    parser.add_argument("--partition", default="mogote_chan")
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    try:
        lines = figures_of(args)
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        lines = [f"error {type(error).__name__}: {error}"]
    Path(args.figures).parent.mkdir(parents=True, exist_ok=True)
    Path(args.figures).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
