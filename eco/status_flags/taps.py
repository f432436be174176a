#!/usr/bin/env python3
# ==============================================================================
# taps.py  -  nets that the saturation-flag ECO reads
# ==============================================================================
"""Finds, in release 1.3's final netlist, the nets that carry the signals the
ECO's new cells read, and writes them as a Tcl table (eco/status_flags/taps.tcl).

Each signal is found by simulation: the nets of a register's fan-in cone are
evaluated on random vectors of the cone's leaf registers, biased towards the
limits, and compared with the signal's reference function. A signal that no
net matches stops the script. The equivalence check of the ECO's sign-off
proves the result.

Usage: taps.py NETLIST LIBERTY OUTPUT
"""

import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
FANOUT_LIMIT = 8


# Netlist and cell functions

def read_netlist(path):
    text = open(path).read()
    cell_pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    pin_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    for match in cell_pattern.finditer(text):
        master, name, body = match.groups()
        cells[name.lstrip("\\")] = (master, {pin: net.strip().lstrip("\\") for pin, net in pin_pattern.findall(body)})
    return cells


def read_functions(path):
    text = open(path).read()
    functions = {}
    for cell in re.finditer(r'cell\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)', text, re.S):
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?output"?\s*;'
                               r'[^{}]*?function\s*:\s*"([^"]*)"', cell.group(2), re.S):
            expression = pin.group(2).replace("!", "~").replace("*", "&").replace("+", "|")
            expression = re.sub(r"\b([A-Z]\w*)\b", r'v["\1"]', expression)
            functions.setdefault(cell.group(1), {})[pin.group(1)] = compile(expression, pin.group(2), "eval")
    return functions


def is_register(master):
    return master.startswith(("sg13g2_sdf", "sg13g2_df", "sg13g2_dll", "RM_")) or "lgcp" in master


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.loads.setdefault(net, []).append(name)

    def register(self, name):
        """The instance of an RTL register, e.g. u_control.errors[0]."""
        found = [cell for cell in self.cells if cell.split("$")[0] == name]
        if len(found) != 1:
            sys.exit(f"taps: register {name} found {len(found)} times")
        return found[0]

    def cone(self, net, depth=40):
        nets = []
        front = [net]
        seen = set()
        for _ in range(depth):
            following = []
            for item in front:
                if item in seen or item not in self.driver:
                    continue
                seen.add(item)
                master, pins = self.cells[self.driver[item]]
                if is_register(master):
                    continue
                nets.append(item)
                following += [n for p, n in pins.items() if p not in OUTPUT_PINS]
            front = following
        return nets

    def evaluate(self, leaves, nets):
        """Values of nets, given leaf values by register name or port net."""
        values = {}

        def value(net):
            if net in values:
                return values[net]
            if net in ("1'b0",):
                return 0
            if net in ("1'b1",):
                return MASK
            if net not in self.driver:
                if net in leaves:
                    return leaves[net]
                raise KeyError(net)
            name = self.driver[net]
            master, pins = self.cells[name]
            if is_register(master):
                key = name.split("$")[0]
                if key not in leaves:
                    raise KeyError(key)
                # A register that the RTL sets on reset is mapped onto a
                # clearing flop that stores the complement
                stored = leaves[key]
                if "_PN1" in name.split("$")[-1]:
                    stored = MASK ^ stored
                values[net] = stored
                return values[net]
            output = [p for p, n in pins.items() if n == net][0]
            inputs = {p: value(n) for p, n in pins.items() if p not in OUTPUT_PINS}
            values[net] = eval(self.functions[master][output], {}, {"v": inputs}) & MASK
            return values[net]

        for net in nets:
            try:
                value(net)
            except KeyError:
                pass
        return values


def columns(samples, width):
    bits = [0] * width
    for index, sample in enumerate(samples):
        for k in range(width):
            if sample >> k & 1:
                bits[k] |= 1 << index
    return bits


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) & 1 else value


def pick(netlist, values, reference, name):
    """The net that carries reference, or its complement, with the fewest loads."""
    found = []
    for net, value in values.items():
        for polarity, target in ((1, reference), (0, MASK ^ reference)):
            if value == target:
                loads = len(netlist.loads.get(net, []))
                buffered = netlist.cells[netlist.driver[net]][0].startswith("sg13g2_buf")
                found.append((loads >= FANOUT_LIMIT, not buffered, loads, net, polarity))
    if not found:
        sys.exit(f"taps: no net carries {name}")
    found.sort()
    _, _, loads, net, polarity = found[0]
    return net, polarity, loads


# Bank loop: the saturation selects of the accumulate

def bank_taps(netlist, bank):
    random.seed(bank)
    table = {}
    for part in ("real", "imag"):
        select = [random.getrandbits(1) for _ in range(VECTORS)]

        def sum_value():
            roll = random.random()
            if roll < 0.35:
                return 0x3F << 25 | random.getrandbits(25)
            if roll < 0.7:
                return 0x40 << 25 | random.getrandbits(25)
            return random.getrandbits(32)

        newest = [sum_value() for _ in range(VECTORS)]
        operand = [sum_value() for _ in range(VECTORS)]
        product = [random.getrandbits(25) for _ in range(VECTORS)]

        # Some sums land exactly on a limit, which is not a saturation
        for index in range(0, VECTORS, 5):
            target = random.choice([0x7FFFFFFF, -0x80000000])
            value = (target - signed(product[index], 25)) & 0xFFFFFFFF
            if select[index]:
                newest[index] = value
            else:
                operand[index] = value

        high = low = 0
        for index in range(VECTORS):
            chosen = newest[index] if select[index] else operand[index]
            total = signed(chosen, 32) + signed(product[index], 25)
            if total > 0x7FFFFFFF:
                high |= 1 << index
            if total < -0x80000000:
                low |= 1 << index

        leaves = {f"{bank}/loop_select": columns(select, 1)[0]}
        for label, samples, width in ((f"sum_{part}", newest, 32), (f"operand_{part}", operand, 32),
                                      (f"product_{part}", product, 25)):
            for k, bits in enumerate(columns(samples, width)):
                leaves[f"{bank}/{label}[{k}]"] = bits

        nets = []
        for k in range(32):
            register = netlist.register(f"{bank}/sum_{part}[{k}]")
            nets += netlist.cone(netlist.cells[register][1]["D"])
        values = netlist.evaluate(leaves, nets)
        table[f"{part}_high"] = pick(netlist, values, high, f"{bank} {part} high")
        table[f"{part}_low"] = pick(netlist, values, low, f"{bank} {part} low")
    return table


# Scaler: the 16-bit overflow of each multiplier

def scaler_taps(netlist):
    random.seed(7)
    table = {}
    for part in ("i", "q"):
        shift = [random.randrange(8) for _ in range(VECTORS)]
        total = []
        for index in range(VECTORS):
            top = 30 + min(shift[index], 4)
            roll = random.random()
            if roll < 0.3:
                total.append(random.getrandbits(top))
            elif roll < 0.6:
                total.append((1 << 48) - random.getrandbits(top))
            else:
                total.append(random.getrandbits(48))
        overflow = 0
        for index in range(VECTORS):
            if shift[index] <= 4:
                upper = total[index] >> (30 + shift[index])
                if upper not in (0, (1 << (18 - shift[index])) - 1):
                    overflow |= 1 << index
        leaves = {}
        for k, bits in enumerate(columns(total, 48)):
            if k >= 8:
                leaves[f"u_readout.u_scaler.u_multiply_{part}.total_q[{k}]"] = bits
        for k, bits in enumerate(columns(shift, 3)):
            leaves[f"u_readout.u_scaler.total_shift[{k}]"] = bits

        nets = set()
        front = [netlist.cells[netlist.register(f"u_readout.u_scaler.u_multiply_{part}.total_q[{k}]")][1]["Q"]
                 for k in range(8, 48)]
        for _ in range(8):
            following = []
            for net in front:
                for load in netlist.loads.get(net, []):
                    master, pins = netlist.cells[load]
                    if is_register(master):
                        continue
                    for pin, out in pins.items():
                        if pin in OUTPUT_PINS and out not in nets:
                            nets.add(out)
                            following.append(out)
            front = following
        values = netlist.evaluate(leaves, sorted(nets))
        table[f"overflow_{part}"] = pick(netlist, values, overflow, f"overflow {part}")
    return table


# Control and ring: clear, status load and capture

def control_taps(netlist):
    random.seed(11)
    table = {}

    def leaf_bits():
        return random.getrandbits(VECTORS)

    # Clear of the sticky errors, in the fan-in of err_beat's flag
    leaves = {name: leaf_bits() for name in ("u_ring.update_control[1]", "u_accumulation.u_issue.apply_grant",
                                             "u_control.commit", "u_control.errors[0]",
                                             "u_accumulation.u_buffer.err_beat")}
    reference = leaves["u_ring.update_control[1]"] & leaves["u_accumulation.u_issue.apply_grant"] \
        & leaves["u_control.commit"]
    nets = netlist.cone(netlist.cells[netlist.register("u_control.errors[0]")][1]["D"])
    table["clear"] = pick(netlist, netlist.evaluate(leaves, nets), reference, "clear")

    # Load of status_hold: request and synchronized acknowledge both low
    leaves = {name: leaf_bits() for name in ("u_control.status_req", "u_control.u_status_ack_sync.q",
                                             "u_control.snapshots[5]", "u_control.status_hold[5]")}
    reference = MASK ^ (leaves["u_control.status_req"] | leaves["u_control.u_status_ack_sync.q"])
    nets = netlist.cone(netlist.cells[netlist.register("u_control.status_hold[5]")][1]["D"])
    table["status_load"] = pick(netlist, netlist.evaluate(leaves, nets), reference, "status load")

    # Ring's copy: request seen and acknowledge low
    leaves = {name: leaf_bits() for name in ("u_ring.u_status_sync.q", "u_ring.status_ack",
                                             "u_ring.status_copy[5]", "u_control.status_hold[5]")}
    reference = leaves["u_ring.u_status_sync.q"] & (MASK ^ leaves["u_ring.status_ack"])
    nets = netlist.cone(netlist.cells[netlist.register("u_ring.status_copy[5]")][1]["D"])
    table["copy_load"] = pick(netlist, netlist.evaluate(leaves, nets), reference, "copy load")

    # Capture of the ring, from its port through the input buffers
    leaves = {"ring_capture": leaf_bits()}
    for name in ("u_ring.ring[44]", "u_ring.ring[43]", "u_ring.ring[42]", "u_ring.ring[45]"):
        leaves[name] = leaf_bits()
    nets = []
    net = "ring_capture"
    front = [net]
    for _ in range(12):
        following = []
        for item in front:
            for load in netlist.loads.get(item, []):
                master, pins = netlist.cells[load]
                if master.startswith("sg13g2_buf"):
                    nets.append(pins["X"])
                    following.append(pins["X"])
        front = following
    values = {n: v for n, v in netlist.evaluate(leaves, nets).items()}
    table["capture"] = pick(netlist, values, leaves["ring_capture"], "ring capture")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    netlist = Netlist(read_netlist(sys.argv[1]), read_functions(sys.argv[2]))
    banks = ["u_accumulation.u_bank0", "u_accumulation.u_bank1", "u_accumulation.gen_lane2.u_bank2"]
    rows = []
    for index, bank in enumerate(banks):
        for signal, (net, polarity, loads) in bank_taps(netlist, bank).items():
            rows.append((f"bank{index}.{signal}", net, polarity, loads))
    for signal, (net, polarity, loads) in scaler_taps(netlist).items():
        rows.append((f"scaler.{signal}", net, polarity, loads))
    for signal, (net, polarity, loads) in control_taps(netlist).items():
        rows.append((f"control.{signal}", net, polarity, loads))

    with open(sys.argv[3], "w") as out:
        out.write("# Generated by eco/status_flags/taps.py from release 1.3's final netlist. Do not edit.\n")
        out.write("# signal, net, polarity (1: the net carries the signal, 0: its complement), loads\n")
        out.write("set taps {\n")
        for signal, net, polarity, loads in rows:
            out.write(f"  {{{signal:24s} {{{net}}} {polarity} {loads}}}\n")
        out.write("}\n")
    for row in rows:
        print(*row)


if __name__ == "__main__":
    main()
