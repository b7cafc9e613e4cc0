#!/usr/bin/env python3
"""Design descriptions of speed grade 2, written into the grade's source copy."""
import argparse
import json
import pathlib

# Grade 2 clocks (ns): clk_core 1.12890625 GHz, clk_cfg half of it, links 17/16 of it
PERIODS = {"clk_core": 0.88582, "clk_cfg": 1.77164, "clk_lnk": 0.94118}


def period_of(port):
    for name, period in PERIODS.items():
        if port.startswith(name):
            return period
    raise SystemExit(f"design.py: no grade 2 period for clock port {port}")


def relocate(path, source, base):
    if base and path.startswith(base + "/"):
        path = path[len(base) + 1:]
    head = path.split("/")[0]
    return f"{source}/{path}" if head in ("rtl", "tb") else path


def grade(description, source, base, plusargs):
    for clock in description["clocks"]:
        clock["period_ns"] = clock["target_ns"] = period_of(clock["port"])
    description["files"] = [relocate(f, source, base) for f in description["files"]]
    bench = description["bench"]
    bench["files"] = [relocate(f, source, base) for f in bench["files"]]
    bench["inc"] = [relocate(f, source, base) for f in bench["inc"]]
    bench["plusargs"] = plusargs
    description["flow"]["config"] = description["flow"]["config"].replace(
        description["top"], description["top"] + "_grade2")
    description["flow"]["sdc"] = [s.replace(description["top"], description["top"] + "_grade2")
                                  for s in description["flow"]["sdc"]]
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True, help="folder of the grade's source copy")
    parser.add_argument("--base", required=True, help="folder of the grade 1 release's source copy")
    parser.add_argument("--partition", required=True, help="design description of the partition")
    args = parser.parse_args()
    out = pathlib.Path(args.source)
    top = json.loads((pathlib.Path(args.base) / "design.json").read_text())
    partition = json.loads(pathlib.Path(args.partition).read_text())

    # The partition is tested where it stands, by the top's runs of release 1.1
    plusargs = top["bench"]["plusargs"]
    for description, name, base in ((top, "design.json", args.base), (partition, "mogote_chan.json", args.base)):
        description = grade(description, args.source, base, plusargs)
        (out / name).write_text(json.dumps(description, indent=2) + "\n")


if __name__ == "__main__":
    main()
