#!/usr/bin/env python3
# ==============================================================================
# lef_antenna.py  -  antenna statements of an abstract's pins
# ==============================================================================

import argparse
import re
import sys

PIN = re.compile(r"^\s*PIN (\S+)\s*$")
ANTENNA = re.compile(r"^\s*ANTENNA(\w+)\s+(.*?)\s*;\s*$")


def pin_blocks(lines):
    name = None
    for number, line in enumerate(lines):
        match = PIN.match(line)
        if match:
            name, start = match.group(1), number
        elif name is not None and re.match(r"^\s*END " + re.escape(name) + r"\s*$", line):
            yield name, start, number
            name = None


def total_area(values):
    return sum(float(value.split()[0]) for value in values)


def read_pins(lines):
    pins = []
    for name, start, end in pin_blocks(lines):
        block = lines[start:end]
        direction = next((line.split()[1] for line in block if line.split()[:1] == ["DIRECTION"]), "")
        use = next((line.split()[1] for line in block if line.split()[:1] == ["USE"]), "SIGNAL")
        statements = {}
        for line in block:
            match = ANTENNA.match(line)
            if match:
                statements.setdefault(match.group(1), []).append(match.group(2))
        pins.append({
            "name": name,
            "direction": direction,
            "use": use,
            "gate": total_area(statements.get("GATEAREA", [])),
            "diff": total_area(statements.get("DIFFAREA", [])),
        })
    return pins


def macro_lines(lines, cell):
    if cell is None:
        return lines
    start = next((n for n, line in enumerate(lines) if line.split() == ["MACRO", cell]), None)
    if start is None:
        sys.exit(f"lef_antenna: no macro {cell}")
    end = next(n for n in range(start, len(lines)) if lines[n].split() == ["END", cell])
    return lines[start:end]


# ------------------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------------------


def list_pins(args, lines):
    for pin in read_pins(macro_lines(lines, args.cell)):
        if pin["use"] == "SIGNAL":
            print(f'{pin["name"]} {pin["direction"]} {pin["gate"]:.6g} {pin["diff"]:.6g}')


def strip_pin(args, lines):
    blocks = {name: (start, end) for name, start, end in pin_blocks(lines)}
    if args.pin not in blocks:
        sys.exit(f"lef_antenna: no pin {args.pin} in {args.abstract}")
    start, end = blocks[args.pin]

    removed = 0
    kept = []
    for number, line in enumerate(lines):
        match = ANTENNA.match(line) if start < number < end else None
        if match and (args.statement is None or match.group(1) == args.statement):
            removed += 1
            continue
        kept.append(line)
    if removed == 0:
        sys.exit(f"lef_antenna: pin {args.pin} has no antenna statement to take out")

    # The copy is read beside the abstract in one session, so its macro is
    # renamed to keep the two masters apart
    text = "".join(kept)
    if args.macro:
        text = re.sub(r"^(\s*(?:MACRO|END)) " + re.escape(args.cell) + r"\b",
                      r"\1 " + args.macro, text, flags=re.M)
    with open(args.output, "w") as out:
        out.write(text)
    print(f"{args.output}: antenna statements of {args.pin} taken out: {removed}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    pins = commands.add_parser("pins", help="signal pins with gate and diffusion areas")
    pins.add_argument("abstract")
    pins.add_argument("--cell", help="macro of a library with several")
    pins.set_defaults(run=list_pins)

    strip = commands.add_parser("strip", help="copy without one pin's antenna statements")
    strip.add_argument("abstract")
    strip.add_argument("output")
    strip.add_argument("--pin", required=True)
    strip.add_argument("--statement", help="only this kind, for example DIFFAREA")
    strip.add_argument("--cell", default="flinders_cov")
    strip.add_argument("--macro", help="name of the copy's macro")
    strip.set_defaults(run=strip_pin)

    args = parser.parse_args()
    with open(args.abstract) as source:
        lines = source.readlines()
    args.run(args, lines)


if __name__ == "__main__":
    main()
