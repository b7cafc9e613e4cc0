#!/usr/bin/env python3
"""Files of a hand-off folder: presence, manifest, Liberty names and notes, and the GDS against the LEF."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--typical-macros", nargs="*", default=[])
    parser.add_argument("--partition")
    parser.add_argument("--partition-count", type=int, default=0)
    parser.add_argument("--figures", required=True)
    args = parser.parse_args()

    folder = Path(args.handoff)
    design = args.design
    lines = [f"note hand-off folder {folder}"]
    figure = lambda name, value: lines.append(f"figure {name} {value}")

    # Files
    names = [f"{design}{suffix}" for suffix in (".gds", ".lef", ".v", ".spef", ".func.sdc", ".shift.sdc")]
    names += [f"{design}_{corner}.lib" for corner in args.corners] + ["manifest.txt"]
    missing = [name for name in names if not (folder / name).is_file()]
    for name in missing:
        lines.append(f"note missing {name}")
    figure("handoff_files_missing", len(missing))

    # Manifest: each view as written, and each source as it stands now
    manifest = folder / "manifest.txt"
    if manifest.is_file():
        changed = 0
        stale = 0
        views = 0
        for line in manifest.read_text().splitlines():
            words = line.split()
            if len(words) != 3 or words[0] not in ("source", "view"):
                lines.append(f"error unparsed manifest line: {line}")
                continue
            kind, digest, name = words
            path = folder / name if kind == "view" else Path(name)
            if not path.is_file():
                lines.append(f"error {kind} {name} of the manifest is missing")
                continue
            if sha256(path) != digest:
                if kind == "view":
                    changed += 1
                    lines.append(f"note view {name} differs from the manifest")
                else:
                    stale += 1
                    lines.append(f"note source {name} changed since the hand-off was written")
            views += kind == "view"
        if views != len(names) - 1:
            lines.append(f"error the manifest lists {views} views, {len(names) - 1} expected")
        figure("manifest_mismatches", changed)
        figure("stale_sources", stale)

    # Liberty: library name by corner, and the estimate note where a macro has a typical view only
    for corner in args.corners:
        path = folder / f"{design}_{corner}.lib"
        if not path.is_file():
            continue
        with open(path) as stream:
            head = stream.read(20000)
        match = re.search(r"^library \((\S+)\)", head, re.MULTILINE)
        figure(f"liberty_named_{corner}", int(bool(match) and match.group(1) == f"{design}_{corner}"))
        if args.typical_macros:
            comment = head[:match.start()] if match else ""
            noted = all(macro in comment for macro in args.typical_macros)
            figure(f"liberty_estimate_note_{corner}", int(noted and f"Estimates at corner {corner}" in comment))

    # GDS against the LEF: one top cell of the design's name, the outline of the LEF
    lef = folder / f"{design}.lef"
    gds = folder / f"{design}.gds"
    if lef.is_file() and gds.is_file():
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read_text(), re.MULTILINE)
        import klayout.db as db
        layout = db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        lines.append(f"note GDS top cells: {' '.join(tops)}")
        figure("gds_top_cells", int(tops == [design]))
        if size and tops == [design]:
            box = layout.top_cell().dbbox()
            width, height = float(size.group(1)), float(size.group(2))
            lines.append(f"note GDS outline {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
                         f"LEF size {width:.3f} x {height:.3f} um")
            figure("gds_outline_diff_um", f"{max(abs(box.left), abs(box.bottom), abs(box.right - width), abs(box.top - height)):.4f}")
        if args.partition:
            cell = layout.cell(args.partition)
            count = 0 if cell is None else sum(1 for _ in layout.top_cell().each_inst() if _.cell_index == cell.cell_index())
            figure("gds_partition_instances", count)
        for macro in args.typical_macros:
            cell = layout.cell(macro)
            if cell is not None and cell.is_empty():
                lines.append(f"note the GDS cell {macro} is empty, as the kit gives no layout of it")

    Path(args.figures).write_text("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
