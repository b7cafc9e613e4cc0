#!/usr/bin/env python3
"""Figures of the flush probe from the logs of the bench's own runs.

The runs and their file list come from the latency check's planner
(tests/latency/latency_runs.py plan), given this folder's probe. Every run must
end whole (exit 0, the bench's pass) and print one summary line for each of
the four partitions. A run that cannot be read is a failed run, never a pass.
"""

import argparse
import re
import sys
from pathlib import Path

PARTITIONS = 4
SUMMARY = re.compile(r"^FLUSH (\S+) flushes (\d+) cycles (\d+) misses (\d+) core_releases (\d+) lock_misses (\d+)\s*$")


def judge(args):
    work = Path(args.work)
    out = []
    if not Path(args.runs).exists():
        plan_log = work / "plan.log"
        reason = plan_log.read_text().strip() if plan_log.exists() else ""
        Path(args.figures).write_text(f"error no run plan was written: {reason}\n")
        return
    runs = [line.split(maxsplit=1)[0] for line in Path(args.runs).read_text().splitlines() if line.strip()]
    if not runs:
        Path(args.figures).write_text("error the run plan lists no run\n")
        return

    failed = []
    without_flush = []
    flushes = cycles = misses = later = 0
    releases = lock_misses = later_releases = 0
    for name in runs:
        log = work / f"{name}.log"
        status = work / f"{name}.rc"
        text = log.read_text(errors="replace") if log.exists() else ""
        code = status.read_text().strip() if status.exists() else "missing"
        problems = []
        if code != "0":
            problems.append("timed out" if code == "124" else f"exit {code}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            problems.append("the bench did not pass")

        summaries = {}
        for line in text.splitlines():
            if line.startswith("FLUSH"):
                match = SUMMARY.match(line)
                if match is None:
                    problems.append(f"unparsed summary: {line.strip()}")
                    continue
                summaries[match.group(1)] = [int(match.group(k)) for k in (2, 3, 4, 5, 6)]
        if len(summaries) != PARTITIONS:
            problems.append(f"{len(summaries)} partition summaries, {PARTITIONS} expected")

        run_flushes = sum(value[0] for value in summaries.values())
        run_misses = sum(value[2] for value in summaries.values())
        flushes += run_flushes
        cycles += sum(value[1] for value in summaries.values())
        misses += run_misses
        later += sum(max(value[0] - 1, 0) for value in summaries.values())
        run_releases = sum(value[3] for value in summaries.values())
        run_lock_misses = sum(value[4] for value in summaries.values())
        releases += run_releases
        lock_misses += run_lock_misses
        later_releases += sum(max(value[3] - 1, 0) for value in summaries.values())
        if summaries and run_flushes == 0:
            without_flush.append(name)
        # The first miss of each value (an unknown, a 1)
        shown = set()
        for line in text.splitlines():
            value = re.search(r"u_flush_probe: (sts_backlog|sts_locked) (\S+) ", line)
            if line.startswith("ERROR") and value and value.groups() not in shown:
                shown.add(value.groups())
                out.append(f"note {name}: {line.strip()}")
        out.append(f"note {name}: {run_flushes} flushes over {sum(v[1] for v in summaries.values())} core cycles, "
                   f"{run_misses} cycles with sts_backlog not low; {run_releases} core reset releases, "
                   f"{run_lock_misses} cycles with sts_locked not low right after one")
        if problems:
            failed.append(name)
            out.append(f"note {name}: run failed ({', '.join(problems)}), see {log}")

    if without_flush:
        out.append(f"note runs with no flush judged: {', '.join(without_flush)}")
    out.append(f"figure backlog_during_flush_cycles {misses}")
    out.append(f"figure flushes_checked {flushes}")
    out.append(f"figure flushes_after_power_up {later}")
    out.append(f"figure flush_cycles_checked {cycles}")
    out.append(f"figure lock_after_core_reset_cycles {lock_misses}")
    out.append(f"figure core_releases_checked {releases}")
    out.append(f"figure core_releases_after_power_up {later_releases}")
    out.append(f"figure runs_without_flush {len(without_flush)}")
    out.append(f"figure runs_checked {len(runs) - len(failed)}")
    out.append(f"figure runs_failed {len(failed)}")
    Path(args.figures).write_text("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--figures", required=True)
    judge(parser.parse_args())
    return 0


if __name__ == "__main__":
    sys.exit(main())
