#!/usr/bin/env python3
"""The bench's own runs with the latency probe: the run plan, and the figures from their logs."""

import argparse
import json
import re
import sys
from pathlib import Path


def run_name(plusargs, taken):
    test = re.search(r"\+test=(\w+)", plusargs)
    seed = re.search(r"\+seed=(\d+)", plusargs)
    name = test.group(1) if test else "run"
    if name in taken and seed:
        name += f"_seed{seed.group(1)}"
    base, index = name, 2
    while name in taken:
        name, index = f"{base}_{index}", index + 1
    return name


def core_period(design):
    return design["clocks"][0]["period_ns"]


def period(args):
    # One clock's period, for a bench of our own that runs at the level's clocks
    design = json.loads(Path(args.design).read_text())
    if not args.port:
        print(f"{core_period(design):g}")
        return
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == args.port]
    if len(periods) != 1:
        sys.exit(f"{args.design} gives {len(periods)} clocks on port {args.port}, one expected")
    print(f"{periods[0]:g}")


def plan(args):
    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    rtl = args.rtl.rstrip("/")

    # RTL from the folder given, so that a patched copy can stand in for the
    # design's own rtl folder, wherever that stands
    lines = []
    for path in design["files"]:
        if rtl != "rtl" and Path(path).parent.name == "rtl":
            path = f"{rtl}/{Path(path).name}"
        lines.append(path)
    lines += args.models + bench["files"] + args.probe
    lines += [f"+incdir+{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    lines += [f"--top {bench['top']}"]
    for path in lines:
        if not path.startswith(("+", "-")) and not Path(path).exists():
            sys.exit(f"{path} does not exist")
    Path(args.filelist).write_text("\n".join(lines) + "\n")

    # One line a run: its name, then its plusargs as sign-off gives them
    period = core_period(design)
    expect = {"xoff": args.expect_xoff.split(), "trigger": args.expect_trigger.split(),
              "trig_in": args.expect_trig_in.split()}
    runs = []
    taken = set()
    for plusargs in bench["plusargs"]:
        name = run_name(plusargs, taken)
        taken.add(name)
        words = plusargs.split() + [f"+period_ns={period:g}"]
        words += [f"+expect_{kind}" for kind, names in expect.items() if name in names]
        runs.append(f"{name} {' '.join(words)}")
    if not runs:
        sys.exit(f"{args.design} lists no bench runs")
    Path(args.runs).write_text("\n".join(runs) + "\n")


def judge(args):
    work = Path(args.work)
    if not Path(args.runs).exists():
        plan_log = work / "plan.log"
        reason = plan_log.read_text().strip() if plan_log.exists() else ""
        Path(args.figures).write_text(f"error no run plan was written: {reason}\n")
        return
    runs = [line.split(maxsplit=1) for line in Path(args.runs).read_text().splitlines() if line.strip()]
    out = []
    failed = []
    unmeasured = {"xoff": [], "trigger": []}

    for name, plusargs in runs:
        log = work / f"{name}.log"
        status = work / f"{name}.rc"
        text = log.read_text(errors="replace") if log.exists() else ""
        code = status.read_text().strip() if status.exists() else "missing"
        figures = {}
        for match in re.finditer(r"^FIGURE (\w+) (-?\d+)\s*$", text, re.MULTILINE):
            figures[match.group(1)] = int(match.group(2))

        # The run must end whole: exit 0, the bench's pass and the probe's summary
        lines = [line for line in text.splitlines() if line.strip()]
        problems = []
        if code != "0":
            problems.append("timed out" if code == "124" else f"exit {code}")
        if not any(line.startswith("BENCH PASS") for line in lines) or "BENCH FAIL" in text:
            problems.append("the bench did not pass")
        if "latency probe done" not in text:
            problems.append("no probe summary")
        for needed in ("xoff_measured", "trigger_measured_trig_in", "trigger_measured_sw_trig"):
            if needed not in figures:
                problems.append(f"no {needed}")
        errors = [line.strip() for line in lines if re.search(r"\berror\b|^ERROR", line, re.IGNORECASE)]
        if problems:
            failed.append(name)
            out.append(f"note {name}: run failed ({', '.join(problems)}), see {log}")
            out += [f"note {name}: {line}" for line in errors[:3]]

        xoff = figures.get("xoff_measured", 0)
        trig_in = figures.get("trigger_measured_trig_in", 0)
        sw_trig = figures.get("trigger_measured_sw_trig", 0)
        if "xoff_latency_lnk" in figures:
            out.append(f"figure xoff_latency_lnk_{name} {figures['xoff_latency_lnk']}")
        if "trigger_freeze_core" in figures:
            out.append(f"figure trigger_freeze_core_{name} {figures['trigger_freeze_core']}")
        out.append(f"note {name}: XOFF {xoff} measured, worst {figures.get('xoff_latency_lnk', '-')} link clocks, "
                   f"{figures.get('xoff_excluded', 0)} excluded; trigger {trig_in} by trig_in and {sw_trig} by SW_TRIG, "
                   f"worst {figures.get('trigger_freeze_core', '-')} core cycles, "
                   f"{figures.get('trigger_excluded', 0)} excluded")

        if "+expect_xoff" in plusargs.split() and xoff == 0:
            unmeasured["xoff"].append(name)
        if "+expect_trigger" in plusargs.split() and trig_in + sw_trig == 0:
            unmeasured["trigger"].append(name)
        if "+expect_trig_in" in plusargs.split() and trig_in == 0:
            unmeasured["trigger"].append(f"{name} (trig_in)")

    for kind, names in unmeasured.items():
        if names:
            out.append(f"note expected to measure {kind} latency and measured none: {', '.join(names)}")
        out.append(f"figure {kind}_unmeasured_runs {len(names)}")
    out.append(f"figure runs_checked {len(runs) - len(failed)}")
    out.append(f"figure runs_failed {len(failed)}")
    Path(args.figures).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    planner = commands.add_parser("plan")
    planner.add_argument("--design", required=True)
    planner.add_argument("--rtl", default="rtl")
    planner.add_argument("--models", nargs="*", default=[])
    planner.add_argument("--probe", nargs="+", required=True)
    planner.add_argument("--expect-xoff", default="")
    planner.add_argument("--expect-trigger", default="")
    planner.add_argument("--expect-trig-in", default="")
    planner.add_argument("--filelist", required=True)
    planner.add_argument("--runs", required=True)

    periods = commands.add_parser("period")
    periods.add_argument("--design", required=True)
    periods.add_argument("--port", help="the clock's port, else the bench's own +period_ns")

    judger = commands.add_parser("judge")
    judger.add_argument("--runs", required=True)
    judger.add_argument("--work", required=True)
    judger.add_argument("--figures", required=True)

    args = parser.parse_args()
    {"plan": plan, "period": period, "judge": judge}[args.command](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
