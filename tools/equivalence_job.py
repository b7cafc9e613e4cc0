#!/usr/bin/env python3
"""Writes the eqcheck job and the netlist copy that it compares with the RTL."""

import argparse
import re
from pathlib import Path

# Cells with no logic, which the Liberty files do not describe
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(.*?\);", re.M | re.S)


def strip_ports(text, ports):
    """Turns the named outputs of the top into plain wires."""
    for port in ports:
        text = re.sub(rf"(\(|,)(\s*){re.escape(port)}\s*(,|\))",
                      lambda m: m.group(1) if m.group(3) == "," else m.group(3),
                      text, count=1)
        text = re.sub(rf"^(\s*)output(\s+(\[[^\]]+\]\s*)?{re.escape(port)}\s*;)",
                      r"\1wire\2", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--libs", required=True)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--findings", required=True)
    args = parser.parse_args()

    # An x, an undriven net or a case statement without a full decode in the
    # RTL leaves a value free, which the netlist may fill with any value
    free_kinds = ("x", "undriven", "full_case", "parallel_case")
    free_values = [line.strip() for line in Path(args.findings).read_text().splitlines()
                   if line.split(" ", 1)[0] in free_kinds]
    for line in free_values:
        print(f"eqcheck_job: the RTL leaves a value free ({line}), so x in the RTL may take any value")

    out = Path(args.out)
    text = Path(args.netlist).read_text()
    text = PHYSICAL_CELLS.sub("", text)
    text = strip_ports(text, args.remove_port)
    (out / "in" / "net.v").write_text(text)

    constants = ", ".join(f"{name}: {value}" for name, value in
                          (item.split("=") for item in args.constant))
    libs = ", ".join(f"'{lib}'" for lib in args.libs.split())
    clocks = ", ".join(args.clocks.split())
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        f"liberty_files: [{libs}]",
        "mode: replace",
        f"golden_x: {'dont_care' if free_values else 'free'}",
        "coarse_cells: true",
        f"clock: [{clocks}]",
        "control_rule: off",
        f"constants: {{{constants}}}",
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: run.log",
    ]
    (out / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
