#!/usr/bin/env python3
# ==============================================================================
# mask_layers.py  -  layers whose shapes differ between two layouts
# ==============================================================================
"""Compares the routed nets, special nets and components of two DEF files
of one block and prints every layer that carries a changed shape, which is
a mask to make again, with the nets that change it.

Usage: mask_layers.py BEFORE.def AFTER.def
"""

from __future__ import annotations

import re
import sys
from collections import defaultdict

VIA = re.compile(r"^(Via|TopVia)(\d)")
NUMBER = re.compile(r"^-?\d+$")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
LAYERS = set(METALS) | {"Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}


def fail(message: str) -> None:
    print(f"FAIL {message}")
    sys.exit(1)


def via_layers(name: str) -> list[str]:
    match = VIA.match(name)
    if not match:
        fail(f"via {name} has no known layer")
    kind, level = match.group(1), int(match.group(2))
    if kind == "Via":
        return [f"Via{level}", METALS[level - 1], METALS[level]]
    return [f"TopVia{level}", METALS[3 + level], METALS[4 + level]]


def sections(path: str) -> tuple[dict[str, str], str, str]:
    """Routing text of each net, and the special nets and components whole."""
    nets: dict[str, str] = {}
    special: list[str] = []
    components: list[str] = []
    part = None
    current: list[str] = []
    with open(path) as text:
        for line in text:
            word = line.split(maxsplit=1)[0] if line.strip() else ""
            if word in ("NETS", "SPECIALNETS", "COMPONENTS"):
                part = word
                continue
            if word == "END" and line.split()[1:2] == [part]:
                part = None
                continue
            if part == "SPECIALNETS":
                special.append(line)
            elif part == "COMPONENTS":
                components.append(line)
            elif part == "NETS":
                current.append(line)
                if line.rstrip().endswith(";"):
                    block = "".join(current)
                    name = block.split()[1]
                    nets[name] = block
                    current = []
    if not nets or not components:
        fail(f"{path}: no NETS or COMPONENTS section")
    return nets, "".join(special), "".join(components)


def shapes(block: str) -> dict[str, set[str]]:
    """Routing statements of a net, grouped by the layers they draw on."""
    routing = re.split(r"\+ ROUTED|\bNEW\b", block.split("+ ROUTED", 1)[1] if "+ ROUTED" in block else "")
    result: dict[str, set[str]] = defaultdict(set)
    if "+ ROUTED" not in block:
        return result
    for statement in routing:
        tokens = statement.replace(";", " ").split()
        if not tokens or tokens[0] in ("+",):
            continue
        layer = tokens[0]
        if layer not in LAYERS:
            fail(f"unparsed routing statement '{' '.join(tokens[:6])}'")
        key = " ".join(tokens)
        result[layer].add(key)
        skip = 0
        for token in tokens[1:]:
            if skip:
                skip -= 1
            elif token in ("(", ")", "*", "RECT", "VIRTUAL") or NUMBER.match(token):
                continue
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                skip = 1
            elif token == "TAPER":
                continue
            else:
                for via_layer in via_layers(token):
                    result[via_layer].add(key)
    return result


def main() -> None:
    if len(sys.argv) != 3:
        fail("usage: mask_layers.py BEFORE.def AFTER.def")
    before_nets, before_special, before_components = sections(sys.argv[1])
    after_nets, after_special, after_components = sections(sys.argv[2])

    changed: dict[str, set[str]] = defaultdict(set)
    for name in sorted(set(before_nets) | set(after_nets)):
        old = shapes(before_nets.get(name, ""))
        new = shapes(after_nets.get(name, ""))
        for layer in set(old) | set(new):
            if old.get(layer) != new.get(layer):
                changed[layer].add(name)

    print(f"nets: {len(before_nets)} before, {len(after_nets)} after")
    print(f"special nets: {'unchanged' if before_special == after_special else 'CHANGED'}")
    print(f"components: {'unchanged' if before_components == after_components else 'CHANGED'}")
    for layer in METALS[:1] + [layer for pair in zip(["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"], METALS[1:]) for layer in pair]:
        names = sorted(changed.get(layer, ()))
        state = f"changed by {len(names)} nets" if names else "unchanged"
        print(f"layer {layer:9s} {state}")
    every = sorted(set().union(*changed.values())) if changed else []
    print(f"nets with changed shapes: {len(every)}")
    for name in every:
        print(f"  {name}")


if __name__ == "__main__":
    main()
