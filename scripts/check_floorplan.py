#!/usr/bin/env python3
"""Holds a placed level and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Targets of the specification, by level
TARGETS = {
    "mogote_chan": {
        "utilization": 54.0,
        "max_layer": "M6",
        "scan_chains": 4,
        "sides": [
            ("pcs_*", "west", None),
            ("clk_lnk", "west", None),
            ("rst_lnk_n", "west", None),
            ("rec_*", "east", "south"),
        ],
        "orientations": [],
    },
    "mogote_tag": {
        "utilization": 52.0,
        "max_layer": "M7",
        "scan_chains": 20,
        "sides": [
            ("pcs*", "west", None),
            ("m_axi_*", "east", None),
            ("trig_in*", "north", None),
            ("s_axil_*", "north", None),
        ],
        "orientations": [
            ("*u_bank0_*", "MY"),
            ("*u_bank1_*", "R0"),
            ("u_chan0", "R0"),
            ("u_chan1", "R0"),
            ("u_chan2", "MX"),
            ("u_chan3", "MX"),
        ],
    },
}

EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
PHYSICAL_ONLY = ("FILLER", "DECAP")


def read_settings(path):
    """Plain NAME = value lines of a make include, with continued lines joined."""
    settings = {}
    text = Path(path).read_text().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = " ".join(match.group(2).split())
    return settings


def read_lefs(paths):
    """Cell sizes and pin directions and uses, and the order of routing layers."""
    macros = {}
    layers = []
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and len(words) > 1:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING" and layer not in layers:
                layers.append(layer)
            elif words[0] == "MACRO":
                macro = {"size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
                layer = None
            elif macro is not None and words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif macro is not None and words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
    return macros, layers


def statements(section):
    """The '- ... ;' statements of a DEF section, as lists of words."""
    text = " ".join(section)
    for statement in text.split(";"):
        words = statement.split()
        if words and words[0] == "-":
            yield words[1:]


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "routed_layers": set()}
    sections = {}
    current = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "DIEAREA":
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:4]
        elif words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "ROW":
            design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
        elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES") and current is None:
            current = words[0]
            sections[current] = []
        elif current and words[:2] == ["END", current]:
            current = None
        elif current:
            sections[current].append(line)

    for words in statements(sections.get("COMPONENTS", [])):
        name = words[0].replace("\\", "")
        orient = None
        location = None
        if "PLACED" in words or "FIXED" in words:
            index = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            location = (int(words[index + 2]), int(words[index + 3]))
            orient = words[index + 5]
        design["components"][name] = {"master": words[1], "location": location, "orient": orient}

    for words in statements(sections.get("PINS", [])):
        pin = {"layers": set(), "location": None, "use": "SIGNAL", "direction": "INPUT"}
        for index, word in enumerate(words):
            if word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].add(words[index + 1])
                if "shape" not in pin:
                    pin["shape"] = [int(value) for value in words[index + 3:index + 9] if value.lstrip("-").isdigit()]
            elif word in ("PLACED", "FIXED"):
                pin["location"] = (int(words[index + 2]), int(words[index + 3]))
            elif word == "USE":
                pin["use"] = words[index + 1]
        design["pins"][words[0].replace("\\", "")] = pin

    for words in statements(sections.get("NETS", [])):
        connections = []
        text = " ".join(words[1:])
        # Connections come before the first property; the wiring's points after it look alike
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", re.split(r"\s\+\s", text, maxsplit=1)[0]):
            connections.append((inst.replace("\\", ""), pin.replace("\\", "")))
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", text):
            design["routed_layers"].add(layer)
        design["nets"][words[0].replace("\\", "")] = connections

    for words in statements(sections.get("SPECIALNETS", [])):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", " ".join(words)):
            design["routed_layers"].add(layer)

    for words in statements(sections.get("BLOCKAGES", [])):
        if words[0] != "PLACEMENT":
            continue
        density = float(words[words.index("PARTIAL") + 1]) if "PARTIAL" in words else 100.0
        numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(words[words.index("RECT") + 1:]))]
        design["blockages"].append((density, numbers[:4]))
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, what, detail=""):
        (self.passes if condition else self.failures).append(what + (f": {detail}" if detail else ""))


def core_box(design):
    rows = design["rows"]
    if not rows:
        return None
    x_low = min(row[0] for row in rows)
    y_low = min(row[1] for row in rows)
    x_high = max(row[0] + row[2] * row[3] for row in rows)
    y_high = max(row[1] for row in rows) + (rows[1][1] - rows[0][1] if len(rows) > 1 else 0)
    return x_low, y_low, x_high, y_high


def check_utilization(check, design, macros, level, target, settings):
    dbu = design["dbu"]
    x_low, y_low, x_high, y_high = core_box(design)
    core_area = (x_high - x_low) * (y_high - y_low) / dbu / dbu
    area = 0.0
    missing = set()
    for component in design["components"].values():
        master = component["master"]
        if master.startswith(PHYSICAL_ONLY):
            continue
        if master not in macros:
            missing.add(master)
            continue
        width, height = macros[master]["size"]
        area += width * height
    check.expect(not missing, "every cell has a LEF size", ", ".join(sorted(missing)[:5]))
    utilization = 100.0 * area / core_area
    check.expect(abs(utilization - target) <= 1.0, f"utilization {utilization:.2f}% within a point of {target}%")
    setting = float(settings.get("CORE_UTILIZATION", "nan"))
    check.expect(setting == target, f"CORE_UTILIZATION setting {setting} equals the {level} target {target}")


def side_of(design, pin):
    """The die edge that a pin's shape touches, and its place along that edge."""
    x_low, y_low, x_high, y_high = design["die"]
    x, y = pin["location"]
    shape_x_low, shape_y_low, shape_x_high, shape_y_high = pin["shape"]
    if x + shape_x_low == x_low:
        return "west", (y - y_low) / (y_high - y_low)
    if x + shape_x_high == x_high:
        return "east", (y - y_low) / (y_high - y_low)
    if y + shape_y_low == y_low:
        return "south", (x - x_low) / (x_high - x_low)
    if y + shape_y_high == y_high:
        return "north", (x - x_low) / (x_high - x_low)
    return "inside", 0.0


def check_pins(check, design, targets, settings):
    signal_pins = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal_pins.items() if pin["location"] is None]
    check.expect(not unplaced, "every signal pin is placed", ", ".join(unplaced[:5]))

    for pattern, side, half in targets["sides"]:
        names = [name for name in signal_pins if fnmatch.fnmatchcase(name, pattern)]
        wrong = []
        for name in names:
            location = signal_pins[name]["location"]
            if location is None:
                continue
            edge, share = side_of(design, signal_pins[name])
            if edge != side or (half == "south" and share > 0.5) or (half == "north" and share < 0.5):
                wrong.append(f"{name} on {edge} at {share:.2f}")
        where = side + (f", {half} half" if half else "")
        check.expect(names and not wrong, f"{len(names)} pins {pattern} on the {where} edge",
                     "; ".join(wrong[:5]) if names else "no such pin")

    # Every pin also keeps to the region that the settings give it
    outside = []
    for region in settings.get("PIN_REGIONS", "").split():
        edge, stretch, patterns = region.split(":")
        low, high = (float(value) for value in stretch.split("-"))
        for name, pin in signal_pins.items():
            if pin["location"] is None or not any(fnmatch.fnmatchcase(name, p) for p in patterns.split(",")):
                continue
            side, share = side_of(design, pin)
            if side != EDGES[edge] or not low - 0.01 <= share <= high + 0.01:
                outside.append(f"{name} on {side} at {share:.2f}")
    check.expect(not outside, "every pin lies in its region of PIN_REGIONS", "; ".join(outside[:5]))


def check_keepouts(check, design, macros, settings):
    keepouts = settings.get("KEEPOUTS", "").split()
    dbu = design["dbu"]
    x_low, y_low, x_high, y_high = design["die"]
    core = core_box(design)
    tap = macros.get(settings.get("TAP_CELL_NAME", ""), {"size": (1.0, 0.0)})["size"][0]
    found = list(design["blockages"])
    check.expect(len(found) == len(keepouts), f"{len(keepouts)} keep-outs in the settings, {len(found)} in the layout")
    tolerance = dbu * max(tap, 0.5)
    for keepout in keepouts:
        edge, stretch, depth, density = keepout.split(":")
        low, high = (float(value) for value in stretch.split("-"))
        depth = float(depth) * dbu
        span = (y_high - y_low) if edge in ("left", "right") else (x_high - x_low)
        origin = y_low if edge in ("left", "right") else x_low
        matched = False
        for blockage_density, (bx_low, by_low, bx_high, by_high) in found:
            if abs(blockage_density - float(density)) > 0.5:
                continue
            if edge in ("left", "right"):
                inner = bx_low if edge == "right" else bx_high
                outer = bx_high if edge == "right" else bx_low
                edge_x = core[2] if edge == "right" else core[0]
                along = (by_low, by_high)
                touches = abs(outer - edge_x) <= tolerance
                deep = abs(abs(outer - inner) - depth) <= tolerance
            else:
                outer = by_high if edge == "top" else by_low
                edge_y = core[3] if edge == "top" else core[1]
                along = (bx_low, bx_high)
                touches = abs(outer - edge_y) <= tolerance
                deep = abs(abs(by_high - by_low) - depth) <= tolerance
            placed = abs(along[0] - (origin + low * span)) <= tolerance and \
                abs(along[1] - (origin + high * span)) <= tolerance
            matched = matched or (touches and deep and placed)
        check.expect(matched, f"keep-out {keepout} is in the layout")


# DEF names the orientations by compass, the targets as LEF does
LEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
              "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}


def check_orientations(check, design, targets):
    for pattern, orient in targets["orientations"]:
        names = [name for name in design["components"] if fnmatch.fnmatchcase(name, pattern)]
        placed = {name: LEF_ORIENT.get(design["components"][name]["orient"], design["components"][name]["orient"])
                  for name in names}
        wrong = [f"{name} {placed[name]}" for name in names if placed[name] != orient]
        check.expect(names and not wrong, f"{len(names)} macros {pattern} in {orient}",
                     "; ".join(wrong[:4]) if names else "no such macro")


def pin_info(macros, design, inst, pin):
    master = design["components"][inst]["master"]
    return macros.get(master, {"pins": {}})["pins"].get(pin, {"direction": "INPUT", "use": "SIGNAL"})


def check_scan(check, design, macros, targets, settings):
    loads = {}
    drivers = {}
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port_drives = design["pins"].get(pin, {}).get("direction") == "INPUT"
                (drivers if port_drives else loads).setdefault(net, []).append((inst, pin))
                continue
            info = pin_info(macros, design, inst, pin)
            (drivers if info["direction"] == "OUTPUT" else loads).setdefault(net, []).append((inst, pin))

    def master_of(inst):
        return macros.get(design["components"][inst]["master"], {"pins": {}})

    def outputs(inst):
        return [pin for pin, info in master_of(inst)["pins"].items()
                if info["direction"] == "OUTPUT" and (inst, pin) in net_of]

    def is_partition(inst):
        return fnmatch.fnmatchcase(design["components"][inst]["master"], settings.get("PARTITION", "") or "-")

    def is_repeater(inst):
        # A buffer or inverter that repair put on the chain: one connected signal input, one output
        pins = master_of(inst)["pins"]
        inputs = [pin for pin, info in pins.items() if info["direction"] == "INPUT" and info["use"] == "SIGNAL"
                  and (inst, pin) in net_of]
        return len(inputs) == 1 and len(outputs(inst)) == 1 and not any(
            info["use"] == "CLOCK" for info in pins.values())

    def step(net, depth=0):
        """The next chain element from a net: a flop's SI, a partition's scan input, or a scan output."""
        ends = loads.get(net, [])
        for inst, pin in ends:
            if pin == "SI":
                return ("flop", inst, pin)
        for inst, pin in ends:
            if inst != "PIN" and is_partition(inst) and pin.startswith("scan_in"):
                return ("partition", inst, pin)
        for inst, pin in ends:
            if inst == "PIN" and pin.startswith("scan_out"):
                return ("end", inst, pin)
        if depth < 64:
            for inst, pin in ends:
                if inst != "PIN" and is_repeater(inst):
                    found = step(net_of[(inst, outputs(inst)[0])], depth + 1)
                    if found:
                        return found
        return None

    def clock_root(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            for driver, pin in drivers.get(net, []):
                if driver == "PIN":
                    return pin
                master = master_of(driver)
                clocks = [p for p, info in master["pins"].items() if info["use"] == "CLOCK" and (driver, p) in net_of]
                inputs = [p for p, info in master["pins"].items()
                          if info["direction"] == "INPUT" and info["use"] == "SIGNAL" and (driver, p) in net_of]
                following = clocks or (inputs if len(inputs) == 1 else [])
                if not following:
                    return None
                net = net_of[(driver, following[0])]
                break
            else:
                return None
        return None

    expected = targets["scan_chains"]
    setting = int(settings.get("SCAN_CHAINS", "0"))
    check.expect(setting == expected, f"SCAN_CHAINS setting {setting} equals the target {expected}")
    no_end = settings.get("SCAN_NO_END", "")
    chains = 0
    for index in range(expected):
        port = f"scan_in[{index}]"
        net = net_of.get(("PIN", port))
        flops = []
        through = []
        seen = set()
        end_port = None
        while net is not None and net not in seen:
            seen.add(net)
            found = step(net)
            if found is None:
                break
            kind, inst, pin = found
            if kind == "end":
                end_port = pin
                break
            if kind == "flop":
                flops.append(inst)
                outs = outputs(inst)
                net = net_of[(inst, outs[0])] if outs else None
            else:
                through.append(inst)
                net = net_of.get((inst, pin.replace("scan_in", "scan_out")))
        if end_port is None or not (flops or through):
            check.expect(False, f"chain {index} runs from {port} to a scan output",
                         f"stops after {len(flops)} flops and {len(through)} partitions")
            continue
        chains += 1
        where = f"{len(flops)} flops" + (f" and {', '.join(through)}" if through else "")
        if flops:
            roots = {clock_root(flop) for flop in flops}
            check.expect(len(roots) == 1 and None not in roots,
                         f"chain {index} ({where}, {port} to {end_port}) stays in one clock tree",
                         ", ".join(sorted(str(root) for root in roots)))
            if no_end:
                check.expect(not fnmatch.fnmatchcase(flops[-1], no_end),
                             f"chain {index} does not end on a synchronizer first stage", flops[-1])
        else:
            check.expect(True, f"chain {index} ({where}, {port} to {end_port}) runs through its partition")
    check.expect(chains == expected, f"{chains} of {expected} scan chains found")


def check_layers(check, design, layers, targets, settings):
    target = targets["max_layer"]
    setting = settings.get("MAX_ROUTING_LAYER")
    check.expect(setting == target, f"MAX_ROUTING_LAYER setting {setting} equals the target {target}")
    if target not in layers:
        check.expect(False, f"layer {target} is in the technology LEF")
        return
    highest = layers.index(target)
    above = sorted({layer for pin in design["pins"].values() for layer in pin["layers"]
                    if layer in layers and layers.index(layer) > highest} |
                   {layer for layer in design["routed_layers"] if layer in layers and layers.index(layer) > highest})
    check.expect(not above, f"no pin or wire above {target}", ", ".join(above))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--tap-cell", default="")
    args = parser.parse_args()

    targets = TARGETS[args.level]
    settings = read_settings(args.config)
    settings["TAP_CELL_NAME"] = args.tap_cell
    macros, layers = read_lefs(args.lef)
    design = read_def(args.def_file)

    check = Check()
    check_utilization(check, design, macros, args.level, targets["utilization"], settings)
    check_pins(check, design, targets, settings)
    check_keepouts(check, design, macros, settings)
    check_orientations(check, design, targets)
    check_scan(check, design, macros, targets, settings)
    check_layers(check, design, layers, targets, settings)

    for line in check.passes:
        print(f"pass  {line}")
    for line in check.failures:
        print(f"FAIL  {line}")
    print(f"check_floorplan {args.level}: {len(check.passes)} passed, {len(check.failures)} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
