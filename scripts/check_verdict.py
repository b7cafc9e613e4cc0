#!/usr/bin/env python3
"""Judges the figures of one check against the specification's limits and writes its report."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("SS", "TT", "FF")

# Each rule: figure pattern, comparison, limit, how many figures must match it
RULES = {
    ("hold", "mogote_chan"): [
        (r"hold_share_pct", "<", 8.0, 1),
        (r"clock_tree_built_(func|shift)_TT", "==", 1, 2),
        (r"unannotated_loaded_drivers_(func|shift)_TT", "==", 0, 2),
        (r"hold_wns_ps_(func|shift)_TT", ">=", 0.0, 2),
    ],
    ("hold", "mogote_tag"): [
        (r"hold_share_pct", "<", 10.0, 1),
        (r"clock_tree_built_(func|shift)_TT", "==", 1, 2),
        (r"unannotated_loaded_drivers_(func|shift)_TT", "==", 0, 2),
        (r"hold_wns_ps_(func|shift)_TT", ">=", 0.0, 2),
    ],
    ("slvt", "*"): [
        (r"slvt_share_pct", "<=", 35.0, 1),
    ],
    ("clocks", "mogote_chan"): [
        (r"unannotated_loaded_drivers_func_(SS|TT|FF)", "==", 0, 3),
        (r"skew_ps_(clk_lnk|clk_core)_(SS|TT|FF)", "<=", 80.0, 6),
        (r"insertion_ps_(clk_lnk|clk_core)_(SS|TT|FF)", "<=", 350.0, 6),
    ],
    ("clocks", "mogote_tag"): [
        (r"unannotated_loaded_drivers_func_(SS|TT|FF)", "==", 0, 3),
        (r"skew_ps_(clk_core|clk_cfg)_(SS|TT|FF)", "<=", 80.0, 6),
        (r"skew_ps_clk_lnk[0-3]_(SS|TT|FF)", "<=", 80.0, 12),
        (r"insertion_ps_clk_core_(SS|TT|FF)", "<=", 595.0, 3),
        (r"partition_insertion_ps_clk_core_(SS|TT|FF)", "<=", 350.0, 3),
        (r"hierarchy_skew_ps_clk_core_(SS|TT|FF)", "<=", 100.0, 3),
    ],
    ("gray", "mogote_chan"): [
        (r"clock_tree_built_func_(SS|TT|FF)", "==", 1, 3),
        (r"unannotated_loaded_drivers_func_(SS|TT|FF)", "==", 0, 3),
        (r"gray_skew_ps_(wr_ptr|rd_ptr)_(SS|TT|FF)", "<", 470.0, 6),
    ],
    # The one limit of speed grade 2 that differs from grade 1's. The grade's levels take the others
    # from grade 1's levels (--rules).
    ("gray", "mogote_chan_grade2"): [
        (r"clock_tree_built_func_(SS|TT|FF)", "==", 1, 3),
        (r"unannotated_loaded_drivers_func_(SS|TT|FF)", "==", 0, 3),
        (r"gray_skew_ps_(wr_ptr|rd_ptr)_(SS|TT|FF)", "<", 442.0, 6),
    ],
    ("geometry", "mogote_chan"): [
        (r"utilization_pct", "within", (53.0, 55.0), 1),
        (r"core_aspect", "within", (2.45, 2.55), 1),
        (r"wires_above_top_layer", "==", 0, 1),
    ],
    ("geometry", "mogote_tag"): [
        (r"utilization_pct", "within", (51.0, 53.0), 1),
        (r"partitions_long_side_east", "==", 4, 1),
        (r"channel_um_\d", "within", (0.0, 12.0), 3),
        (r"wires_above_top_layer", "==", 0, 1),
    ],
    ("flat", "mogote_tag"): [
        (r"clock_tree_built_(func|shift)_(SS|TT|FF)", "==", 1, 6),
        (r"unannotated_loaded_drivers_(func|shift)_(SS|TT|FF)", "==", 0, 6),
        (r"setup_wns_ps_(func|shift)_SS", ">=", 0.0, 2),
        (r"hold_wns_ps_(func|shift)_(FF|TT)", ">=", 0.0, 4),
    ],
    ("scan", "mogote_chan"): [
        (r"chains_passed", "==", 4, 1),
        (r"unchained_flops", "==", 0, 1),
        (r"scan_en_low_edges", "==", 0, 1),
    ],
    ("scan", "mogote_tag"): [
        (r"chains_passed", "==", 20, 1),
        (r"unchained_flops", "==", 0, 1),
        (r"scan_en_low_edges", "==", 0, 1),
        (r"xoff_checked_edges", ">=", 1, 1),
        (r"xoff_low_edges", "==", 0, 1),
    ],
    ("xcheck", "mogote_tag"): [
        (r"unknown_outputs", "==", 0, 1),
        (r"outputs_checked", ">=", 1, 1),
    ],
    ("latency", "mogote_tag"): [
        (r"xoff_latency_lnk_\w+", "<=", 4, 1),
        (r"trigger_freeze_core_\w+", "<=", 4, 1),
        (r"(xoff|trigger)_unmeasured_runs", "==", 0, 2),
        (r"runs_failed", "==", 0, 1),
        (r"runs_checked", ">=", 1, 1),
    ],
    ("flush", "mogote_tag"): [
        (r"backlog_during_flush_cycles", "==", 0, 1),
        (r"flushes_after_power_up", ">=", 1, 1),
        (r"lock_after_core_reset_cycles", "==", 0, 1),
        (r"core_releases_after_power_up", ">=", 1, 1),
        (r"runs_without_flush", "==", 0, 1),
        (r"runs_failed", "==", 0, 1),
        (r"runs_checked", ">=", 1, 1),
    ],
}

# Hand-off read-back: the Liberty's port slack may differ from the full netlist's by the
# tolerance that the flow document derives, in ps
HANDOFF_TOLERANCE_PS = 5.0
HANDOFF_COMMON = [
    (r"handoff_files_missing", "==", 0, 1),
    (r"manifest_mismatches", "==", 0, 1),
    (r"stale_sources", "==", 0, 1),
    (r"liberty_named_(SS|TT|FF)", "==", 1, 3),
    (r"gds_top_cells", "==", 1, 1),
    (r"gds_outline_diff_um", "<=", 0.0005, 1),
    (r"link_unresolved_(func|shift)_(SS|TT|FF)", "==", 0, 6),
    (r"constraints_read_(func|shift)_(SS|TT|FF)", "==", 1, 6),
    (r"unannotated_loaded_drivers_(func|shift|full)_(SS|TT|FF)", "==", 0, 9),
    (r"layout_unresolved", "==", 0, 1),
    (r"lef_class_block", "==", 1, 1),
    (r"lef_pins_(missing|extra|without_shapes)", "==", 0, 3),
    (r"lef_(power|ground)_pins", "==", 1, 2),
    (r"lef_obstruction_layers", ">=", 1, 1),
    (r"port_path_mismatch_\S+", "==", 0, 0),
]
RULES[("handoff", "mogote_chan")] = HANDOFF_COMMON + [
    (r"port_slack_diff_ps_\S+", "within", (-HANDOFF_TOLERANCE_PS, HANDOFF_TOLERANCE_PS), 135),
]
RULES[("handoff", "mogote_tag")] = HANDOFF_COMMON + [
    (r"liberty_estimate_note_(SS|TT|FF)", "==", 1, 3),
    (r"gds_partition_instances", "==", 4, 1),
    (r"port_slack_diff_ps_\S+", "within", (-HANDOFF_TOLERANCE_PS, HANDOFF_TOLERANCE_PS), 402),
]

# Latencies whose margin, the limit less the worst figure, the report states: pattern, name, unit
MARGINS = {
    "latency": [(r"xoff_latency_lnk_\w+", "XOFF", "link clocks"),
                (r"trigger_freeze_core_\w+", "trigger to freeze", "core cycles")],
}

PRECONDITIONS = ("clock_tree_built", "unannotated", "handoff_files", "manifest", "stale", "liberty_", "gds_",
                 "link_", "constraints_read", "layout_", "lef_")


def holds(value, op, limit):
    if op == "<":
        return value < limit
    if op == "<=":
        return value <= limit
    if op == ">=":
        return value >= limit
    if op == "==":
        return value == limit
    low, high = limit
    return low <= value <= high


def bound(op, limit):
    if op == "within":
        return f"{limit[0]:g} to {limit[1]:g}"
    return f"{op} {limit:g}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--rules", help="judge by the limits of this level")
    parser.add_argument("--report", required=True)
    parser.add_argument("figures", nargs="+")
    args = parser.parse_args()

    # A level's own limits stand before those of the level that it is judged by
    rules = (RULES.get((args.check, args.level)) or RULES.get((args.check, args.rules or args.level)) or
             RULES.get((args.check, "*")))
    if rules is None:
        print(f"check-{args.check} {args.level}: no limits for this level  FAIL")
        return 1

    figures = {}
    notes = []
    errors = []
    for path in args.figures:
        if not Path(path).exists():
            errors.append(f"{path} was not written")
            continue
        for line in Path(path).read_text().splitlines():
            words = line.split(maxsplit=2)
            if not words:
                continue
            if words[0] == "figure" and len(words) == 3:
                try:
                    figures[words[1]] = float(words[2])
                except ValueError:
                    errors.append(f"{path}: figure {words[1]} is not a number: {words[2]}")
            elif words[0] == "note":
                notes.append(line[5:])
            elif words[0] == "error":
                errors.append(line[6:])
            else:
                errors.append(f"{path}: unparsed line: {line}")

    lines = []
    failed = bool(errors)
    worst = []
    for pattern, op, limit, count in rules:
        matched = sorted(name for name in figures if re.fullmatch(pattern, name))
        if len(matched) < count:
            errors.append(f"{count} figures {pattern} expected, {len(matched)} found")
            failed = True
        bad = []
        for name in matched:
            ok = holds(figures[name], op, limit)
            lines.append(f"{name:44s} {figures[name]:12g}   limit {bound(op, limit):14s} {'pass' if ok else 'FAIL'}")
            if not ok:
                bad.append(name)
        failed = failed or bool(bad)
        # A clock tree, annotated nets and readable views are preconditions, named on the summary
        # only when they fail
        if matched and (bad or not pattern.startswith(PRECONDITIONS)):
            # The figure closest to its limit stands for the rule on the summary line
            if op in ("<", "<="):
                pick = max(matched, key=lambda name: figures[name])
            elif op == ">=":
                pick = min(matched, key=lambda name: figures[name])
            elif op == "within":
                pick = min(matched, key=lambda name: min(figures[name] - limit[0], limit[1] - figures[name]))
            else:
                pick = bad[0] if bad else matched[0]
            worst.append(f"{pick} {figures[pick]:g}")

    margins = []
    for pattern, name, unit in MARGINS.get(args.check, []):
        limit = next(rule[2] for rule in rules if rule[0] == pattern)
        matched = [figure for figure in figures if re.fullmatch(pattern, figure)]
        if not matched:
            margins.append(f"margin {name}: nothing measured, limit {limit:g} {unit}")
            continue
        pick = max(matched, key=lambda figure: figures[figure])
        margins.append(f"margin {name}: worst {figures[pick]:g} {unit} ({pick}) against the limit of {limit:g}, "
                       f"margin {limit - figures[pick]:g}")

    verdict = "FAIL" if failed else "PASS"
    report = [f"check-{args.check} {args.level}", ""]
    report += [f"note  {note}" for note in notes]
    report += [""] + lines + [""]
    report += margins + ([""] if margins else [])
    report += [f"error {error}" for error in errors]
    report += [f"verdict {verdict}"]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(report) + "\n")

    summary = ", ".join(worst) if worst else "; ".join(errors[:2])
    if errors and worst:
        summary += "; " + errors[0]
    print(f"check-{args.check} {args.level}: {summary}  {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
