#!/usr/bin/env python3
"""Arrival skew at which line rate holds, measured with the bench's workload run.

The workload run of a release's bench, in a copy whose test file takes four
more plusargs: +skewN sets link N's start delay in link cycles, and +pauseN,
after +pause_after link cycles of traffic, pauses link N for that many link
cycles once its current frame ends. The copy is made under the work folder;
the bench itself is not touched.

For each link that lags, the runs sweep the skew upwards, from the start of
traffic (that link starts late) and in mid-traffic (that link pauses). A skew
holds line rate where the run prints FIGURE line_rate_pct 100.00. The figure
is the largest skew at which it and every smaller skew of the sweep held.

prepare writes the file list and the run plan; judge reads the runs' logs and
writes the table. judge fails where a run did not end whole or printed no
line rate, where the sweep's smallest skew already lost line rate, where no
skew of the sweep lost it, or where a figure is under the one expected.
"""

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

TEST_FILE = "mogote_tb_tests.svh"

# The workload run's start: its skew from +max_skew, then the links start
START = """    core_step(20);
    bring_up(4'hF, skew);
"""
MAX_SKEW = 'if ($value$plusargs("max_skew=%d", skew[2])) begin'

# Line rate is measured from here on
MEASURING = """    measure_line = 1;
    wait_taking_part(4'hF, 400.0);
"""


def edit_tests(text):
    """The workload run with per-link start skews and a mid-traffic pause."""
    for needed, what in ((MAX_SKEW, "the workload's max_skew plusarg"),
                         (MEASURING, "the start of the line-rate measurement")):
        if text.count(needed) != 1:
            sys.exit(f"{TEST_FILE}: {what} found {text.count(needed)} times, once expected")
    # The bring-up that follows the max_skew plusarg, ahead of the measurement
    at = text.find(START, text.index(MAX_SKEW))
    if at < 0 or at > text.index(MEASURING):
        sys.exit(f"{TEST_FILE}: no bring-up between the max_skew plusarg and the line-rate measurement")
    skews = "".join(f"    void'($value$plusargs(\"skew{n}=%d\", skew[{n}]));\n" for n in range(4))
    text = text[:at] + skews + text[at:]
    at = text.index(MEASURING) + len(MEASURING)
    pauses = "".join(f"""      if ($value$plusargs("pause{n}=%d", pause_len)) begin
        @(posedge clk_lnk[{n}]);
        while (pcs_word[{n}] != 4) @(posedge clk_lnk[{n}]);
        link_pause[{n}] = pause_len;
      end
""" for n in range(4))
    block = f"""    begin : skew_probe_pause
      int pause_len;
      int pause_after;
      if ($value$plusargs("pause_after=%d", pause_after))
        link_step(pause_after);
{pauses}    end
"""
    return text[:at] + block + text[at:]


def prepare(args):
    design_path = Path(args.design)
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # The bench's folder: the one include folder that holds the test file
    folders = [Path(folder) for folder in bench.get("inc", []) if (Path(folder) / TEST_FILE).is_file()]
    if len(folders) != 1:
        sys.exit(f"{design_path}: {len(folders)} bench include folders hold {TEST_FILE}, one expected")
    source = folders[0]
    copy = work / "tb"
    if copy.exists():
        shutil.rmtree(copy)
    shutil.copytree(source, copy)
    (copy / TEST_FILE).write_text(edit_tests((source / TEST_FILE).read_text()))

    lines = []
    for path in design["files"]:
        lines.append(path)
    for path in bench["files"]:
        path = Path(path)
        if path.parent != source:
            sys.exit(f"{design_path}: bench file {path} is outside {source}")
        lines.append(str(copy / path.name))
    lines += [str(copy / "models" / name) for name in args.models]
    lines += [f"+incdir+{folder}" for folder in design.get("inc", [])] + [f"+incdir+{copy}"]
    lines.append(f"--top {bench['top']}")
    for path in lines:
        if not path.startswith(("+", "-")) and not Path(path).is_file():
            sys.exit(f"{path} does not exist")
    (work / "files.f").write_text("\n".join(lines) + "\n")

    # One line a run: its name, then its plusargs
    runs = []
    low, high = args.low, args.high
    if not 0 < low < high:
        sys.exit(f"the sweep's skews {low} to {high} are no range")
    for lag in range(4):
        for skew in range(low, high + 1):
            starts = " ".join(f"+skew{n}={skew if n == lag else 0}" for n in range(4))
            runs.append(f"start_{lag}_{skew} +test=workload {starts}")
    for lag in range(4):
        for skew in range(low, high + 1):
            runs.append(f"mid_{lag}_{skew} +test=workload +skew0=0 +skew1=0 +skew2=0 +skew3=0 "
                        f"+pause_after={args.pause_after} +pause{lag}={skew}")
    (work / "runs.txt").write_text("\n".join(runs) + "\n")


def judge(args):
    work = Path(args.work)
    runs_file = work / "runs.txt"
    out = [f"# line-rate skew of {args.name}, from the runs in {work}"]
    problems = []
    if not runs_file.is_file():
        plan_log = work / "prepare.log"
        reason = plan_log.read_text().strip() if plan_log.is_file() else "no prepare log"
        problems.append(f"no run plan was written: {reason}")
        runs = []
    else:
        runs = [line.split(maxsplit=1)[0] for line in runs_file.read_text().splitlines() if line.strip()]
    if runs_file.is_file() and not runs:
        problems.append("the run plan is empty")

    sweeps = {}
    for name in runs:
        match = re.fullmatch(r"(start|mid)_(\d)_(\d+)", name)
        if not match:
            problems.append(f"run {name}: a name that the plan does not write")
            continue
        log = work / f"{name}.log"
        rc = work / f"{name}.rc"
        text = log.read_text(errors="replace") if log.is_file() else ""
        code = rc.read_text().strip() if rc.is_file() else "missing"
        rates = re.findall(r"^FIGURE line_rate_pct (\d+\.\d+)\s*$", text, re.MULTILINE)
        trouble = []
        if code != "0":
            trouble.append("timed out" if code == "124" else f"exit {code}")
        if not re.search(r"^BENCH PASS", text, re.MULTILINE) or "BENCH FAIL" in text:
            trouble.append("the bench did not pass")
        if len(rates) != 1:
            trouble.append(f"{len(rates)} line-rate figures, one expected")
        if trouble:
            problems.append(f"run {name}: {', '.join(trouble)}, see {log}")
            continue
        sweeps.setdefault((match.group(1), int(match.group(2))), []).append((int(match.group(3)), float(rates[0])))

    figures = {}
    for (mode, lag), points in sorted(sweeps.items()):
        points.sort()
        held = None
        lost = None
        for skew, rate in points:
            if rate < 100.0:
                lost = (skew, rate)
                break
            held = skew
        where = "start of traffic, link starts late" if mode == "start" else "mid-traffic, link pauses"
        if held is None:
            problems.append(f"{mode} link {lag}: line rate already lost at the sweep's smallest skew {points[0][0]}")
            continue
        if lost is None:
            out.append(f"{mode:5} link {lag}: held to {held} or more, the sweep's largest skew ({where})")
            figures.setdefault(mode, []).append((held, lag, False))
            continue
        out.append(f"{mode:5} link {lag}: held to {held}, {lost[1]:.2f}% at {lost[0]} ({where})")
        figures.setdefault(mode, []).append((held, lag, True))

    expect = {"start": args.expect_start, "mid": args.expect_mid}
    for mode in ("start", "mid"):
        if mode not in figures:
            problems.append(f"no {mode} sweep was measured")
            continue
        held, lag, bounded = min(figures[mode])
        if not any(found for _, _, found in figures[mode]):
            problems.append(f"{mode}: no link lost line rate inside the sweep, so the figure is not bounded")
        verdict = "at or over" if held >= expect[mode] else "UNDER"
        out.append(f"figure {mode} {held} link cycles (link {lag} lagging), {verdict} the {expect[mode]} expected")
        if held < expect[mode]:
            problems.append(f"{mode}: line rate held to {held} link cycles, under the {expect[mode]} expected")

    out += [f"error {problem}" for problem in problems]
    out.append(f"skew-probe {args.name}: {'FAIL' if problems else 'PASS'}")
    Path(args.table).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    sys.exit(1 if problems else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("prepare")
    p.add_argument("--design", required=True, help="the release's design description")
    p.add_argument("--work", required=True)
    p.add_argument("--models", nargs="*", default=[], help="model files in the bench's models folder")
    p.add_argument("--low", type=int, required=True, help="the sweep's smallest skew, in link cycles")
    p.add_argument("--high", type=int, required=True, help="the sweep's largest skew, in link cycles")
    p.add_argument("--pause-after", type=int, default=0, help="link cycles of measured traffic before a pause")
    p.set_defaults(func=prepare)
    j = sub.add_parser("judge")
    j.add_argument("--work", required=True)
    j.add_argument("--name", required=True)
    j.add_argument("--table", required=True)
    j.add_argument("--expect-start", type=int, required=True)
    j.add_argument("--expect-mid", type=int, required=True)
    j.set_defaults(func=judge)
    args = parser.parse_args()
    args.func(args)


if __name__ == "__main__":
    main()
