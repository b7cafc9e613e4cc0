#!/usr/bin/env python3
"""Bad copies of a level's layout or RTL, each made to break one target check."""

import argparse
import re
import shutil
import sys
from pathlib import Path


def hold_list(args):
    # Every buffer and inverter claimed as a hold cell: far over either level's share
    names = []
    for line in Path(args.source).read_text().splitlines():
        match = re.match(r"^\s*-\s+(\S+)\s+((BUF|INV)\w+)\s", line)
        if match:
            names.append(f"{match.group(1)} {match.group(2)}")
    Path(args.out).write_text("\n".join(names) + "\n")


def slvt(args):
    # Every regular-Vt cell turned into its SLVT twin
    text = Path(args.source).read_text()
    head, body = text.split("\nCOMPONENTS ", 1)
    body, tail = body.split("\nEND COMPONENTS", 1)
    body = re.sub(r"(_ASAP7_75t_)R(\s)", r"\1SL\2", body)
    Path(args.out).write_text(head + "\nCOMPONENTS " + body + "\nEND COMPONENTS" + tail)


def move(args):
    # One component moved by (dx, dy) um, the rest of the layout unchanged
    dbu = None
    lines = Path(args.source).read_text().splitlines()
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        words = line.split()
        if len(words) > 2 and words[0] == "-" and words[1].replace("\\", "") == args.component:
            match = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            x = int(match.group(2)) + round(args.dx * dbu)
            y = int(match.group(3)) + round(args.dy * dbu)
            lines[index] = line[:match.start()] + f"{match.group(1)} ( {x} {y} )" + line[match.end():]
            break
    else:
        sys.exit(f"no component {args.component} in {args.source}")
    Path(args.out).write_text("\n".join(lines) + "\n")


def delay(args):
    # A chain of buffers put in front of one pin, all at that pin's cell
    text = Path(args.source).read_text()
    pin = args.pin
    component = args.component
    escaped = re.escape(component.replace("[", "\\[").replace("]", "\\]"))
    place = re.search(r"^\s*- " + escaped + r" \S+ \+ PLACED \( (-?\d+) (-?\d+) \) (\S+) ;", text, re.MULTILINE)
    if place is None:
        sys.exit(f"no component {component} in {args.source}")
    connection = re.compile(r"\( " + escaped + r" " + re.escape(pin) + r" \)")
    if not connection.search(text):
        sys.exit(f"no connection to {component} {pin}")

    names = [f"case_delay{index}" for index in range(args.count)]
    cells = "".join(f"    - {name} {args.cell} + PLACED ( {place.group(1)} {place.group(2)} ) {place.group(3)} ;\n"
                    for name in names)
    nets = "".join(f"    - case_delay_net{index} ( {names[index]} Y ) ( "
                   + (f"{names[index + 1]} A" if index + 1 < args.count else f"{component.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {pin}")
                   + " ) + USE SIGNAL ;\n" for index in range(args.count))
    text = connection.sub(f"( {names[0]} A )", text, count=1)
    text = re.sub(r"^COMPONENTS (\d+) ;\n", lambda m: f"COMPONENTS {int(m.group(1)) + args.count} ;\n" + cells,
                  text, count=1, flags=re.MULTILINE)
    text = re.sub(r"^NETS (\d+) ;\n", lambda m: f"NETS {int(m.group(1)) + args.count} ;\n" + nets,
                  text, count=1, flags=re.MULTILINE)
    Path(args.out).write_text(text)


def swap_scan(args):
    # The scan inputs of two flops exchanged, so the chain order no longer holds
    text = Path(args.source).read_text()
    found = list(re.finditer(r"\.SI\(([^()]*)\)", text))
    if len(found) < 200:
        sys.exit(f"only {len(found)} scan inputs in {args.source}")
    first, second = found[10], found[150]
    text = (text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] +
            first.group(1) + text[second.end(1):])
    Path(args.out).write_text(text)


def bypass_xoff(args):
    # The buffer that drives pcs0_xoff fed straight from the partition, without
    # the gate that holds XOFF high through the shift. Repair may have renamed
    # the port buffer, so it is found by its output.
    text = Path(args.source).read_text()
    buffer = re.search(r"\(\.A\(([^()]*)\),\s*\.Y\(pcs0_xoff\)\);", text)
    partition = re.search(r"mogote_chan u_chan0 \((?:[^;]*?)\.pcs_xoff\(([^()]*)\)", text, re.DOTALL)
    if not buffer or not partition:
        sys.exit(f"no pcs0_xoff buffer or u_chan0 pcs_xoff pin in {args.source}")
    text = text[:buffer.start(1)] + partition.group(1) + text[buffer.end(1):]
    Path(args.out).write_text(text)


def register_rtl(args):
    # A copy of the RTL with one signal put through more registers on its clock
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.source, out)
    path = out / args.file
    text = path.read_text()
    signal = args.signal
    early = f"{signal}_early"
    late = f"{signal}_late"
    driver = re.compile(r"\b" + re.escape(signal) + r"(\s*)<=")
    ports_end = re.search(r"^\);\n", text, re.MULTILINE)
    if not driver.search(text) or ports_end is None or "endmodule" not in text:
        sys.exit(f"no register {signal} in a module of {path}")
    text = driver.sub(lambda match: f"{early}{match.group(1)}<=", text)

    stages = "".join(f"    {late}[{index}] <= {late}[{index - 1}];\n" for index in range(1, args.count))
    declare = (f"\n  // Bad case: {signal} {args.count} more register(s) late\n"
               f"  logic {early};\n  logic [{args.count - 1}:0] {late};\n")
    chain = (f"\n  always_ff @(posedge {args.clock}) begin\n    {late}[0] <= {early};\n{stages}  end\n\n"
             f"  assign {signal} = {late}[{args.count - 1}];\n\n")
    at = ports_end.end()
    text = text[:at] + declare + text[at:]
    at = text.rindex("endmodule")
    text = text[:at] + chain.lstrip("\n") + text[at:]
    path.write_text(text)


def edit_rtl(args):
    # A copy of the RTL with one line of one file changed. The text must occur
    # exactly once in the file, or, with --line, exactly once on that line.
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(args.source, out)
    path = out / args.file
    lines = path.read_text().split("\n")
    if args.line:
        candidates = [args.line - 1] if 0 < args.line <= len(lines) else []
    else:
        candidates = range(len(lines))
    hits = [index for index in candidates if args.find in lines[index]]
    count = sum(lines[index].count(args.find) for index in hits)
    if count != 1:
        where = f"line {args.line} of {path}" if args.line else str(path)
        sys.exit(f"'{args.find}' occurs {count} times in {where}, once expected")
    index = hits[0]
    lines[index] = lines[index].replace(args.find, args.replace) + f"  // bad case: was '{args.find}'"
    path.write_text("\n".join(lines))


def stale_view(args):
    # A hand-off folder whose view of one corner is another corner's, renamed to
    # pass for it; every other file is the source folder's own
    source = Path(args.source).resolve()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for path in sorted(source.iterdir()):
        if path.name != args.file:
            (out / path.name).symlink_to(path)
    old, new = Path(args.replacement).stem, Path(args.file).stem
    old_corner, new_corner = old.rsplit("_", 1)[1], new.rsplit("_", 1)[1]
    text = (source / args.replacement).read_text()
    if f"library ({old})" not in text:
        sys.exit(f"no library {old} in {source / args.replacement}")
    text = text.replace(f"library ({old})", f"library ({new})", 1)
    text = text.replace(f"Estimates at corner {old_corner}", f"Estimates at corner {new_corner}", 1)
    (out / args.file).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["hold_list", "slvt", "move", "delay", "swap_scan", "bypass_xoff",
                                         "register_rtl", "edit_rtl", "stale_view"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--component")
    parser.add_argument("--dx", type=float, default=0.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("--pin", default="D")
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--file")
    parser.add_argument("--signal")
    parser.add_argument("--clock")
    parser.add_argument("--replacement")
    parser.add_argument("--find")
    parser.add_argument("--replace")
    parser.add_argument("--line", type=int, default=0)
    args = parser.parse_args()
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    {"hold_list": hold_list, "slvt": slvt, "move": move, "delay": delay, "swap_scan": swap_scan,
     "bypass_xoff": bypass_xoff, "register_rtl": register_rtl, "edit_rtl": edit_rtl,
     "stale_view": stale_view}[args.case](args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
