#!/usr/bin/env python3
# ==============================================================================
# table_reset.py  -  no asynchronous reset reaches a table macro input
# ==============================================================================
"""Trace every input pin of the schedule and weight table macros back through
combinational logic to registers and ports, on the elaborated RTL, and fail
when a register in that fan-in has an asynchronous reset or set, or when a
port other than scan_en reaches a pin. Such a reset would change the macro's
inputs between clock edges."""

import argparse
import json
import os
import subprocess
import sys
from pathlib import Path

TABLES = ("u_sched.u_ram", "u_weight.u_ram")
ASYNC_TYPES = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre",
               "$adlatch", "$dlatch", "$dlatchsr", "$sr"}
SYNC_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce"}
STATIC_PORTS = {"scan_en"}


def elaborate(root: Path, files: list[str], top: str, out: Path) -> dict:
    pdk = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    libraries = [pdk / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"]
    libraries += sorted((pdk / "sg13g2_sram" / "lib").glob("RM_IHPSG13_*_typ_1p20V_25C.lib"))
    missing = [str(l) for l in libraries if not l.is_file()]
    if missing or len(libraries) < 2:
        raise SystemExit(f"FAIL cell views missing: {missing or 'no SRAM views'}")
    reads = "; ".join(f"read_liberty -lib {l}" for l in libraries)
    script = (f"{reads}; read_slang {' '.join(files)} --top {top}; "
              f"hierarchy -top {top}; proc; flatten; opt_clean; "
              f"write_json {out}")
    result = subprocess.run(["yosys", "-q", "-p", script], cwd=root,
                            capture_output=True, text=True)
    if result.returncode != 0:
        sys.stdout.write(result.stdout + result.stderr)
        raise SystemExit("FAIL yosys could not elaborate the design")
    return json.loads(out.read_text())


def check(netlist: dict, top: str) -> int:
    module = netlist["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            ports[bit] = name

    drivers = {}
    for name, cell in module["cells"].items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    drivers[bit] = (name, cell)

    failures = 0
    for table in TABLES:
        macros = [(name, cell) for name, cell in module["cells"].items()
                  if name.endswith(table)]
        if len(macros) != 1:
            print(f"FAIL {table}: {len(macros)} macro cells found")
            failures += 1
            continue
        name, macro = macros[0]
        start = [bit for pin, bits in macro["connections"].items()
                 if macro["port_directions"].get(pin) == "input" and not pin.endswith("_CLK")
                 for bit in bits if isinstance(bit, int)]

        seen = set()
        registers = {}
        reached_ports = set()
        stack = list(start)
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in ports:
                reached_ports.add(ports[bit])
                continue
            if bit not in drivers:
                continue
            driver, cell = drivers[bit]
            kind = cell["type"]
            if kind in ASYNC_TYPES or kind in SYNC_TYPES:
                registers[driver] = kind
                continue
            if not kind.startswith("$"):
                print(f"FAIL {table}: fan-in reaches cell {driver} of type {kind}")
                failures += 1
                continue
            for pin, direction in cell["port_directions"].items():
                if direction == "input":
                    stack.extend(b for b in cell["connections"][pin] if isinstance(b, int))

        bad = sorted(r for r, kind in registers.items() if kind in ASYNC_TYPES)
        for register in bad:
            print(f"FAIL {table}: {register} ({registers[register]}) has an asynchronous reset or set")
        for port in sorted(reached_ports - STATIC_PORTS):
            print(f"FAIL {table}: port {port} reaches the macro through logic only")
        failures += len(bad) + len(reached_ports - STATIC_PORTS)
        print(f"{table}: {len(start)} input bits, {len(registers)} registers in the fan-in, "
              f"{len(bad)} with an asynchronous reset or set")
    return failures


def main() -> None:
    parser = argparse.ArgumentParser()
    parser.add_argument("--root", default=".", help="project root")
    parser.add_argument("--rtl", help="folder that replaces rtl/ in the file list")
    parser.add_argument("--top", help="top module in place of design.json's")
    parser.add_argument("--add", nargs="*", default=[], help="more source files")
    parser.add_argument("--out", default="build/table_reset")
    args = parser.parse_args()

    root = Path(args.root).resolve()
    design = json.loads((root / "design.json").read_text())
    files = design["files"]
    if args.rtl:
        files = [str(Path(args.rtl).resolve() / Path(f).name) for f in files]
    files = files + args.add
    top = args.top or design["top"]
    out = root / args.out
    out.mkdir(parents=True, exist_ok=True)

    netlist = elaborate(root, files, top, out / "netlist.json")
    failures = check(netlist, top)
    if failures:
        print(f"TABLE RESET FAIL: {failures} findings")
        raise SystemExit(1)
    print("TABLE RESET PASS")


if __name__ == "__main__":
    main()
