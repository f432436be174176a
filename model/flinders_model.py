# ==============================================================================
# flinders_model.py  -  bit-exact reference model of flinders-cov
# ==============================================================================
"""Sequential reference model of the covariance engine.

The model applies snapshots, updates and captures one at a time. Every stored
snapshot is issued, and its matrix read out, before the next call, so the
outputs do not depend on timing. The caller must keep the block quiescent
around each update in the same way. A capture reads the live status, which
the block copies to the ring a little later, so the caller must also keep
status still for the copy's refresh bound before a capture, or range the
fields that move.
"""

from __future__ import annotations

from dataclasses import dataclass, field

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

ELEMENTS = 12
LAGS = 48
ROWS = 48
GROUPS = 12
BEATS_PER_MATRIX = 312
CONFIGS = 4
TABLE_WORDS = 256

STATUS_LSB = 0
STATUS_VALID = 42
ACCESS_LSB = 48
CONTROL_LSB = 123
CONFIG_LSB = 131
CONTEXT_LSB = 191

KIND_ABSENT = 0
KIND_PRESENT = 1
KIND_HOLE = 2

ACCESS_NONE = 0
ACCESS_DONE = 1
ACCESS_REFUSED = 2

COMMAND_WRITE = 1
COMMAND_READ = 2


def _check_lanes(lanes: int) -> None:
    if lanes not in (2, 3):
        raise ValueError(f"LANES must be 2 or 3, not {lanes}")


def contexts(lanes: int) -> int:
    _check_lanes(lanes)
    return 16 if lanes == 3 else 10


def slots(lanes: int) -> int:
    _check_lanes(lanes)
    return 16 if lanes == 3 else 24


def ring_bits(lanes: int) -> int:
    return CONTEXT_LSB + 9 * contexts(lanes)


def period_length(code: int) -> int:
    return min(code & 7, 4)


# ------------------------------------------------------------------------------
# Arithmetic
# ------------------------------------------------------------------------------

def sat32(value: int) -> int:
    return max(-(1 << 31), min((1 << 31) - 1, value))


def sat16(value: int) -> int:
    return max(-32768, min(32767, value))


def signed(value: int, bits: int) -> int:
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def product(x_i: tuple[int, int], x_j: tuple[int, int]) -> tuple[int, int]:
    """Exact x_i * conj(x_j) as (I, Q)."""
    i_i, i_q = x_i
    j_i, j_q = x_j
    return i_i * j_i + i_q * j_q, i_q * j_i - i_i * j_q


def scale(raw: int, reciprocal: int, length: int) -> int:
    """One pass-1 term, sat16((S * r + 2^(14+L)) >>> (15+L))."""
    return sat16((raw * reciprocal + (1 << (14 + length))) >> (15 + length))


def interpolate(low: int, high: int, fraction: int) -> int:
    """One pass-2 term, sat16(lo + ((f * (hi - lo) + 128) >>> 8))."""
    return sat16(low + ((fraction * (high - low) + 128) >> 8))


# ------------------------------------------------------------------------------
# Table words
# ------------------------------------------------------------------------------

def schedule_lane(valid: int, i: int, j: int, slot: int,
                  first: int, last: int) -> int:
    return ((valid & 1) | (i & 15) << 1 | (j & 15) << 5 | (slot & 31) << 9
            | (first & 1) << 14 | (last & 1) << 15)


def decode_schedule_lane(lane_word: int) -> dict:
    return {
        "valid": lane_word & 1,
        "i": lane_word >> 1 & 15,
        "j": lane_word >> 5 & 15,
        "slot": lane_word >> 9 & 31,
        "first": lane_word >> 14 & 1,
        "last": lane_word >> 15 & 1,
    }


def weight_present(reciprocal: int, bank: int, slot: int) -> int:
    return (KIND_PRESENT << 30 | (slot & 31) << 18 | (bank & 3) << 16
            | (reciprocal & 0xFFFF))


def weight_hole(low: int, high: int, fraction: int) -> int:
    return KIND_HOLE << 30 | (fraction & 255) << 12 | (high & 63) << 6 | (low & 63)


# ------------------------------------------------------------------------------
# Snapshot and matrix data
# ------------------------------------------------------------------------------

def pack_beat(elements: list[tuple[int, int]]) -> int:
    """Four (I, Q) elements into the 96-bit snap_data of one beat."""
    data = 0
    for m, (value_i, value_q) in enumerate(elements):
        word = (value_i & 0xFFF) | (value_q & 0xFFF) << 12
        data |= word << (24 * m)
    return data


def unpack_beat(data: int) -> list[tuple[int, int]]:
    return [(signed(data >> (24 * m), 12), signed(data >> (24 * m + 12), 12))
            for m in range(4)]


def snapshot_beats(ctx: int, elements: list[tuple[int, int]]) -> list[tuple[int, int, int]]:
    """The three (first, ctx, data) beats of one snapshot of 12 elements."""
    return [(int(k == 0), ctx, pack_beat(elements[4 * k:4 * k + 4])) for k in range(3)]


def matrix_beats(u_i: list[int], u_q: list[int], ctx: int) -> list[tuple[int, int, int, int, int]]:
    """The 312 beats (data128, row, colgrp, ctx, mask) of one matrix."""
    beats = []
    for row in range(ROWS):
        for group in range(row // 4, GROUPS):
            data = 0
            mask = 0
            for lane in range(4):
                column = 4 * group + lane
                if column < row:
                    continue
                lag = column - row
                mask |= 1 << lane
                entry = (u_i[lag] & 0xFFFF) | (u_q[lag] & 0xFFFF) << 16
                data |= entry << (32 * lane)
            beats.append((data, row, group, ctx, mask))
    return beats


def unpack_matrix_beat(data: int) -> list[tuple[int, int]]:
    return [(signed(data >> (32 * k), 16), signed(data >> (32 * k + 16), 16))
            for k in range(4)]


# ------------------------------------------------------------------------------
# Readout
# ------------------------------------------------------------------------------

def readout(raw_i: list[list[int]], raw_q: list[list[int]], weight: list[int],
            cfg: int, length: int, lanes: int) -> tuple[list[int], list[int], bool]:
    """Scaler passes 1 and 2. Returns u_I, u_Q and whether err_slot is set."""
    slot_count = slots(lanes)
    u_i = [0] * LAGS
    u_q = [0] * LAGS
    slot_error = False

    # pass 1
    for lag in range(LAGS):
        word = weight[64 * cfg + lag]
        if word >> 30 != KIND_PRESENT:
            continue
        reciprocal = word & 0xFFFF
        bank = word >> 16 & 3
        slot = word >> 18 & 31
        if bank >= lanes or slot >= slot_count:
            slot_error = True
            continue
        u_i[lag] = scale(raw_i[bank][slot], reciprocal, length)
        u_q[lag] = scale(-raw_q[bank][slot], reciprocal, length)

    # pass 2
    def value(values: list[int], lag: int) -> int:
        return values[lag] if lag < LAGS else 0

    for lag in range(LAGS):
        word = weight[64 * cfg + lag]
        if word >> 30 != KIND_HOLE:
            continue
        low = word & 63
        high = word >> 6 & 63
        fraction = word >> 12 & 255
        u_i[lag] = interpolate(value(u_i, low), value(u_i, high), fraction)
        u_q[lag] = interpolate(value(u_q, low), value(u_q, high), fraction)

    return u_i, u_q, slot_error


# ------------------------------------------------------------------------------
# Ring frames
# ------------------------------------------------------------------------------

def _zeros4() -> list[int]:
    return [0] * CONFIGS


def _zeros16() -> list[int]:
    return [0] * 16


@dataclass
class Frame:
    """Writable fields of a ring frame. Context lists may be longer than NCTX."""
    command: int = 0
    table: int = 0
    address: int = 0
    data: int = 0
    enable: int = 0
    clear_errors: int = 0
    base: list[int] = field(default_factory=_zeros4)
    count: list[int] = field(default_factory=_zeros4)
    ctx_cfg: list[int] = field(default_factory=_zeros16)
    ctx_len: list[int] = field(default_factory=_zeros16)
    ctx_start: list[int] = field(default_factory=_zeros16)


def _field(name: str, value: int, bits: int) -> int:
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit in {bits} bits")
    return value


def _entry(values: list[int], index: int) -> int:
    return values[index] if index < len(values) else 0


def encode_frame(frame: Frame, lanes: int) -> int:
    """RING image of a frame with status bits zero. Bit k is RING[k]."""
    access = (_field("command", frame.command, 2)
              | _field("table", frame.table, 1) << 2
              | _field("address", frame.address, 8) << 3
              | _field("data", frame.data, 64) << 11)
    control = (_field("enable", frame.enable, 1)
               | _field("clear_errors", frame.clear_errors, 1) << 1)
    configuration = 0
    for c in range(CONFIGS):
        configuration |= _field(f"base[{c}]", _entry(frame.base, c), 8) << (15 * c)
        configuration |= _field(f"count[{c}]", _entry(frame.count, c), 7) << (15 * c + 8)
    context = 0
    for x in range(contexts(lanes)):
        context |= _field(f"ctx_cfg[{x}]", _entry(frame.ctx_cfg, x), 2) << (9 * x)
        context |= _field(f"ctx_len[{x}]", _entry(frame.ctx_len, x), 3) << (9 * x + 2)
        context |= _field(f"ctx_start[{x}]", _entry(frame.ctx_start, x), 4) << (9 * x + 5)
    return (access << ACCESS_LSB | control << CONTROL_LSB
            | configuration << CONFIG_LSB | context << CONTEXT_LSB)


def decode_capture(image: int, lanes: int) -> dict:
    """Every field of a RING image, by the field names of the ring segment tables.

    The context fields are given as cfg, len and start, and also under the
    Frame names ctx_cfg, ctx_len and ctx_start.
    """
    nctx = contexts(lanes)
    if not 0 <= image < (1 << ring_bits(lanes)):
        raise ValueError("image is wider than the ring")
    status = image & ((1 << 48) - 1)
    access = image >> ACCESS_LSB & ((1 << 75) - 1)
    control = image >> CONTROL_LSB & 0xFF
    configuration = image >> CONFIG_LSB & ((1 << 60) - 1)
    context = image >> CONTEXT_LSB
    fields = {
        "snapshots": status & 0xFFFF,
        "matrices": status >> 16 & 0xFFFF,
        "err_beat": status >> 32 & 1,
        "err_context": status >> 33 & 1,
        "err_slot": status >> 34 & 1,
        "err_refused": status >> 35 & 1,
        "reset_seen": status >> 36 & 1,
        "in_use": status >> 37 & 15,
        "enabled": status >> 41 & 1,
        "status_valid": status >> STATUS_VALID & 1,
        "status_spare": status >> 43 & 7,
        "lost": status >> 46 & 1,
        "busy": status >> 47 & 1,
        "command": access & 3,
        "table": access >> 2 & 1,
        "address": access >> 3 & 0xFF,
        "data": access >> 11,
        "enable": control & 1,
        "clear_errors": control >> 1 & 1,
        "control_spare": control >> 2,
        "base": [configuration >> (15 * c) & 0xFF for c in range(CONFIGS)],
        "count": [configuration >> (15 * c + 8) & 0x7F for c in range(CONFIGS)],
        "cfg": [context >> (9 * x) & 3 for x in range(nctx)],
        "len": [context >> (9 * x + 2) & 7 for x in range(nctx)],
        "start": [context >> (9 * x + 5) & 15 for x in range(nctx)],
    }
    fields["ctx_cfg"] = fields["cfg"]
    fields["ctx_len"] = fields["len"]
    fields["ctx_start"] = fields["start"]
    return fields


def decode_frame(image: int, lanes: int) -> Frame:
    """The writable fields of a RING image, as a Frame."""
    fields = decode_capture(image, lanes)
    return Frame(command=fields["command"], table=fields["table"],
                 address=fields["address"], data=fields["data"],
                 enable=fields["enable"], clear_errors=fields["clear_errors"],
                 base=list(fields["base"]), count=list(fields["count"]),
                 ctx_cfg=list(fields["cfg"]), ctx_len=list(fields["len"]),
                 ctx_start=list(fields["start"]))


def ring_shift_in(image: int, lanes: int) -> list[int]:
    """ring_si values for one frame, in shift order (bit 0 first)."""
    return [image >> k & 1 for k in range(ring_bits(lanes))]


# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------

class Engine:
    """The core and the ring's capture path, at quiescent points.

    The tables, the banks, the applied configuration and the last access
    power up as zero here, where the macros and registers without reset are
    unknown. Construction ends in a core reset.
    """

    def __init__(self, lanes: int = 3):
        _check_lanes(lanes)
        self.lanes = lanes
        self.nctx = contexts(lanes)
        self.slots = slots(lanes)

        # tables
        self.schedule = [0] * TABLE_WORDS
        self.weight = [0] * TABLE_WORDS

        # applied configuration, no reset
        self.base = [0] * CONFIGS
        self.count = [0] * CONFIGS
        self.ctx_cfg = [0] * self.nctx
        self.ctx_len = [0] * self.nctx
        self.ctx_start = [0] * self.nctx

        # last access as the ring reads it back, no reset
        self.hold_access = 0

        # bank macros, no reset
        self.bank_i = [[0] * TABLE_WORDS for _ in range(lanes)]
        self.bank_q = [[0] * TABLE_WORDS for _ in range(lanes)]

        self.matrix_log: list[tuple[int, list[int], list[int]]] = []
        self._beats: list[tuple[int, int, int, int, int]] = []
        self.core_reset()

    # --------------------------------------------------------------------------
    # Reset
    # --------------------------------------------------------------------------

    def core_reset(self) -> None:
        self.enable = 0
        self.snapshots = 0
        self.matrices = 0
        self.err_beat = 0
        self.err_context = 0
        self.err_slot = 0
        self.err_refused = 0
        self.reset_seen = 1

        # last access
        self.access_result = ACCESS_NONE
        self.access_table = 0
        self.access_address = 0
        self.access_data = 0

        # snapshot assembly
        self._received = 0
        self._discard = False
        self._snap_ctx = 0
        self._elements: list[tuple[int, int]] = []

        # context states
        self.ctx_count = [0] * self.nctx
        self.ctx_running = [False] * self.nctx
        self.ctx_short = [False] * self.nctx
        self.ctx_period_cfg = [0] * self.nctx
        self.ctx_period_len = [0] * self.nctx

        self.raw_i = [[0] * self.slots for _ in range(self.lanes)]
        self.raw_q = [[0] * self.slots for _ in range(self.lanes)]

    # --------------------------------------------------------------------------
    # Status
    # --------------------------------------------------------------------------

    @property
    def in_use(self) -> int:
        """Configurations with a running period. The raw buffer is always free here."""
        mask = 0
        for x in range(self.nctx):
            if self.ctx_running[x]:
                mask |= 1 << self.ctx_period_cfg[x]
        return mask

    def status_word(self) -> int:
        """Live status bits 41:0, without status_valid."""
        return (self.snapshots & 0xFFFF
                | (self.matrices & 0xFFFF) << 16
                | self.err_beat << 32
                | self.err_context << 33
                | self.err_slot << 34
                | self.err_refused << 35
                | self.reset_seen << 36
                | self.in_use << 37
                | self.enable << 41)

    def access_word(self) -> int:
        """Live last access, as the access segment."""
        return (self.access_result
                | self.access_table << 2
                | self.access_address << 3
                | self.access_data << 11)

    def schedule_range(self, c: int) -> list[int]:
        return [(self.base[c] + k) % TABLE_WORDS for k in range(max(self.count[c], 1))]

    # --------------------------------------------------------------------------
    # Update and capture
    # --------------------------------------------------------------------------

    def update(self, frame: Frame) -> None:
        self.update_image(encode_frame(frame, self.lanes))

    def update_image(self, image: int) -> None:
        """Apply the update registers loaded from a RING image."""
        fields = decode_capture(image, self.lanes)
        in_use = self.in_use
        refused = False

        # table access
        command = fields["command"]
        table = fields["table"]
        address = fields["address"]
        data = fields["data"]
        if command in (COMMAND_WRITE, COMMAND_READ):
            if table == 1:
                data &= 0xFFFFFFFF
            result = ACCESS_DONE
            if command == COMMAND_READ:
                data = (self.weight if table else self.schedule)[address]
            elif self._write_refused(table, address, in_use):
                result = ACCESS_REFUSED
                refused = True
            elif table:
                self.weight[address] = data
            else:
                self.schedule[address] = data
            self.access_result = result
            self.access_table = table
            self.access_address = address
            self.access_data = data

        # last access for read-back
        self.hold_access = self.access_word()

        # configuration
        for c in range(CONFIGS):
            changed = (fields["base"][c] != self.base[c]
                       or fields["count"][c] != self.count[c])
            if changed and in_use >> c & 1:
                refused = True
                continue
            self.base[c] = fields["base"][c]
            self.count[c] = fields["count"][c]

        # context table
        self.ctx_cfg = list(fields["cfg"])
        self.ctx_len = list(fields["len"])
        self.ctx_start = list(fields["start"])

        # control
        if fields["clear_errors"]:
            self.err_beat = 0
            self.err_context = 0
            self.err_slot = 0
            self.err_refused = 0
        if refused:
            self.err_refused = 1
        if fields["enable"] and not self.enable:
            self.ctx_count = list(self.ctx_start)
            self.ctx_running = [False] * self.nctx
        self.enable = fields["enable"]
        self.reset_seen = 0

    def _write_refused(self, table: int, address: int, in_use: int) -> bool:
        for c in range(CONFIGS):
            if not in_use >> c & 1:
                continue
            if table == 1 and address >> 6 == c:
                return True
            if table == 0 and address in self.schedule_range(c):
                return True
        return False

    def capture(self, busy: bool = False, lost: bool = False, copied: bool = True) -> int:
        """The RING image that a capture loads.

        Status is the live status with status_valid set, or zero while the
        ring holds no copy (``copied`` false, after a ring reset). The
        read-back segments are zero while the update handshake is busy.
        """
        status = int(bool(lost)) << 46 | int(bool(busy)) << 47
        if copied:
            status |= self.status_word() | 1 << STATUS_VALID
        if busy:
            return status
        configuration = 0
        for c in range(CONFIGS):
            configuration |= self.base[c] << (15 * c) | self.count[c] << (15 * c + 8)
        context = 0
        for x in range(self.nctx):
            context |= (self.ctx_cfg[x] | self.ctx_len[x] << 2
                        | self.ctx_start[x] << 5) << (9 * x)
        return (status
                | self.hold_access << ACCESS_LSB
                | configuration << CONFIG_LSB
                | context << CONTEXT_LSB)

    # --------------------------------------------------------------------------
    # Snapshot input
    # --------------------------------------------------------------------------

    def beat(self, first: int, ctx: int, data: int) -> None:
        """One accepted snapshot beat."""
        if first:
            if self._received:
                self.err_beat = 1
            ctx &= 15
            self._received = 1
            self._snap_ctx = ctx
            self._discard = ctx >= self.nctx
            if self._discard:
                self.err_context = 1
            self._elements = unpack_beat(data)
            return

        if not self._received:
            self.err_beat = 1
            return

        self._received += 1
        self._elements += unpack_beat(data)
        if self._received < 3:
            return

        self._received = 0
        if self._discard:
            return
        self.snapshots = (self.snapshots + 1) & 0xFFFF
        self._issue(self._snap_ctx, self._elements)

    # --------------------------------------------------------------------------
    # Issue and accumulation
    # --------------------------------------------------------------------------

    def _issue(self, ctx: int, elements: list[tuple[int, int]]) -> None:
        # period state
        is_first = not self.ctx_running[ctx]
        if is_first:
            self.ctx_running[ctx] = True
            self.ctx_short[ctx] = self.ctx_count[ctx] != 0
            self.ctx_period_cfg[ctx] = self.ctx_cfg[ctx]
            self.ctx_period_len[ctx] = period_length(self.ctx_len[ctx])
        cfg = self.ctx_period_cfg[ctx]
        length = self.ctx_period_len[ctx]
        is_end = self.ctx_count[ctx] + 1 >= (1 << length)
        is_final = is_end and not self.ctx_short[ctx]
        if is_end:
            self.ctx_count[ctx] = 0
            self.ctx_running[ctx] = False
        else:
            self.ctx_count[ctx] += 1

        # products
        padded = elements + [(0, 0)] * 4
        for address in self.schedule_range(cfg):
            word = self.schedule[address]
            for lane in range(self.lanes):
                fields = decode_schedule_lane(word >> (16 * lane) & 0xFFFF)
                if not fields["valid"]:
                    continue
                slot = fields["slot"]
                if slot >= self.slots:
                    self.err_slot = 1
                    continue
                p_i, p_q = product(padded[fields["i"]], padded[fields["j"]])
                self._accumulate(lane, ctx * self.slots + slot, slot, p_i, p_q,
                                 fields["first"] and is_first,
                                 fields["last"] and is_final)

        if is_final:
            self._read_out(ctx, cfg, length)

    def _accumulate(self, lane: int, word: int, slot: int, p_i: int, p_q: int,
                    load: bool, store: bool) -> None:
        if load:
            acc_i, acc_q = p_i, p_q
        else:
            acc_i = sat32(self.bank_i[lane][word] + p_i)
            acc_q = sat32(self.bank_q[lane][word] + p_q)
        self.bank_i[lane][word] = acc_i
        self.bank_q[lane][word] = acc_q
        if store:
            self.raw_i[lane][slot] = acc_i
            self.raw_q[lane][slot] = acc_q

    # --------------------------------------------------------------------------
    # Readout and output
    # --------------------------------------------------------------------------

    def _read_out(self, ctx: int, cfg: int, length: int) -> None:
        u_i, u_q, slot_error = readout(self.raw_i, self.raw_q, self.weight,
                                       cfg, length, self.lanes)
        if slot_error:
            self.err_slot = 1
        self.matrix_log.append((ctx, u_i, u_q))
        self._beats += matrix_beats(u_i, u_q, ctx)
        self.matrices = (self.matrices + 1) & 0xFFFF

    def take_beats(self) -> list[tuple[int, int, int, int, int]]:
        beats = self._beats
        self._beats = []
        return beats
