# ==============================================================================
# configgen.py  -  schedule and weight tables from array positions
# ==============================================================================
"""Configuration generator for the covariance engine.

A configuration maps every present lag of a 12-element array to a bank and a
slot, with the products balanced over the banks by an exact search, and gives
the schedule words in issue order and the 64 weight words of the readout.
"""

from __future__ import annotations

import copy
import math
from dataclasses import dataclass, field

from flinders_model import (CONFIGS, ELEMENTS, LAGS, TABLE_WORDS, Frame,
                            schedule_lane, slots, weight_hole, weight_present)

# ------------------------------------------------------------------------------
# Named arrays
# ------------------------------------------------------------------------------

# Minimum-redundancy-like layout over the full span, holes at 12, 19, 26, 33,
# 40 and 41
ARRAY_FULL = [0, 1, 2, 3, 4, 5, 11, 18, 25, 32, 39, 47]

# Two-level nested layout, holes at 37 to 41
ARRAY_NESTED = [0, 1, 2, 3, 4, 5, 11, 17, 23, 29, 35, 47]

# Coprime-like layout with 13 holes spread over the span
ARRAY_SPARSE = [0, 3, 5, 6, 9, 10, 12, 15, 20, 25, 35, 47]

ARRAY_UNIFORM = list(range(12))

# Every lag from 0 to 47 is present. It cannot balance with LANES = 3, since the
# bank of lag 0 (12 products) would need 15 more lags in 14 products, so it
# gives 27/27/24.
ARRAY_COMPLETE = [0, 1, 2, 3, 4, 5, 12, 20, 28, 34, 41, 47]

ARRAYS = {
    "full": ARRAY_FULL,
    "nested": ARRAY_NESTED,
    "sparse": ARRAY_SPARSE,
    "uniform": ARRAY_UNIFORM,
    "complete": ARRAY_COMPLETE,
}

# Arrays of the radar front end. Each splits its 78 products evenly over the
# banks (26/26/26, or 39/39 with two lanes).
PHYSICAL_ARRAYS = ("full", "nested", "sparse", "uniform")

ORDERS = ("spread", "grouped")


# ------------------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------------------

@dataclass
class Configuration:
    positions: list[int]
    lanes: int
    schedule: list[int]
    weight: list[int]
    bank_products: list[int]
    lag_place: dict[int, tuple[int, int]] = field(default_factory=dict)
    pair_counts: dict[int, int] = field(default_factory=dict)

    @property
    def count(self) -> int:
        return len(self.schedule)

    @property
    def present_lags(self) -> list[int]:
        return sorted(self.lag_place)


def pairs_by_lag(positions: list[int]) -> dict[int, list[tuple[int, int]]]:
    """Element pairs (i, j), i >= j, grouped by lag p_i - p_j."""
    groups: dict[int, list[tuple[int, int]]] = {}
    for i in range(ELEMENTS):
        for j in range(i + 1):
            groups.setdefault(positions[i] - positions[j], []).append((i, j))
    return groups


def _check_positions(positions: list[int]) -> list[int]:
    positions = list(positions)
    if len(positions) != ELEMENTS:
        raise ValueError(f"an array has {ELEMENTS} elements, not {len(positions)}")
    if any(b <= a for a, b in zip(positions, positions[1:])):
        raise ValueError("positions must increase")
    if positions[0] < 0 or positions[-1] >= LAGS:
        raise ValueError(f"positions must lie in 0 to {LAGS - 1}")
    return positions


# ------------------------------------------------------------------------------
# Bank assignment
# ------------------------------------------------------------------------------

def assign_banks(pair_counts: dict[int, int], banks: int,
                 slot_limit: int) -> list[list[int]]:
    """Lags of each bank, minimizing the largest bank's product count.

    The search is exact: it tries the lowest possible maximum first and
    raises it only when no assignment within the slot limit exists.
    """
    lags = sorted(pair_counts, key=lambda lag: (-pair_counts[lag], lag))
    sizes = [pair_counts[lag] for lag in lags]
    total = sum(sizes)
    if len(lags) > banks * slot_limit:
        raise ValueError(f"{len(lags)} lags do not fit in {banks} banks")

    for target in range(math.ceil(total / banks), total + 1):
        failed: set = set()
        sums = [0] * banks
        members: list[list[int]] = [[] for _ in range(banks)]

        def place(index: int) -> bool:
            if index == len(lags):
                return True
            state = (index, tuple(sorted((sums[b], len(members[b])) for b in range(banks))))
            if state in failed:
                return False
            if len(lags) - index > sum(slot_limit - len(m) for m in members):
                failed.add(state)
                return False
            tried = set()
            for b in range(banks):
                key = (sums[b], len(members[b]))
                if key in tried:
                    continue
                tried.add(key)
                if sums[b] + sizes[index] > target or len(members[b]) >= slot_limit:
                    continue
                sums[b] += sizes[index]
                members[b].append(lags[index])
                if place(index + 1):
                    return True
                sums[b] -= sizes[index]
                members[b].pop()
            failed.add(state)
            return False

        if place(0):
            return [sorted(m) for m in members]
    raise ValueError("no bank assignment exists")


# ------------------------------------------------------------------------------
# Product order
# ------------------------------------------------------------------------------

def _order_products(by_slot: list[list[tuple[int, int]]], order: str) -> list[tuple[int, int, int]]:
    """(i, j, slot) of one bank in issue order."""
    if order == "grouped":
        return [(i, j, slot) for slot, pairs in enumerate(by_slot) for i, j in pairs]

    # spread: take from the fullest slot, avoiding the slot just used
    remaining = [list(pairs) for pairs in by_slot]
    result = []
    previous = -1
    while any(remaining):
        candidates = [s for s in range(len(remaining)) if remaining[s] and s != previous]
        if not candidates:
            candidates = [previous]
        slot = max(candidates, key=lambda s: (len(remaining[s]), -s))
        i, j = remaining[slot].pop(0)
        result.append((i, j, slot))
        previous = slot
    return result


# ------------------------------------------------------------------------------
# Generator
# ------------------------------------------------------------------------------

def reciprocal(gain: float, pairs: int) -> int:
    value = math.floor(gain * 32768 / pairs + 0.5)
    return max(0, min(0xFFFF, value))


def hole_fraction(lag: int, low: int, high: int) -> int:
    span = high - low
    return min(255, (512 * (lag - low) + span) // (2 * span))


def make_configuration(positions, lanes=3, gain=1.0, order="spread",
                       banks=None) -> Configuration:
    """Configuration of one array, given by positions or by a name of ARRAYS.

    ``banks`` limits the banks used (default all), for packing tests.
    """
    if isinstance(positions, str):
        positions = ARRAYS[positions]
    positions = _check_positions(positions)
    if order not in ORDERS:
        raise ValueError(f"order must be one of {ORDERS}")
    banks = lanes if banks is None else banks
    if not 1 <= banks <= lanes:
        raise ValueError(f"banks must be 1 to {lanes}")
    slot_limit = slots(lanes)

    groups = pairs_by_lag(positions)
    pair_counts = {lag: len(pairs) for lag, pairs in groups.items()}
    bank_lags = assign_banks(pair_counts, banks, slot_limit)
    bank_lags += [[] for _ in range(lanes - banks)]

    # products per bank
    lag_place = {}
    streams = []
    for bank, lags in enumerate(bank_lags):
        for slot, lag in enumerate(lags):
            lag_place[lag] = (bank, slot)
        streams.append(_order_products([groups[lag] for lag in lags], order))

    # schedule words
    beats = max(len(stream) for stream in streams)
    schedule = [0] * beats
    for bank, stream in enumerate(streams):
        first_at = {}
        last_at = {}
        for index, (_, _, slot) in enumerate(stream):
            first_at.setdefault(slot, index)
            last_at[slot] = index
        for index, (i, j, slot) in enumerate(stream):
            lane_word = schedule_lane(1, i, j, slot, int(first_at[slot] == index),
                                      int(last_at[slot] == index))
            schedule[index] |= lane_word << (16 * bank)

    # weight words
    present = sorted(pair_counts)
    span = present[-1]
    weight = [0] * 64
    for lag in range(LAGS):
        if lag in lag_place:
            bank, slot = lag_place[lag]
            weight[lag] = weight_present(reciprocal(gain, pair_counts[lag]), bank, slot)
        elif lag < span:
            low = max(p for p in present if p < lag)
            high = min(p for p in present if p > lag)
            weight[lag] = weight_hole(low, high, hole_fraction(lag, low, high))

    return Configuration(positions=positions, lanes=lanes, schedule=schedule,
                         weight=weight,
                         bank_products=[len(stream) for stream in streams],
                         lag_place=lag_place, pair_counts=pair_counts)


# ------------------------------------------------------------------------------
# Table programming
# ------------------------------------------------------------------------------

def pack_bases(configs) -> list[int]:
    """Bases of up to four configurations placed one after another."""
    bases = [0] * CONFIGS
    word = 0
    for c, config in enumerate(configs):
        if config is None:
            continue
        bases[c] = word
        word += config.count
    if word > TABLE_WORDS:
        raise ValueError(f"{word} schedule words do not fit in {TABLE_WORDS}")
    return bases


def program_frames(configs, lanes=3, bases=None, template=None) -> list[Frame]:
    """Frames that write the schedule and weight words of configurations 0 to 3.

    ``configs`` is indexed by configuration number, with None for one left
    alone. Every frame is a copy of ``template`` (enable, clear_errors and the
    context table) with base and count set for the configurations given, since
    every update also applies those fields. Schedule words wrap modulo 256.
    """
    configs = list(configs)
    if len(configs) > CONFIGS:
        raise ValueError(f"at most {CONFIGS} configurations")
    configs += [None] * (CONFIGS - len(configs))
    bases = pack_bases(configs) if bases is None else list(bases)
    template = Frame() if template is None else template

    # overlap check
    owner: dict[int, int] = {}
    for c, config in enumerate(configs):
        if config is None:
            continue
        if config.lanes != lanes:
            raise ValueError(f"configuration {c} is built for LANES = {config.lanes}")
        for k in range(config.count):
            address = (bases[c] + k) % TABLE_WORDS
            if address in owner:
                raise ValueError(f"configurations {owner[address]} and {c} overlap at {address}")
            owner[address] = c

    # frame settings
    base = list(template.base)
    count = list(template.count)
    for c, config in enumerate(configs):
        if config is not None:
            base[c] = bases[c]
            count[c] = config.count

    def frame(table: int, address: int, data: int) -> Frame:
        result = copy.deepcopy(template)
        result.command = 1
        result.table = table
        result.address = address
        result.data = data
        result.base = list(base)
        result.count = list(count)
        return result

    frames = []
    for c, config in enumerate(configs):
        if config is None:
            continue
        for k, word in enumerate(config.schedule):
            frames.append(frame(0, (bases[c] + k) % TABLE_WORDS, word))
        for lag, word in enumerate(config.weight):
            frames.append(frame(1, 64 * c + lag, word))
    return frames
