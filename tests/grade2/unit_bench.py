#!/usr/bin/env python3
"""Unit benches of speed grade 2: the file list and run plan, and the verdict from the run logs."""

import argparse
import bisect
import re
import shutil
import sys
from collections import Counter, defaultdict
from pathlib import Path

UNITS = {
    "ring": {"top": "ring_lockstep_tb", "bench": "ring_lockstep_tb.sv",
             "grade": ["tag_ring"], "reference": ["tag_ring"]},
    "drain": {"top": "drain_tb", "bench": "drain_tb.sv",
              "grade": ["tag_drain"], "reference": ["tag_drain"]},
    "merge": {"top": "merge_tb", "bench": "merge_tb.sv",
              "grade": ["tag_merge", "tag_queue"],
              "reference": ["tag_datapath", "tag_merge", "tag_queue", "tag_select", "tag_packer"]},
}

BACKLOG_WINDOW = 40


def prepare(args):
    unit = UNITS[args.unit]
    base = Path(args.base)
    grade = Path(args.grade)
    work = Path(args.work)
    if not base.is_dir():
        sys.exit(f"no grade 1 RTL in {base}")
    if not grade.is_dir():
        sys.exit(f"no folder {grade} of the grade's modules")
    missing = [name for name in unit["grade"] if not (grade / f"{name}.sv").is_file()]
    if missing:
        sys.exit(f"{grade} holds no {', '.join(name + '.sv' for name in missing)}")

    # The grade: grade 1's RTL with every module of the grade's folder laid over it
    rtl = work / "grade_rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    rtl.mkdir(parents=True)
    for path in sorted(base.glob("*.sv")):
        shutil.copy(path, rtl / path.name)
    for path in sorted(grade.glob("*.sv")):
        shutil.copy(path, rtl / path.name)

    # Grade 1's modules of the unit, renamed so that both run in one simulation
    reference = work / "reference"
    reference.mkdir(exist_ok=True)
    names = re.compile(r"\b(" + "|".join(unit["reference"]) + r")\b")
    for name in unit["reference"]:
        text = (base / f"{name}.sv").read_text()
        (reference / f"{name}_ref.sv").write_text(names.sub(r"\1_ref", text))

    bench = Path(args.bench_dir) / unit["bench"]
    for path in [bench] + [Path(model) for model in args.models]:
        if not path.is_file():
            sys.exit(f"{path} does not exist")
    files = [rtl / "mogote_pkg.sv"] + [path for path in sorted(rtl.glob("*.sv")) if path.name != "mogote_pkg.sv"]
    files += sorted(reference.glob("*.sv")) + [Path(model) for model in args.models] + [bench]
    lines = [str(path) for path in files] + [f"--top {unit['top']}"]
    (work / "files.f").write_text("\n".join(lines) + "\n")

    runs = []
    for index, seed in enumerate(args.seeds.split()):
        name = f"{args.unit}_seed{seed}"
        words = [f"+seed={seed}", f"+cycles={args.cycles}"]
        if args.unit == "drain" and index >= len(args.seeds.split()) - args.polite:
            name += "_lockstep"
            words.append("+polite")
        if args.unit == "merge":
            words.append(f"+events={work / (name + '.events')}")
            if index < args.late:
                words.append(f"+late={3 - index % 4}")
        runs.append(f"{name} {' '.join(words)}")
    (work / "runs.txt").write_text("\n".join(runs) + "\n")


def read_run(work, name, done_line):
    """The log of one run, or the reasons why it does not count."""
    log = work / f"{name}.log"
    status = work / f"{name}.rc"
    text = log.read_text(errors="replace") if log.exists() else ""
    code = status.read_text().strip() if status.exists() else "missing"
    problems = []
    if code != "0":
        problems.append("timed out" if code == "124" else f"exit {code}")
    if done_line not in text:
        problems.append("did not finish")
    figures = {}
    points = {}
    for match in re.finditer(r"^figure (\w+) (-?\d+)\s*$", text, re.MULTILINE):
        figures[match.group(1)] = int(match.group(2))
    for match in re.finditer(r"^point (\w+) (\d+)\s*$", text, re.MULTILINE):
        points[match.group(1)] = int(match.group(2))
    reports = [line.strip() for line in text.splitlines() if re.match(r"^(error|mismatch)", line.strip())]
    if problems:
        reports += [line.strip() for line in text.splitlines() if re.search(r"\berror\b", line, re.IGNORECASE)][:3]
    return text, figures, points, problems, reports


def sum_points(totals, points):
    for name, count in points.items():
        totals[name] = totals.get(name, 0) + count


def judge_lockstep(args, work, runs, done_line, notes):
    """Ring and drain: every run whole, no error or mismatch, every point reached."""
    failures = []
    cycles = mismatches = errors = skipped = skipped_differ = 0
    points = {}
    lockstep_points = {}
    for name, _ in runs:
        _, figures, run_points, problems, reports = read_run(work, name, done_line)
        needed_figures = ("cycles", "mismatches") + (("errors",) if args.unit == "drain" else ())
        if name.endswith("_lockstep"):
            needed_figures += ("data_skipped", "data_skipped_differ")
        for needed in needed_figures:
            if needed not in figures and not problems:
                problems.append(f"no figure {needed}")
        if problems:
            failures.append(f"{name}: {', '.join(problems)}")
        cycles += figures.get("cycles", 0)
        mismatches += figures.get("mismatches", 0)
        errors += figures.get("errors", 0)
        if name.endswith("_lockstep"):
            sum_points(lockstep_points, run_points)
            skipped += figures.get("data_skipped", 0)
            skipped_differ += figures.get("data_skipped_differ", 0)
            notes.append(f"{name}: cycles {figures.get('cycles', 0)}, windows {figures.get('windows', 0)}, "
                         f"mismatches {figures.get('mismatches', 0)}, wdata and wlast not compared in "
                         f"{figures.get('data_skipped', 0)} cycles with wvalid low in both drains "
                         f"({figures.get('data_skipped_differ', 0)} of them differ), errors {figures.get('errors', 0)}")
        else:
            sum_points(points, run_points)
            extra = ", ".join(f"{key} {value}" for key, value in figures.items()
                              if key not in ("cycles", "data_skipped", "data_skipped_differ"))
            notes.append(f"{name}: cycles {figures.get('cycles', 0)}, {extra}")
        notes += [f"{name}: {line}" for line in reports[:5]]
    if not points:
        failures.append("no point was counted")
    unreached = sorted(name for name, count in points.items() if count == 0)
    for name in sorted(points):
        notes.append(f"point {name} {points[name]}")
    for name in sorted(lockstep_points):
        notes.append(f"point {name} {lockstep_points[name]} (lockstep runs)")
    if unreached:
        failures.append(f"never reached: {', '.join(unreached)}")
    if mismatches:
        failures.append(f"{mismatches} cycles differ from grade 1")
    if errors:
        failures.append(f"{errors} check errors")
    summary = (f"{len(runs)} runs, {cycles:,} cycles, {mismatches} mismatches"
               + (f" ({skipped:,} cycles without a beat skipped for wdata and wlast, {skipped_differ:,} of them "
                  f"differ), {errors} errors" if args.unit == "drain" else "")
               + f", points {len(points) - len(unreached)} of {len(points)}")
    return summary, failures


# Merge: the events of both sides, read back

def record_before(a, b):
    """(tag, channel) a strictly before b, by the sign of the 50-bit modular difference."""
    difference = (((a[0] << 2) | a[1]) - ((b[0] << 2) | b[1])) % (1 << 50)
    return difference >> 49 == 1


class Side:
    def __init__(self):
        self.pushes = defaultdict(list)
        self.merges = []
        self.rows = []
        self.discards = defaultdict(list)
        self.stalls = defaultdict(list)
        self.states = []
        self.faults = []
        self.unknown = []
        self.left = {}

    def state_at(self, cycle):
        index = bisect.bisect_right(self.state_cycles, cycle) - 1
        return self.states[index][1:] if index >= 0 else ("0000", "0000", "0000")


def read_events(path):
    records = defaultdict(dict)
    directed = set()
    sides = [Side(), Side()]
    windows = {"steady": [], "backlog": [], "late": [], "join": [], "drain": []}
    shared = []
    end = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "L":
            records[int(words[1])][int(words[2])] = (int(words[3], 16), words[4] == "1")
        elif kind == "J":
            directed.add((int(words[1]), int(words[2])))
        elif kind == "P":
            sides[int(words[1])].pushes[int(words[2])].append((int(words[3]), int(words[4])))
        elif kind == "M":
            sides[int(words[1])].merges.append(int(words[2]))
        elif kind == "R":
            sides[int(words[1])].rows.append((int(words[2]), int(words[3]), words[4] == "1", int(words[5])))
        elif kind == "D":
            sides[int(words[1])].discards[int(words[2])].append(int(words[3]))
        elif kind == "S":
            sides[int(words[1])].stalls[int(words[2])].append(int(words[3]))
        elif kind == "T":
            sides[int(words[1])].states.append((int(words[2]), words[3], words[4], words[5]))
        elif kind == "F":
            sides[int(words[1])].faults.append(int(words[2]))
        elif kind == "U":
            sides[int(words[1])].unknown.append(f"{words[3]} at cycle {words[2]}")
        elif kind == "Q":
            sides[int(words[1])].left[int(words[2])] = (int(words[3]), int(words[4]))
        elif kind == "X":
            shared.append((int(words[1]), words[2], words[3], words[4], words[5], int(words[6])))
        elif kind == "W":
            windows[words[1]].append([int(word) for word in words[2:]])
        elif kind == "E":
            end = int(words[1])
    for side in sides:
        side.state_cycles = [state[0] for state in side.states]
    return records, directed, sides, windows, shared, end


def bit(word, channel):
    """Channel's bit of a 4-bit value as the bench prints it, channel 3 first."""
    return word[3 - channel] == "1"


def low_borrow(last, record):
    """The join judgement's low half: {tag[23:0], channel} of the last merged pair below the record's."""
    return ((last[0] & 0xFFFFFF) << 2 | last[1]) < ((record[0] & 0xFFFFFF) << 2 | record[1])


def merge_side(records, directed, side, end, failures, label):
    """One side against the specification's merge rules. Returns each merged record's merge cycle."""
    merged_at = {}
    if side.unknown:
        failures.append(f"{label}: unknown values ({side.unknown[0]})")
    if side.faults:
        failures.append(f"{label}: ORDER_FAULT rose {len(side.faults)} times, first at cycle {side.faults[0]}")
    bad = [row for row in side.rows if row[1] < 0 or not row[2]]
    if bad:
        failures.append(f"{label}: {len(bad)} records in the rows differ from any record sent")
    if len(side.rows) > len(side.merges):
        failures.append(f"{label}: {len(side.rows)} records in the rows for {len(side.merges)} merges")
        return merged_at, {}
    unwritten = side.merges[len(side.rows):]
    if unwritten and end is not None and min(unwritten) < end - 40:
        failures.append(f"{label}: {len(unwritten)} merged records never reached a row")

    # Merged stream in (tag, channel) order, each pair strictly after the one before
    stream = []
    for (channel, index, _, _), cycle in zip(side.rows, side.merges):
        if index < 0:
            continue
        tag = records[channel][index][0]
        stream.append((tag, channel, index, cycle))
        merged_at[(channel, index)] = cycle
    inversions = [k for k in range(1, len(stream)) if not record_before(stream[k - 1][:2], stream[k][:2])]
    if inversions:
        k = inversions[0]
        failures.append(f"{label}: {len(inversions)} merged pairs out of (tag, channel) order, first "
                        f"{stream[k - 1][:2]} then {stream[k][:2]} at cycle {stream[k][3]}")

    # Each channel's pops in push order, each discard justified at its pop's cycle.
    # Records merged after the last row write have no identity, so as many more
    # may stay behind in a queue at the end. A queue writes its two entries in
    # turn from core reset, so a record's entry is the parity of its push.
    merge_pops = [entry[3] - 1 for entry in stream]
    fates = {}
    reasons = Counter()
    pop_cycles = {}
    for channel in range(4):
        pops = [(cycle - 1, "merge", index) for (tag, c, index, cycle) in stream if c == channel]
        pops += [(cycle - 1, "discard", None) for cycle in side.discards[channel]]
        pops.sort()
        pop_cycles[channel] = [pop for pop, _, _ in pops]
        pushes = side.pushes[channel]
        if len(pops) > len(pushes):
            failures.append(f"{label}: channel {channel} popped {len(pops)} records of {len(pushes)} pushed")
            continue
        for number, ((pop, kind, index), (pushed, pushed_at)) in enumerate(zip(pops, pushes)):
            if pushed_at >= pop:
                failures.append(f"{label}: channel {channel} record {pushed} left its queue at cycle {pop} "
                                f"before it arrived at {pushed_at}")
                break
            if kind == "merge":
                if index != pushed:
                    failures.append(f"{label}: channel {channel} merged record {index} where its queue held "
                                    f"record {pushed}")
                    break
                fates[(channel, pushed)] = "merged"
                # A joining channel's first merge is a key record
                if bit(side.state_at(pop)[1], channel) and not records[channel][pushed][1]:
                    failures.append(f"{label}: channel {channel} merged delta record {pushed} at cycle {pop} "
                                    f"while joining")
                continue
            part, joining, stalled = side.state_at(pop)
            tag, key = records[channel][pushed]
            if not bit(part, channel) and not bit(stalled, channel):
                reasons["discard, not taking part"] += 1
                fates[(channel, pushed)] = "discarded, not taking part"
                continue
            if bit(joining, channel):
                if not key:
                    reasons["discard at join, delta record"] += 1
                    fates[(channel, pushed)] = "discarded at join"
                    continue
                last = bisect.bisect_left(merge_pops, pop) - 1
                if last >= 0 and not record_before(stream[last][:2], (tag, channel)):
                    reasons["discard at join, behind"] += 1
                    if stream[last][:2] == (tag, channel):
                        reasons["discard at join, repeat of the last merged"] += 1
                    borrow = "with" if low_borrow(stream[last][:2], (tag, channel)) else "without"
                    reasons[f"discard at join, behind {borrow} borrow, channel {channel} entry {number % 2}"] += 1
                    fates[(channel, pushed)] = "discarded at join"
                    continue
            failures.append(f"{label}: channel {channel} record {pushed} (tag {tag:012x}) discarded at cycle {pop} "
                            f"while taking part {part}, joining {joining} and stalled {stalled}, which the "
                            f"specification keeps")
            fates[(channel, pushed)] = "lost"
        left = len(pushes) - len(pops)
        for pushed, _ in pushes[len(pops):]:
            fates[(channel, pushed)] = "queued at the end"
        if left > 2 + len(unwritten):
            failures.append(f"{label}: channel {channel} holds {left} records in a queue of two at the end")

    # Every record sent again at a directed join is behind the last merged pair
    # by the stimulus, so it must be discarded and counted there, never merged
    kept = sorted(key for key in directed if fates.get(key) != "discarded at join")
    if kept:
        channel, index = kept[0]
        failures.append(f"{label}: {len(kept)} of {len(directed)} records sent behind the last merged pair at a "
                        f"directed join were not discarded at the join, first channel {channel} record {index} "
                        f"({fates.get(kept[0], 'never reached its queue')})")
    return merged_at, {"fates": fates, "reasons": reasons, "stream": stream, "pops": pop_cycles}


def pop_model(side, pops, shared, end):
    """Cycles after the first merge in which grade 1 would pop on this side's heads, each with
    whether a taking-part head moved in at the last edge, and the span of cycles modelled.

    The span ends at the first ring_full or flush_req, because the packer's flush hold that
    follows a flush request is not seen at the ports."""
    if not side.merges or not side.states:
        return {}, range(0)
    first_pop = side.merges[0] - 1
    limit = end
    for cycle, _, _, full, flush, _ in shared:
        if full == "1" or flush == "1":
            limit = min(limit, cycle)
            break
    discards = [{cycle - 1 for cycle in side.discards[channel]} for channel in range(4)]
    judged = [set() for _ in range(4)]
    popped = [0] * 4
    holds = {}
    for cycle in range(side.states[0][0], limit):
        part, joining, _ = side.state_at(cycle)
        eligible = True
        new_head = False
        for channel in range(4):
            while popped[channel] < len(pops[channel]) and pops[channel][popped[channel]] < cycle:
                popped[channel] += 1
            pushes = side.pushes[channel]
            head = popped[channel]
            has_head = head < len(pushes) and pushes[head][1] < cycle
            has_next = head + 1 < len(pushes) and pushes[head + 1][1] < cycle
            joins = bit(joining, channel)
            if bit(part, channel):
                eligible &= has_head and (not joins or (head in judged[channel]
                                                         and cycle not in discards[channel]))
                new_head |= has_head and pushes[head][1] == cycle - 1

            # A joining channel judges its head first, then the entry behind it, one a cycle
            if not joins:
                judged[channel] = set()
            elif has_head and head not in judged[channel]:
                judged[channel].add(head)
            elif has_next and head + 1 not in judged[channel]:
                judged[channel].add(head + 1)
        if cycle > first_pop and part != "0000" and eligible:
            holds[cycle] = new_head
    return holds, range(first_pop + 1, limit)


def judge_merge(args, work, runs, notes):
    failures = []
    totals = Counter()
    deltas = Counter()
    steady_deltas = Counter()
    steady_before = Counter()
    steady_after = Counter()
    first_deltas = []
    rates = {0: [], 1: []}
    differences = Counter()
    cycles = 0
    for name, _ in runs:
        text, figures, _, problems, reports = read_run(work, name, "merge done")
        events = work / f"{name}.events"
        if not events.exists() and not problems:
            problems.append("no events file")
        if problems:
            failures.append(f"{name}: {', '.join(problems)}")
            notes += [f"{name}: {line}" for line in reports[:5]]
            continue
        cycles += figures.get("cycles", 0)
        records, directed, sides, windows, shared, end = read_events(events)
        if end is None:
            failures.append(f"{name}: the events file ends early")
            continue
        if len(windows["join"]) != 2 or not directed:
            failures.append(f"{name}: {len(windows['join'])} of 2 rounds of directed joins finished, with "
                            f"{len(directed)} records sent again")
        results = []
        run_failures = []
        for number, side in enumerate(sides):
            label = f"{name} {'grade 1' if number == 0 else 'grade'}"
            results.append(merge_side(records, directed, side, end, run_failures, label))
        failures += run_failures
        if run_failures:
            continue
        (ref_at, ref), (grade_at, grade) = results

        # Both streams hold the common records in the same order
        common = [key for key in (entry[1:3] for entry in ref["stream"]) if key in grade_at]
        grade_common = [key for key in (entry[1:3] for entry in grade["stream"]) if key in ref_at]
        if common != grade_common:
            failures.append(f"{name}: the records merged by both are not in the same order")

        # A record merged by one side alone must be one the other discarded as
        # the specification allows, or one still on its way once no more frames come
        drained = windows["drain"][0][0] if windows["drain"] else end
        for merged, other_at, other, label in ((ref_at, grade_at, grade, "grade"),
                                               (grade_at, ref_at, ref, "grade 1")):
            late = []
            for key, cycle in merged.items():
                if key in other_at:
                    continue
                fate = other["fates"].get(key, "not yet sent at the end")
                differences[f"merged by one side, {fate} by the {label}"] += 1
                if fate == "lost" or (fate in ("queued at the end", "not yet sent at the end") and cycle < drained):
                    late.append((cycle, key, fate))
            if late:
                cycle, key, fate = min(late)
                failures.append(f"{name}: {len(late)} records merged by one side only and not discarded by the "
                                f"{label}, first channel {key[0]} record {key[1]} at cycle {cycle} ({fate})")

        # The grade's first new-head stall: grade 1's pop condition holds on
        # the grade's heads, one of them moved in at the last edge, and the grade
        # pops nothing. The same model must give grade 1's own pops exactly.
        holds, region = pop_model(sides[0], ref["pops"], shared, end)
        pops = {cycle - 1 for cycle in sides[0].merges}
        wrong = [cycle for cycle in region if (cycle in pops) != (cycle in holds)]
        checked = len(region)
        stall = None
        if not checked:
            failures.append(f"{name}: the pop model has no cycle to check between the first merge and the first "
                            f"ring_full or flush_req")
        elif wrong:
            failures.append(f"{name}: the pop model differs from grade 1's merge in {len(wrong)} cycles, "
                            f"first at cycle {wrong[0]}")
        else:
            holds, region = pop_model(sides[1], grade["pops"], shared, end)
            pops = {cycle - 1 for cycle in sides[1].merges}
            stall = next((cycle for cycle in region if holds.get(cycle) and cycle not in pops), None)
            if stall is None and args.expect_delay != 0:
                failures.append(f"{name}: no new-head stall of the grade from its first merge to cycle "
                                f"{region.stop}")
        notes.append(f"{name}: first new-head stall of the grade "
                     f"{'at cycle ' + str(stall) if stall is not None else 'not found'}, pop model equal to "
                     f"grade 1's merge in {checked - len(wrong)} of {checked} cycles")

        # Merge cycle of the grade less grade 1's. In steady traffic it is
        # judged apart before and after the grade's first new-head stall.
        for key in common:
            deltas[grade_at[key] - ref_at[key]] += 1
        for key in common[:8]:
            first_deltas.append(grade_at[key] - ref_at[key])
        for start, stop in windows["steady"]:
            for key in common:
                at = ref_at[key]
                if start <= at <= stop and all(side.state_at(at)[:2] == ("1111", "0000") for side in sides):
                    delay = grade_at[key] - ref_at[key]
                    steady_deltas[delay] += 1
                    if stall is not None and grade_at[key] - 1 > stall:
                        steady_after[delay] += 1
                    else:
                        steady_before[delay] += 1

        # Merges over a backlog: one a cycle from the first after ring_full drops
        for (release,) in windows["backlog"]:
            for number, side in enumerate(sides):
                after = [cycle for cycle in side.merges if cycle > release]
                if not after:
                    rates[number].append(0.0)
                    continue
                first = after[0]
                count = sum(1 for cycle in after if cycle < first + BACKLOG_WINDOW)
                rates[number].append(count / BACKLOG_WINDOW)

        # Points of the stimulus, counted on grade 1's side
        stream = ref["stream"]
        for k in range(1, len(stream)):
            previous, current = stream[k - 1], stream[k]
            if previous[0] == current[0]:
                totals["tie_merged"] += 1
            if previous[1] == current[1] and current[3] == previous[3] + 1:
                totals["one_channel_back_to_back"] += 1
            if previous[0] & 0x1FFF > current[0] & 0x1FFF:
                totals["low_13_bits_wrap"] += 1
            if previous[0] > current[0]:
                totals["tag_wrap_48"] += 1
        for reason, count in ref["reasons"].items():
            totals[reason] += count
        for number, side in enumerate(sides):
            for channel in range(4):
                totals[f"stalls_{'release' if number == 0 else 'grade'}"] += len(side.stalls[channel])
        first_merge = sides[0].merges[0] if sides[0].merges else end
        for (cycle, _, joining, _), (_, _, joining_before, _) in zip(sides[0].states[1:], sides[0].states[:-1]):
            if cycle > first_merge:
                totals["join_after_start"] += sum(1 for c in range(4) if bit(joining, c) and not bit(joining_before, c))
        for (cycle, enable, locked, full, flush, limit), previous in zip(shared[1:], shared[:-1]):
            totals["leave_by_enable"] += sum(1 for c in range(4) if bit(previous[1], c) and not bit(enable, c))
            totals["leave_by_lock"] += sum(1 for c in range(4) if bit(previous[2], c) and not bit(locked, c))
            totals["ring_full_rises"] += int(previous[3] == "0" and full == "1")
            totals["flush_req_rises"] += int(previous[4] == "0" and flush == "1")
        for channel, at in windows["late"]:
            if any(c == channel for (_, c, _, cycle) in stream if cycle > at):
                totals["late_channel_merged"] += 1
        notes.append(f"{name}: cycles {figures.get('cycles', 0)}, merged {len(ref['stream'])} by grade 1 and "
                     f"{len(grade['stream'])} by the grade, records {sum(len(r) for r in records.values())}")

    required = ["tie_merged", "one_channel_back_to_back", "low_13_bits_wrap", "tag_wrap_48", "join_after_start",
                "leave_by_enable", "leave_by_lock", "stalls_release", "stalls_grade", "ring_full_rises",
                "flush_req_rises", "late_channel_merged", "discard, not taking part",
                "discard at join, delta record", "discard at join, behind",
                "discard at join, repeat of the last merged"]
    required += [f"discard at join, behind {borrow} borrow, channel {channel} entry {entry}"
                 for borrow in ("with", "without") for channel in range(4) for entry in range(2)]
    for name in required:
        notes.append(f"point {name.replace(', ', '_').replace(' ', '_')} {totals[name]}")
    unreached = [name for name in required if totals[name] == 0]
    if unreached:
        failures.append(f"never reached: {', '.join(unreached)}")
    for reason, count in sorted(differences.items()):
        notes.append(f"difference: {reason}: {count}")

    total = sum(deltas.values())
    near = ", ".join(f"{value:+d}: {deltas[value]}" for value in range(-2, 4))
    delta_text = (f"{total} records, {near}, other {total - sum(deltas[value] for value in range(-2, 4))}, "
                  f"from {min(deltas, default=0):+d} to {max(deltas, default=0):+d}")
    def counts(delays):
        if not delays:
            return "none"
        shown = sorted(delays) if len(delays) <= 6 else sorted(value for value, _ in delays.most_common(4))
        text = ", ".join(f"{value:+d}: {delays[value]}" for value in shown)
        rest = sum(delays.values()) - sum(delays[value] for value in shown)
        if rest:
            text += f", {rest} more from {min(delays):+d} to {max(delays):+d}"
        return text

    steady_text = counts(steady_deltas)
    notes.append(f"merge cycle of the grade less grade 1, every record merged by both: {delta_text}")
    notes.append(f"the same in steady traffic, every channel in step: {steady_text}")
    notes.append(f"of them before the grade's first new-head stall: {counts(steady_before)}, "
                 f"after it: {counts(steady_after)}")
    notes.append(f"the same for the first records after core reset: {' '.join(f'{d:+d}' for d in first_deltas)}")
    allowed_before = {0, args.expect_delay}
    if not steady_deltas:
        failures.append("no record was merged in steady traffic")
    elif not steady_after and args.expect_delay != 0:
        failures.append("no record was merged in steady traffic after the grade's first new-head stall")
    others = sum(count for delay, count in steady_after.items() if delay != args.expect_delay)
    if others:
        failures.append(f"in steady traffic after the grade's first new-head stall the grade merged {others} records "
                        f"at another delay than {args.expect_delay:+d} core cycle")
    others = sum(count for delay, count in steady_before.items() if delay not in allowed_before)
    if others:
        failures.append(f"in steady traffic before the grade's first new-head stall the grade merged {others} records "
                        f"at another delay than {' or '.join(f'{delay:+d}' for delay in sorted(allowed_before))} "
                        f"core cycle")
    for number, label in ((0, "grade 1"), (1, "grade")):
        if not rates[number]:
            failures.append(f"no backlog was measured for the {label}")
            continue
        notes.append(f"merge rate over a backlog, {label}: lowest {min(rates[number]):.3f} records a cycle in "
                     f"{len(rates[number])} windows of {BACKLOG_WINDOW} cycles")
        if min(rates[number]) < 1.0:
            failures.append(f"the {label} merged {min(rates[number]):.3f} records a cycle over a backlog")
    summary = (f"{len(runs)} runs, {cycles:,} cycles, steady delay before the first new-head stall "
               f"{counts(steady_before)}, after it {counts(steady_after)}, "
               f"backlog rate {min(rates[1]) if rates[1] else 0:.3f}")
    return summary, failures


def judge(args):
    work = Path(args.work)
    notes = []
    runs_file = work / "runs.txt"
    if not runs_file.exists():
        plan = work / "prepare.log"
        reason = plan.read_text().strip() if plan.exists() else "no plan was written"
        summary, failures = "no run", [reason or "no plan was written"]
    else:
        runs = [line.split(maxsplit=1) for line in runs_file.read_text().splitlines() if line.strip()]
        if args.unit == "merge":
            summary, failures = judge_merge(args, work, runs, notes)
        else:
            summary, failures = judge_lockstep(args, work, runs, f"{'ring lockstep' if args.unit == 'ring' else 'drain'} done",
                                               notes)
    verdict = "FAIL" if failures else "PASS"
    line = f"grade2-test-{args.unit}: {summary}  {verdict}"
    report = [f"note {note}" for note in notes] + [f"failure {failure}" for failure in failures] + [line]
    (work / "report.txt").write_text("\n".join(report) + "\n")
    for text in report[:-1]:
        if args.verbose or not text.startswith("note point "):
            print(text)
    print(line)
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    plan = sub.add_parser("prepare")
    plan.add_argument("--unit", choices=sorted(UNITS), required=True)
    plan.add_argument("--base", required=True, help="grade 1's RTL")
    plan.add_argument("--grade", required=True, help="folder of the grade's modules")
    plan.add_argument("--bench-dir", default=str(Path(__file__).parent))
    plan.add_argument("--models", nargs="*", default=[])
    plan.add_argument("--work", required=True)
    plan.add_argument("--seeds", default="1 2 3 4")
    plan.add_argument("--cycles", type=int, default=1000000)
    plan.add_argument("--polite", type=int, default=0, help="drain: the last runs with a polite slave, in lockstep")
    plan.add_argument("--late", type=int, default=0, help="merge: the first runs with a channel that starts late")
    verdict = sub.add_parser("judge")
    verdict.add_argument("--unit", choices=sorted(UNITS), required=True)
    verdict.add_argument("--work", required=True)
    verdict.add_argument("--expect-delay", type=int, default=1,
                         help="merge: core cycles the grade merges after grade 1 in steady traffic")
    verdict.add_argument("--verbose", action="store_true")
    args = parser.parse_args()
    if args.command == "prepare":
        Path(args.work).mkdir(parents=True, exist_ok=True)
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
