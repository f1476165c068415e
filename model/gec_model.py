#!/usr/bin/env python3
# Reference model of the gec encoder

import argparse
import fractions
import operator
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

MASK8 = 0xFF
MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF

# Network sizes
EMBEDDING_ELEMENTS = 32
HIDDEN_ELEMENTS = 32
SYMBOLS = 256
LANES = 64
LANES_PER_SRAM = 16
WEIGHT_SRAMS = 4
OUTPUT_PASSES = 4
OUTPUT_ROW_BASE = 32
USED_WEIGHT_ROWS = 160
USED_BIAS_WORDS = 128

# Node queue limits
LIST_ENTRIES = 2048
MAX_DEPTH = 7

# Sticky error bits, STATUS[10:8] shifted down by 8
OVERFLOW = 0x1
EARLY_LAST = 0x2
EXCESS = 0x4
ERROR_NAMES = ((OVERFLOW, "OVERFLOW"), (EARLY_LAST, "EARLY_LAST"), (EXCESS, "EXCESS"))

# Register map
ID_ADDRESS = 0x0000
CTRL_ADDRESS = 0x0004
STATUS_ADDRESS = 0x0008
SHIFTS_ADDRESS = 0x000C
ID_VALUE = 0x47454301
CTRL_ENABLE = 0x1
CTRL_FREEZE = 0x2

# Table windows: name, base address, rows, AXI words per row
TABLE_WINDOWS = (
    ("parent", 0x2000, 256, 8),
    ("grandparent", 0x4000, 256, 8),
    ("sibling", 0x6000, 256, 8),
    ("octdepth", 0x8000, 64, 8),
    ("bias", 0x9000, 256, 1),
    ("weight", 0xC000, 256, 16),
)
EMBEDDING_TABLES = ("parent", "grandparent", "sibling", "octdepth")

# Range coder
TOP = 1 << 24
FLUSH_SHIFTS = 5
# A subtree of 65,535 symbols shifts at most three times a symbol and five
# times at the flush, so pending stays below 1 + 3 * 65,535 + 5 < 2^18.
PENDING_BITS = 18


def error_text(flags):
    names = [name for bit, name in ERROR_NAMES if flags & bit]
    return "+".join(names) if names else "none"


# ---------------------------------------------------------------------------
# Frequency table

def frequency_formula(k):
    return 1 + int(2.0 ** (k / 20))


def integer_root(value, degree):
    """Largest n with n**degree <= value."""
    low = 0
    high = 1
    while high ** degree <= value:
        high *= 2
    while high - low > 1:
        middle = (low + high) // 2
        if middle ** degree <= value:
            low = middle
        else:
            high = middle
    return low


def frequency_exact(k):
    return 1 + integer_root(1 << k, 20)


FREQ = [frequency_formula(k) for k in range(256)]
FREQUENCY_BITS = 13


def check_frequency_table():
    """Return a list of faults in FREQ against the exact integer calculation."""
    faults = []
    for k in range(256):
        if FREQ[k] != frequency_exact(k):
            faults.append(f"FREQ[{k}] = {FREQ[k]}, exact {frequency_exact(k)}")
        if not 0 < FREQ[k] < (1 << FREQUENCY_BITS):
            faults.append(f"FREQ[{k}] = {FREQ[k]} does not fit {FREQUENCY_BITS} bits")
    if FREQ[0] != 2 or FREQ[255] != 6889:
        faults.append(f"end points {FREQ[0]} and {FREQ[255]}, expected 2 and 6889")
    if SYMBOLS * FREQ[255] >= 1 << 21:
        faults.append("largest total does not fit 21 bits")
    if SYMBOLS * FREQ[0] < 512:
        faults.append("smallest total is below 512")
    return faults


# ---------------------------------------------------------------------------
# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def requant(value, shift):
    """Arithmetic right shift, rounding half away from zero, saturating to INT8."""
    magnitude = abs(value)
    if shift > 0:
        magnitude = (magnitude + (1 << (shift - 1))) >> shift
    result = -magnitude if value < 0 else magnitude
    return max(-128, min(127, result))


@dataclass(frozen=True)
class Shifts:
    context: int = 0
    hidden: int = 0
    logit: int = 0
    bias: int = 0

    @staticmethod
    def from_word(word):
        return Shifts(word & 0x1F, (word >> 8) & 0x1F, (word >> 16) & 0x1F, (word >> 24) & 0xF)

    def word(self):
        return self.context | (self.hidden << 8) | (self.logit << 16) | (self.bias << 24)

    def __str__(self):
        return (f"CTX_SHIFT {self.context}, HIDDEN_SHIFT {self.hidden}, "
                f"LOGIT_SHIFT {self.logit}, BIAS_SHIFT {self.bias}")


# ---------------------------------------------------------------------------
# Table layouts in memory

def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & MASK8) << (8 * index)
    return word


def unpack_bytes(word, count):
    return [signed(word >> (8 * index), 8) for index in range(count)]


def split_words(value, count):
    return [(value >> (32 * index)) & MASK32 for index in range(count)]


def embedding_row_words(elements):
    """Element j in bits 8j+7:8j of the 256-bit row, that is AXI word j/4, byte j%4."""
    assert len(elements) == EMBEDDING_ELEMENTS
    return split_words(pack_bytes(elements), 8)


def weight_row_words(lanes):
    """Lane 16s+b is byte b of SRAM s's 128-bit row, and AXI words 4s..4s+3 hold that row."""
    assert len(lanes) == LANES
    return split_words(pack_bytes(lanes), 16)


def weight_rows(hidden, output, spare):
    """Lay out the two layers as the 160 used weight rows of 64 lanes.

    hidden[j][n] is Wh[j][n], output[j][m] is Wo[j][m], and spare[j][n] fills
    lanes 32..63 of the hidden rows, which the core reads but never uses.
    """
    rows = []
    for j in range(HIDDEN_ELEMENTS):
        rows.append(list(hidden[j]) + list(spare[j]))
    for p in range(OUTPUT_PASSES):
        for j in range(HIDDEN_ELEMENTS):
            rows.append([output[j][64 * p + n] for n in range(LANES)])
    return rows


def bias_words(biases):
    """Word 32p+i holds the INT16 biases of logit 64p+i (bits 15:0) and 64p+32+i (bits 31:16)."""
    assert len(biases) == SYMBOLS
    words = []
    for p in range(OUTPUT_PASSES):
        for i in range(32):
            low = biases[64 * p + i] & MASK16
            high = biases[64 * p + 32 + i] & MASK16
            words.append(low | (high << 16))
    return words


def window_base(name):
    for window, base, _, _ in TABLE_WINDOWS:
        if window == name:
            return base
    raise KeyError(name)


def row_writes(name, row, words):
    """AXI writes of one table row, in increasing word order so the last word commits."""
    stride = 4 * len(words)
    base = window_base(name) + stride * row
    return [(base + 4 * index, word) for index, word in enumerate(words)]


@dataclass
class TableSet:
    """Logical contents of every table, INT8 and INT16 values."""
    parent: list
    grandparent: list
    sibling: list
    octdepth: list
    weights: list
    biases: list

    def writes(self, rows_read):
        """AXI writes of the embedding rows in rows_read, every used weight row and bias word."""
        writes = []
        for name in EMBEDDING_TABLES:
            table = getattr(self, name)
            for row in sorted(rows_read[name]):
                writes += row_writes(name, row, embedding_row_words(table[row]))
        for row in range(USED_WEIGHT_ROWS):
            writes += row_writes("weight", row, weight_row_words(self.weights[row]))
        for index, word in enumerate(bias_words(self.biases)):
            writes += row_writes("bias", index, [word])
        return writes


class UnwrittenRow(Exception):
    pass


class Memories:
    """SRAM images as the core holds them; a row never written reads as None."""

    def __init__(self):
        self.parent = [None] * 256
        self.grandparent = [None] * 256
        self.sibling = [None] * 256
        self.octdepth = [None] * 64
        self.weight = [[None] * 256 for _ in range(WEIGHT_SRAMS)]
        self.bias = [None] * 256

    @staticmethod
    def read(rows, index, name):
        value = rows[index]
        if value is None:
            raise UnwrittenRow(f"{name} row {index} is read but was never written")
        return value

    def embedding(self, name, row):
        return unpack_bytes(self.read(getattr(self, name), row, name), EMBEDDING_ELEMENTS)

    def weight_lanes(self, row):
        lanes = []
        for sram in range(WEIGHT_SRAMS):
            word = self.read(self.weight[sram], row, f"weight {sram}")
            lanes += unpack_bytes(word, LANES_PER_SRAM)
        return lanes

    def bias16(self, logit):
        p, i = divmod(logit, 64)
        word = self.read(self.bias, 32 * p + i % 32, "bias")
        half = word >> 16 if i >= 32 else word
        return signed(half, 16)


class RegisterFile:
    """AXI4-Lite writes that load the tables, SHIFTS and CTRL, with the row staging register."""

    def __init__(self):
        self.memories = Memories()
        self.shifts_word = 0
        self.ctrl_word = 0
        self.staging = 0

    @property
    def shifts(self):
        return Shifts.from_word(self.shifts_word)

    @staticmethod
    def merge(old, data, strobe, position=0):
        for lane in range(4):
            if strobe >> lane & 1:
                shift = 32 * position + 8 * lane
                old &= ~(MASK8 << shift)
                old |= ((data >> (8 * lane)) & MASK8) << shift
        return old

    def write(self, address, data, strobe=0xF):
        """Return the response, "OKAY" or "SLVERR"."""
        address &= 0xFFFC

        # Configuration
        if address == SHIFTS_ADDRESS:
            self.shifts_word = self.merge(self.shifts_word, data, strobe) & 0x0F1F1F1F
            return "OKAY"
        if address == CTRL_ADDRESS:
            if strobe & 1:
                self.ctrl_word = data & (CTRL_ENABLE | CTRL_FREEZE)
            return "OKAY"

        # Table windows
        for name, base, rows, words in TABLE_WINDOWS:
            if base <= address < base + 4 * rows * words:
                row, word = divmod((address - base) // 4, words)
                if name == "weight":
                    sram, position = divmod(word, 4)
                    self.staging = self.merge(self.staging, data, strobe, position)
                    if position == 3:
                        self.memories.weight[sram][row] = self.staging & ((1 << 128) - 1)
                elif name == "bias":
                    self.staging = self.merge(self.staging, data, strobe, 0)
                    self.memories.bias[row] = self.staging & MASK32
                else:
                    self.staging = self.merge(self.staging, data, strobe, word)
                    if word == 7:
                        getattr(self.memories, name)[row] = self.staging
                return "OKAY"

        return "SLVERR"


# ---------------------------------------------------------------------------
# Network

@dataclass(frozen=True)
class Context:
    parent: int
    grandparent: int
    sibling: int
    octdepth: int


ZERO_CONTEXT = Context(0, 0, 0, 0)


class Network:
    """Layer weights read out of the SRAM images through the layouts above."""

    def __init__(self, memories):
        self.memories = memories
        rows = [memories.weight_lanes(row) for row in range(USED_WEIGHT_ROWS)]

        # Hidden layer, rows 0..31, lanes 0..31
        self.hidden_columns = [[rows[j][n] for j in range(EMBEDDING_ELEMENTS)] for n in range(HIDDEN_ELEMENTS)]

        # Output layer, rows 32+32p+j, lane n is logit 64p+n
        self.output_columns = []
        for m in range(SYMBOLS):
            p, n = divmod(m, 64)
            self.output_columns.append([rows[OUTPUT_ROW_BASE + 32 * p + j][n] for j in range(HIDDEN_ELEMENTS)])

        self.biases = [memories.bias16(m) for m in range(SYMBOLS)]
        self.embedding_cache = {}

    def embedding(self, name, row):
        key = (name, row)
        if key not in self.embedding_cache:
            self.embedding_cache[key] = self.memories.embedding(name, row)
        return self.embedding_cache[key]


@dataclass
class Evaluation:
    sums: list
    context: list
    hidden_sums: list
    hidden: list
    logit_sums: list
    logits: list
    frequencies: list


def evaluate(network, shifts, context):
    """Context vector, hidden layer, logits and frequencies of one symbol."""

    # Sum four embeddings and requantize
    rows = [
        network.embedding("parent", context.parent),
        network.embedding("grandparent", context.grandparent),
        network.embedding("sibling", context.sibling),
        network.embedding("octdepth", context.octdepth),
    ]
    sums = [a + b + c + d for a, b, c, d in zip(*rows)]
    c = [requant(value, shifts.context) for value in sums]

    # Hidden layer with ReLU
    hidden_sums = [sum(map(operator.mul, c, column)) for column in network.hidden_columns]
    h = [requant(max(0, value), shifts.hidden) for value in hidden_sums]

    # Output layer with the shifted INT16 bias
    logit_sums = []
    for m in range(SYMBOLS):
        value = sum(map(operator.mul, h, network.output_columns[m])) + (network.biases[m] << shifts.bias)
        assert -(1 << 31) <= value < 1 << 31, "logit sum leaves INT32"
        logit_sums.append(value)
    x = [requant(value, shifts.logit) for value in logit_sums]

    # Map each logit to its frequency
    f = [FREQ[value + 128] for value in x]
    return Evaluation(sums, c, hidden_sums, h, logit_sums, x, f)


def symbol_interval(frequencies, symbol):
    """Cumulative count below the symbol, its frequency and the total."""
    cum = sum(frequencies[:symbol])
    return cum, frequencies[symbol], sum(frequencies)


# ---------------------------------------------------------------------------
# Node queue

@dataclass(frozen=True)
class Entry:
    parent: int
    grandparent: int
    octant: int
    depth: int
    first_child: int

    def word(self):
        """39-bit list word; bits 38:23 are zero."""
        return ((self.parent << 15) | (self.grandparent << 7) | (self.octant << 4)
                | (self.depth << 1) | self.first_child)


ROOT_ENTRY = Entry(0, 0, 0, 0, 1)


def lowest_set_bit(byte):
    return (byte & -byte).bit_length() - 1


class NodeQueue:
    """Level lists of one subtree, as the node queue manager keeps them."""

    def __init__(self):
        self.level = 0
        self.entries = [ROOT_ENTRY]
        self.level_size = 1
        self.position = 0
        self.next_entries = []
        self.next_size = 0
        self.previous_byte = 0
        self.complete = False

    def has_entry(self):
        return not self.complete and self.position < LIST_ENTRIES

    def context(self):
        """Context of the next byte; it does not depend on that byte."""
        if not self.has_entry():
            return ZERO_CONTEXT
        entry = self.entries[self.position]
        sibling = 0 if entry.first_child else self.previous_byte
        return Context(entry.parent, entry.grandparent, sibling, 8 * entry.depth + entry.octant)

    def push(self, byte, last):
        """Take the byte, append its children and return the error flags it raises."""
        flags = 0

        # Excess byte after a complete tree
        if self.complete:
            flags |= EXCESS
            if last:
                flags |= EARLY_LAST
            return flags

        # Entry of this byte, or the zero entry past the end of the list
        if self.position < LIST_ENTRIES:
            entry = self.entries[self.position]
        else:
            entry = Entry(0, 0, 0, min(self.level, MAX_DEPTH), 0)
            flags |= OVERFLOW

        # Children for the next level, counted in full
        first = lowest_set_bit(byte)
        for octant in range(8):
            if byte >> octant & 1:
                child = Entry(byte, entry.parent, octant, min(self.level + 1, MAX_DEPTH), int(octant == first))
                if self.next_size < LIST_ENTRIES:
                    self.next_entries.append(child)
                else:
                    flags |= OVERFLOW
                self.next_size += 1

        # Advance, closing the level after its last byte
        self.previous_byte = byte
        self.position += 1
        level_end = self.position == self.level_size
        if level_end:
            if self.next_size == 0:
                self.complete = True
            else:
                self.level += 1
                self.entries = self.next_entries
                self.level_size = self.next_size
                self.position = 0
                self.next_entries = []
                self.next_size = 0
                self.previous_byte = 0

        if last and not level_end:
            flags |= EARLY_LAST
        return flags


# ---------------------------------------------------------------------------
# Range coder

class RangeEncoder:
    def __init__(self):
        self.low = 0
        self.range = MASK32
        self.cache = 0
        self.pending = 1
        self.output = bytearray()
        self.carries = 0
        self.most_pending = 1
        self.longest_carry_run = 0

    def clone(self):
        """Copy of the coder state without its output."""
        copy = RangeEncoder()
        copy.low = self.low
        copy.range = self.range
        copy.cache = self.cache
        copy.pending = self.pending
        return copy

    def encode(self, cum, freq, total):
        """Code one symbol and return the number of renormalization shifts."""
        r = self.range // total
        self.low += r * cum
        self.range = r * freq
        shifts = 0
        while self.range < TOP:
            self.range = (self.range << 8) & MASK32
            self.shift_low()
            shifts += 1
        assert shifts <= 3
        return shifts

    def shift_low(self):
        if (self.low & MASK32) < 0xFF000000 or self.low >= 1 << 32:
            carry = self.low >> 32
            if carry:
                self.carries += 1
                self.longest_carry_run = max(self.longest_carry_run, self.pending)
            self.output.append((self.cache + carry) & MASK8)
            for _ in range(self.pending - 1):
                self.output.append((0xFF + carry) & MASK8)
            self.pending = 0
            self.cache = (self.low >> 24) & MASK8
        self.pending += 1
        self.most_pending = max(self.most_pending, self.pending)
        assert self.pending < 1 << PENDING_BITS
        self.low = (self.low & 0xFFFFFF) << 8

    def flush(self):
        for _ in range(FLUSH_SHIFTS):
            self.shift_low()
        return bytes(self.output)


class DecodeError(Exception):
    pass


class RangeDecoder:
    def __init__(self, data):
        if len(data) < 5:
            raise DecodeError(f"packet of {len(data)} bytes is shorter than 5")
        if data[0] != 0:
            raise DecodeError(f"first byte is {data[0]:#04x}, not 0")
        self.data = data
        self.position = 5
        self.code = int.from_bytes(data[1:5], "big")
        self.range = MASK32

    def decode(self, frequencies):
        total = sum(frequencies)
        r = self.range // total
        target = self.code // r
        if target >= total:
            raise DecodeError(f"code value {target} is beyond the total {total}")

        # Find the symbol whose interval holds the target
        cum = 0
        symbol = 0
        while cum + frequencies[symbol] <= target:
            cum += frequencies[symbol]
            symbol += 1

        self.code -= r * cum
        self.range = r * frequencies[symbol]
        while self.range < TOP:
            self.range = (self.range << 8) & MASK32
            self.code = ((self.code << 8) | self.next_byte()) & MASK32
        return symbol

    def next_byte(self):
        if self.position >= len(self.data):
            raise DecodeError("packet ends before the last symbol")
        byte = self.data[self.position]
        self.position += 1
        return byte

    def unread(self):
        return len(self.data) - self.position


# ---------------------------------------------------------------------------
# Subtrees and packets

@dataclass
class SymbolRecord:
    byte: int
    last: bool
    context: Context
    errors: int
    cum: int
    freq: int
    total: int
    renormalizations: int
    bytes_out: int


@dataclass
class Statistics:
    symbols: int = 0
    logit_counts: list = field(default_factory=lambda: [0] * 256)
    hidden_nonzero: int = 0
    renormalizations: list = field(default_factory=lambda: [0] * 4)
    carries: int = 0
    most_pending: int = 0
    longest_carry_run: int = 0
    smallest_total: int = 1 << 21
    largest_total: int = 0

    def add(self, evaluation, record):
        self.symbols += 1
        for value in evaluation.logits:
            self.logit_counts[value + 128] += 1
        self.hidden_nonzero += sum(1 for value in evaluation.hidden if value)
        self.renormalizations[record.renormalizations] += 1
        self.smallest_total = min(self.smallest_total, record.total)
        self.largest_total = max(self.largest_total, record.total)

    def summary(self):
        logits = self.symbols * SYMBOLS
        distinct = sum(1 for count in self.logit_counts if count)
        low = min(k for k in range(256) if self.logit_counts[k]) - 128
        high = max(k for k in range(256) if self.logit_counts[k]) - 128
        return [
            f"logits {low}..{high}, {distinct} distinct values, "
            f"{100 * self.logit_counts[0] / logits:.1f}% at -128, {100 * self.logit_counts[255] / logits:.1f}% at 127",
            f"hidden activations nonzero {100 * self.hidden_nonzero / (self.symbols * HIDDEN_ELEMENTS):.1f}%",
            f"totals {self.smallest_total}..{self.largest_total}, "
            f"shifts per symbol 0/1/2/3: {'/'.join(str(n) for n in self.renormalizations)}, "
            f"carries {self.carries}, longest pending run {self.most_pending}, "
            f"longest run carried {self.longest_carry_run}",
        ]


def encode_subtree(network, shifts, data, statistics=None):
    """Code one subtree's bytes (TLAST on the last) and return its packet and records."""
    queue = NodeQueue()
    coder = RangeEncoder()
    records = []
    for position, byte in enumerate(data):
        last = position == len(data) - 1
        context = queue.context()
        errors = queue.push(byte, last)
        evaluation = evaluate(network, shifts, context)
        cum, freq, total = symbol_interval(evaluation.frequencies, byte)
        renormalizations = coder.encode(cum, freq, total)
        record = SymbolRecord(byte, last, context, errors, cum, freq, total, renormalizations, len(coder.output))
        records.append(record)
        if statistics is not None:
            statistics.add(evaluation, record)
    packet = coder.flush()
    assert packet[0] == 0
    if statistics is not None:
        statistics.carries += coder.carries
        statistics.most_pending = max(statistics.most_pending, coder.most_pending)
        statistics.longest_carry_run = max(statistics.longest_carry_run, coder.longest_carry_run)
    return packet, records


def decode_subtree(network, shifts, packet, length):
    """Decode a packet back to its bytes, rebuilding each context from the bytes decoded so far."""
    queue = NodeQueue()
    decoder = RangeDecoder(packet)
    data = []
    for position in range(length):
        context = queue.context()
        evaluation = evaluate(network, shifts, context)
        byte = decoder.decode(evaluation.frequencies)
        queue.push(byte, position == length - 1)
        data.append(byte)
    if decoder.unread():
        raise DecodeError(f"{decoder.unread()} bytes left after the last symbol")
    return data


def pack_beats(packet):
    """Code beats of one packet: (tdata, tkeep, tlast), byte b in lane b%8 of beat b/8."""
    beats = []
    for start in range(0, len(packet), 8):
        chunk = packet[start:start + 8]
        tdata = int.from_bytes(chunk, "little")
        tkeep = (1 << len(chunk)) - 1
        beats.append((tdata, tkeep, start + 8 >= len(packet)))
    return beats


def split_subtrees(nodes):
    """Split (byte, last) pairs into subtrees; each ends at its TLAST byte."""
    subtrees = []
    current = []
    for byte, last in nodes:
        current.append(byte)
        if last:
            subtrees.append(current)
            current = []
    if current:
        raise ValueError("node stream ends without TLAST")
    return subtrees


def rows_read(nodes):
    """Embedding rows that the contexts of a node stream read, per table."""
    rows = {name: set() for name in EMBEDDING_TABLES}
    for data in split_subtrees(nodes):
        queue = NodeQueue()
        for position, byte in enumerate(data):
            context = queue.context()
            queue.push(byte, position == len(data) - 1)
            rows["parent"].add(context.parent)
            rows["grandparent"].add(context.grandparent)
            rows["sibling"].add(context.sibling)
            rows["octdepth"].add(context.octdepth)
    return rows


# ---------------------------------------------------------------------------
# Test cases

@dataclass
class CaseResult:
    shifts: Shifts
    subtrees: list
    packets: list
    records: list
    errors: list
    statistics: Statistics

    @property
    def sticky(self):
        flags = 0
        for value in self.errors:
            flags |= value
        return flags

    def code(self):
        stream = []
        for packet in self.packets:
            stream += [(byte, index == len(packet) - 1) for index, byte in enumerate(packet)]
        return stream

    def expect(self):
        node_bytes = sum(len(data) for data in self.subtrees)
        code_bytes = sum(len(packet) for packet in self.packets)
        return [self.sticky, node_bytes & MASK32, code_bytes & MASK32, len(self.packets) & MASK32]

    def starts(self):
        pairs = []
        node_index = 0
        code_index = 0
        for data, packet in zip(self.subtrees, self.packets):
            pairs += [node_index, code_index]
            node_index += len(data)
            code_index += len(packet)
        return pairs


def load_registers(writes):
    registers = RegisterFile()
    for address, data in writes:
        response = registers.write(address, data)
        if response != "OKAY":
            raise ValueError(f"write of {data:#010x} to {address:#06x} answers {response}")
    return registers


def run_case(writes, nodes):
    registers = load_registers(writes)
    network = Network(registers.memories)
    shifts = registers.shifts
    statistics = Statistics()
    subtrees = split_subtrees(nodes)
    packets = []
    records = []
    errors = []
    for data in subtrees:
        packet, subtree_records = encode_subtree(network, shifts, data, statistics)
        packets.append(packet)
        records.append(subtree_records)
        flags = 0
        for record in subtree_records:
            flags |= record.errors
        errors.append(flags)
    return CaseResult(shifts, subtrees, packets, records, errors, statistics)


def write_memh(path, words, digits, count=None):
    count = len(words) if count is None else count
    limit = 1 << (4 * digits)
    lines = []
    for word in [count] + list(words):
        if not 0 <= word < limit:
            raise ValueError(f"{path.name}: {word:#x} does not fit {digits} hex digits")
        lines.append(f"{word:0{digits}x}")
    path.write_text("\n".join(lines) + "\n")


def read_memh(path):
    words = []
    for line in path.read_text().splitlines():
        text = line.split("//")[0].strip()
        words += [int(token, 16) for token in text.split()]
    if not words:
        raise ValueError(f"{path} is empty")
    return words


def write_case(directory, writes, nodes):
    directory.mkdir(parents=True, exist_ok=True)
    result = run_case(writes, nodes)
    write_memh(directory / "tables.memh", [(address << 32) | data for address, data in writes], 12)
    write_memh(directory / "nodes.memh", [(int(last) << 8) | byte for byte, last in nodes], 3)
    write_memh(directory / "code.memh", [(int(last) << 8) | byte for byte, last in result.code()], 3)
    write_memh(directory / "expect.memh", result.expect(), 8)
    write_memh(directory / "subtrees.memh", result.starts(), 8, count=len(result.subtrees))
    return result


def load_case(directory):
    """Read the five files of a case and check their counts."""
    files = {}
    for name in ("tables", "nodes", "code", "expect", "subtrees"):
        words = read_memh(directory / f"{name}.memh")
        expected = 2 * words[0] if name == "subtrees" else words[0]
        if len(words) - 1 != expected:
            raise ValueError(f"{name}.memh holds {len(words) - 1} entries, its count says {expected}")
        files[name] = words[1:]
    writes = [(word >> 32, word & MASK32) for word in files["tables"]]
    nodes = [(word & MASK8, bool(word >> 8 & 1)) for word in files["nodes"]]
    code = [(word & MASK8, bool(word >> 8 & 1)) for word in files["code"]]
    return writes, nodes, code, files["expect"], files["subtrees"]


def check_case(directory):
    """Return the faults found in one case directory."""
    writes, nodes, code, expect, starts = load_case(directory)
    faults = []

    # Writes are SHIFTS first, then rows in the order that commits each one
    if not writes or writes[0][0] != SHIFTS_ADDRESS:
        faults.append("the first write is not SHIFTS")

    # Encode again and compare every file
    result = run_case(writes, nodes)
    expected_code = result.code()
    if code != expected_code:
        index = next((i for i, (a, b) in enumerate(zip(code, expected_code)) if a != b), min(len(code), len(expected_code)))
        faults.append(f"code.memh differs from the model first at byte {index} "
                      f"({len(code)} bytes in the file, {len(expected_code)} from the model)")
    if expect != result.expect():
        faults.append(f"expect.memh holds {expect}, the model gives {result.expect()}")
    if starts != result.starts():
        faults.append("subtrees.memh differs from the model")

    # Decode the stored code independently
    registers = load_registers(writes)
    network = Network(registers.memories)
    packets = []
    current = []
    for byte, last in code:
        current.append(byte)
        if last:
            packets.append(bytes(current))
            current = []
    if current:
        faults.append("code.memh ends without a packet's last byte")
    if len(packets) != len(result.subtrees):
        faults.append(f"{len(packets)} packets for {len(result.subtrees)} subtrees")
    for index, (packet, data) in enumerate(zip(packets, result.subtrees)):
        try:
            decoded = decode_subtree(network, registers.shifts, packet, len(data))
        except (DecodeError, UnwrittenRow) as error:
            faults.append(f"packet {index} does not decode: {error}")
            continue
        if decoded != data:
            position = next(i for i, (a, b) in enumerate(zip(decoded, data)) if a != b)
            faults.append(f"packet {index} decodes to other bytes, first at byte {position}")
    return faults, result


# ---------------------------------------------------------------------------
# Self-test

class SelfTest:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, faults):
        if faults:
            self.failed += 1
            print(f"FAIL {name}")
            for fault in faults[:10]:
                print(f"     {fault}")
            if len(faults) > 10:
                print(f"     ... {len(faults) - 10} more")
        else:
            self.passed += 1
            print(f"pass {name}")
        sys.stdout.flush()


def reference_requant(value, shift):
    """requant written with exact fractions, as a second definition."""
    quotient = fractions.Fraction(abs(value), 1 << shift)
    magnitude = int(quotient + fractions.Fraction(1, 2))
    if quotient.denominator == 1:
        magnitude = int(quotient)
    result = magnitude if value >= 0 else -magnitude
    return max(-128, min(127, result))


def test_requant():
    faults = []
    rng = random.Random(1)
    values = {0, 1, -1, 127, 128, -128, -129, (1 << 31) - 1, -(1 << 31)}
    for bit in range(32):
        for offset in (-1, 0, 1):
            values.add((1 << bit) + offset)
            values.add(-(1 << bit) + offset)
    for shift in range(32):
        for multiple in range(-300, 301):
            values.add(multiple << shift)
            if shift:
                values.add((multiple << shift) + (1 << (shift - 1)))
                values.add((multiple << shift) - (1 << (shift - 1)))
    values |= {rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(2000)}
    values = {value for value in values if -(1 << 31) <= value < 1 << 31}
    for shift in range(32):
        for value in values:
            if requant(value, shift) != reference_requant(value, shift):
                faults.append(f"requant({value}, {shift}) = {requant(value, shift)}, "
                              f"expected {reference_requant(value, shift)}")
    if requant(-3, 1) != -2 or requant(3, 1) != 2 or requant(-2, 2) != -1 or requant(-1, 1) != -1:
        faults.append("ties do not round away from zero")
    return faults


def contexts_of(data):
    queue = NodeQueue()
    contexts = []
    flags = []
    for position, byte in enumerate(data):
        contexts.append(queue.context())
        flags.append(queue.push(byte, position == len(data) - 1))
    return contexts, flags


def test_node_queue():
    faults = []

    def expect(name, actual, wanted):
        if actual != wanted:
            faults.append(f"{name}: {actual}, expected {wanted}")

    # Single byte and two levels
    contexts, flags = contexts_of([0x00])
    expect("single byte", (contexts, flags), ([ZERO_CONTEXT], [0]))
    contexts, flags = contexts_of([0x05, 0x80, 0x01])
    expect("two levels", contexts, [ZERO_CONTEXT, Context(0x05, 0, 0, 8), Context(0x05, 0, 0x80, 10)])
    expect("two levels flags", flags, [0, 0, 0])

    # Grandparent and sibling across parents
    contexts, _ = contexts_of([0x81, 0x06, 0x03, 0x11, 0x20, 0x40, 0x01])
    expect("three levels", contexts[3:], [
        Context(0x06, 0x81, 0, 16 + 1),
        Context(0x06, 0x81, 0x11, 16 + 2),
        Context(0x03, 0x81, 0, 16 + 0),
        Context(0x03, 0x81, 0x40, 16 + 1),
    ])

    # Depth saturates at 7 along a chain
    chain = [1 << (level % 8) for level in range(12)]
    contexts, flags = contexts_of(chain)
    for level in range(1, 12):
        octant = (level - 1) % 8
        grandparent = chain[level - 2] if level >= 2 else 0
        expect(f"chain level {level}", contexts[level],
               Context(chain[level - 1], grandparent, 0, 8 * min(level, MAX_DEPTH) + octant))
    expect("chain flags", flags, [0] * 12)

    # TLAST in the middle of a level
    _, flags = contexts_of([0x03, 0x01])
    expect("early last", flags, [0, EARLY_LAST])

    # Bytes after a complete tree
    contexts, flags = contexts_of([0x01, 0x00, 0x55, 0xFF])
    expect("excess contexts", contexts, [ZERO_CONTEXT, Context(1, 0, 0, 8), ZERO_CONTEXT, ZERO_CONTEXT])
    expect("excess flags", flags, [0, 0, EXCESS, EXCESS | EARLY_LAST])

    # Dropped entries: the 2049th entry of level 4 comes from byte 256 of level 3
    data = [0xFF] * (1 + 8 + 64 + 512)
    _, flags = contexts_of(data)
    first = next(index for index, value in enumerate(flags) if value)
    expect("first OVERFLOW", first, 1 + 8 + 64 + 256)
    expect("OVERFLOW only", {value for value in flags[first:]}, {OVERFLOW})

    # Bytes past the end of the list use the zero context, and their children count
    level3 = [0xFF] * 256 + [0x07] + [0x00] * 255
    level4 = [0x00] * 2048 + [0x01, 0x80, 0x03]
    level5 = [0x10, 0x20, 0x40, 0x80]
    data = [0xFF] * 73 + level3 + level4 + level5
    contexts, flags = contexts_of(data)
    start4 = 73 + 512
    expect("last listed byte", contexts[start4 + 2047], Context(0xFF, 0xFF, 0x00, 8 * 4 + 7))
    expect("unlisted bytes", contexts[start4 + 2048:start4 + 2051], [ZERO_CONTEXT] * 3)
    expect("unlisted flags", flags[start4 + 2048:start4 + 2051], [OVERFLOW] * 3)
    expect("children of unlisted bytes", contexts[start4 + 2051:], [
        Context(0x01, 0, 0, 40), Context(0x80, 0, 0, 47), Context(0x03, 0, 0, 40), Context(0x03, 0, 0x40, 41)])
    expect("children flags", flags[start4 + 2051:], [0, 0, 0, 0])

    # List word layout
    expect("entry word", Entry(0xA5, 0x3C, 5, 7, 1).word(), (0xA5 << 15) | (0x3C << 7) | (5 << 4) | (7 << 1) | 1)
    return faults, data


def steered_symbol(coder, frequencies):
    """Symbol that keeps low highest, which builds runs of 0xFF bytes and then carries them."""
    best = None
    best_score = -1
    for symbol in range(SYMBOLS):
        trial = coder.clone()
        trial.encode(*symbol_interval(frequencies, symbol))
        score = (trial.pending << 33) + trial.low
        if score > best_score:
            best = symbol
            best_score = score
    return best


def test_range_coder():
    faults = []
    rng = random.Random(2)
    carries = 0
    longest_carry_run = 0
    shifts_seen = set()
    for trial in range(60):
        length = rng.randint(1, 400)
        steered = trial % 4 == 0
        coder = RangeEncoder()
        tables = []
        symbols = []
        shift_count = 0
        for _ in range(length):
            style = rng.random()
            if style < 0.2:
                frequencies = [FREQ[255]] * SYMBOLS
                symbol = rng.randrange(SYMBOLS)
                frequencies[symbol] = FREQ[0]
            elif style < 0.3:
                frequencies = [FREQ[0]] * SYMBOLS
                symbol = rng.randrange(SYMBOLS)
                frequencies[symbol] = FREQ[255]
            else:
                frequencies = [FREQ[rng.randrange(256)] for _ in range(SYMBOLS)]
                symbol = rng.randrange(SYMBOLS)
            if steered:
                symbol = steered_symbol(coder, frequencies)
            shifts = coder.encode(*symbol_interval(frequencies, symbol))
            shifts_seen.add(shifts)
            shift_count += shifts
            tables.append(frequencies)
            symbols.append(symbol)
        packet = coder.flush()
        carries += coder.carries
        longest_carry_run = max(longest_carry_run, coder.longest_carry_run)
        if packet[0] != 0:
            faults.append(f"trial {trial}: first byte {packet[0]:#04x}")
        if len(packet) != shift_count + FLUSH_SHIFTS:
            faults.append(f"trial {trial}: {len(packet)} bytes for {shift_count} shifts and the flush")
        try:
            decoder = RangeDecoder(packet)
            decoded = [decoder.decode(frequencies) for frequencies in tables]
            if decoded != symbols:
                faults.append(f"trial {trial}: decoded symbols differ")
            if decoder.unread():
                faults.append(f"trial {trial}: {decoder.unread()} bytes unread")
        except DecodeError as error:
            faults.append(f"trial {trial}: {error}")
    if carries == 0:
        faults.append("no carry was exercised")
    if longest_carry_run < 4:
        faults.append(f"longest run of pending bytes carried is {longest_carry_run}, expected at least 4")
    if shifts_seen != {0, 1, 2, 3}:
        faults.append(f"renormalization shifts seen {sorted(shifts_seen)}, expected 0 to 3")
    print(f"     {carries} carries, longest carried run {longest_carry_run}")
    return faults


def steer_to_boundary(coder):
    """Symbol of a flat table (freq 2, total 512) whose interval holds 2^32 - 1, else 0."""
    r = coder.range // (2 * SYMBOLS)
    if coder.low > MASK32:
        return 0
    symbol = (MASK32 - coder.low) // (2 * r)
    return symbol if symbol < SYMBOLS else 0


def test_long_run():
    faults = []
    length = 65535
    flat = [FREQ[0]] * SYMBOLS

    # Pick the first byte whose run lasts longest over the first symbols
    best_first = 0
    best_pending = 0
    for first in range(SYMBOLS):
        coder = RangeEncoder()
        coder.encode(*symbol_interval(flat, first))
        for _ in range(2000):
            coder.encode(*symbol_interval(flat, steer_to_boundary(coder)))
        if coder.pending > best_pending:
            best_first = first
            best_pending = coder.pending

    # Code the whole subtree, each later byte steered to the carry boundary
    coder = RangeEncoder()
    symbols = [best_first]
    try:
        coder.encode(*symbol_interval(flat, best_first))
        for _ in range(length - 1):
            symbol = steer_to_boundary(coder)
            symbols.append(symbol)
            coder.encode(*symbol_interval(flat, symbol))
        packet = coder.flush()
    except AssertionError:
        return [f"the coder stopped at a pending count of {coder.pending}"]
    if coder.most_pending < 1 << 16:
        faults.append(f"pending reached only {coder.most_pending}")
    if len(packet) != length + FLUSH_SHIFTS:
        faults.append(f"{len(packet)} bytes, expected {length + FLUSH_SHIFTS}")
    if packet[0] != 0 or packet[2:length + 2] != b"\xff" * length:
        faults.append("the packet does not hold the released run of 0xFF bytes")
    decoder = RangeDecoder(packet)
    if [decoder.decode(flat) for _ in symbols] != symbols:
        faults.append("decoded symbols differ")
    print(f"     first byte {best_first}, longest pending count {coder.most_pending}, {len(packet)} bytes")
    return faults


def random_table_set(rng):
    def int8_rows(count, width):
        return [[rng.randint(-128, 127) for _ in range(width)] for _ in range(count)]

    hidden = int8_rows(32, 32)
    output = int8_rows(32, 256)
    spare = int8_rows(32, 32)
    return TableSet(
        parent=int8_rows(256, 32),
        grandparent=int8_rows(256, 32),
        sibling=int8_rows(256, 32),
        octdepth=int8_rows(64, 32),
        weights=weight_rows(hidden, output, spare),
        biases=[rng.randint(-32768, 32767) for _ in range(SYMBOLS)],
    ), hidden, output


def test_layouts():
    faults = []
    rng = random.Random(3)
    tables, hidden, output = random_table_set(rng)
    every_row = {name: set(range(64 if name == "octdepth" else 256)) for name in EMBEDDING_TABLES}
    writes = [(SHIFTS_ADDRESS, Shifts(1, 2, 3, 4).word())] + tables.writes(every_row)
    registers = load_registers(writes)
    memories = registers.memories
    network = Network(memories)
    if registers.shifts != Shifts(1, 2, 3, 4):
        faults.append(f"SHIFTS reads back as {registers.shifts}")
    for name in EMBEDDING_TABLES:
        rows = 64 if name == "octdepth" else 256
        for row in range(rows):
            if memories.embedding(name, row) != getattr(tables, name)[row]:
                faults.append(f"{name} row {row} differs")
    for j in range(32):
        for n in range(32):
            if network.hidden_columns[n][j] != hidden[j][n]:
                faults.append(f"Wh[{j}][{n}] differs")
        for m in range(SYMBOLS):
            if network.output_columns[m][j] != output[j][m]:
                faults.append(f"Wo[{j}][{m}] differs")
    if network.biases != tables.biases:
        faults.append("biases differ")

    # Spot checks of the address map
    if memories.weight[2][32 + 64 + 5] & MASK8 != output[5][128 + 32] & MASK8:
        faults.append("weight SRAM 2, row 101, byte 0 is not Wo[5][160]")
    if memories.bias[32 + 7] != (tables.biases[64 + 7] & MASK16) | ((tables.biases[96 + 7] & MASK16) << 16):
        faults.append("bias word 39 does not hold logits 71 and 103")
    if (0x8000 + 32 * 63 + 28, embedding_row_words(tables.octdepth[63])[7]) not in writes:
        faults.append("octdepth row 63 word 7 is not at 0x87FC")

    # Strobes, SLVERR and staging carried between rows
    registers = RegisterFile()
    registers.write(SHIFTS_ADDRESS, 0xFFFFFFFF, 0x5)
    if registers.shifts_word != 0x001F001F:
        faults.append(f"SHIFTS with strobe 0101 reads {registers.shifts_word:#010x}")
    if registers.write(0x8800, 0) != "SLVERR" or registers.write(0x9400, 0) != "SLVERR":
        faults.append("a gap in the table windows answers OKAY")
    for word in range(8):
        registers.write(0x2000 + 4 * word, 0x11111111 * (word + 1))
    registers.write(0x2020 + 4 * 7, 0xAAAAAAAA, 0x1)
    row1 = registers.memories.parent[1]
    if row1 >> 224 != 0x888888AA or (row1 & MASK32) != 0x11111111:
        faults.append(f"partial row commit gives {row1:#066x}")
    return faults


def test_ctrl():
    faults = []
    registers = RegisterFile()
    for data, strobe, wanted in ((0xFFFFFFFF, 0xF, 0x3), (0x0, 0xE, 0x3), (0x0, 0x0, 0x3), (0xFFFFFFFE, 0x1, 0x2),
                                 (0x1, 0xF, 0x1), (0x2, 0xE, 0x1), (0x0, 0x1, 0x0)):
        if registers.write(CTRL_ADDRESS + 2, data, strobe) != "OKAY" or registers.ctrl_word != wanted:
            faults.append(f"CTRL write of {data:#010x} with strobe {strobe:04b} reads {registers.ctrl_word:#x}, "
                          f"expected {wanted:#x}")
    return faults


def test_beats():
    faults = []
    for length, wanted in ((1, [(0x1, True)]), (8, [(0xFF, True)]), (9, [(0xFF, False), (0x1, True)]),
                           (21, [(0xFF, False), (0xFF, False), (0x1F, True)])):
        beats = pack_beats(bytes(range(1, length + 1)))
        if [(keep, last) for _, keep, last in beats] != wanted:
            faults.append(f"{length} bytes give beats {beats}")
    if pack_beats(bytes(range(1, 10)))[0][0] != 0x0807060504030201:
        faults.append("byte 0 is not in lane 0")
    return faults


def random_nodes(rng, subtrees):
    nodes = []
    for _ in range(subtrees):
        data = [rng.randrange(1, 256)]
        need = bin(data[0]).count("1")
        for _ in range(rng.randint(0, 2)):
            level = [rng.choice((0x01, 0x10, 0x81, 0x18, 0x00, rng.randrange(256))) for _ in range(need)]
            data += level
            need = sum(bin(byte).count("1") for byte in level)
            if need == 0:
                break
        nodes += [(byte, index == len(data) - 1) for index, byte in enumerate(data)]
    return nodes


def test_round_trip(overflow_data):
    faults = []
    rng = random.Random(4)
    tables, _, _ = random_table_set(rng)
    shifts = Shifts(2, 9, 7, 3)
    nodes = random_nodes(rng, 12)
    nodes += [(byte, index == len(overflow_data) - 1) for index, byte in enumerate(overflow_data)]
    writes = [(SHIFTS_ADDRESS, shifts.word())] + tables.writes(rows_read(nodes))
    result = run_case(writes, nodes)
    registers = load_registers(writes)
    network = Network(registers.memories)
    for index, (data, packet) in enumerate(zip(result.subtrees, result.packets)):
        try:
            if decode_subtree(network, shifts, packet, len(data)) != data:
                faults.append(f"subtree {index} decodes to other bytes")
        except DecodeError as error:
            faults.append(f"subtree {index}: {error}")
    if result.sticky != OVERFLOW:
        faults.append(f"sticky errors {error_text(result.sticky)}, expected OVERFLOW")
    if len(set(result.statistics.logit_counts)) < 10:
        faults.append("logits hardly vary")
    return faults, result


def self_test():
    test = SelfTest()
    test.check("frequency table against n^20 <= 2^k", check_frequency_table())
    test.check("requant against exact fractions, shifts 0 to 31", test_requant())
    faults, overflow_data = test_node_queue()
    test.check("node queue entries, contexts and error flags", faults)
    test.check("range coder round trip with carries and 3-byte shifts", test_range_coder())
    test.check("range coder with a pending run past 65,536 bytes", test_long_run())
    test.check("table layouts, staging and SHIFTS", test_layouts())
    test.check("CTRL ENABLE and FREEZE with byte strobes", test_ctrl())
    test.check("code beat packing", test_beats())
    faults, result = test_round_trip(overflow_data)
    symbols = sum(len(data) for data in result.subtrees)
    test.check(f"model round trip, {len(result.subtrees)} subtrees, {symbols} symbols, "
               f"a level past {LIST_ENTRIES} entries", faults)
    print(f"{test.passed} passed, {test.failed} failed")
    return test.failed == 0


# ---------------------------------------------------------------------------
# Command line

def case_directories(arguments):
    if arguments:
        return [Path(argument) for argument in arguments]
    root = Path(__file__).resolve().parent.parent / "tests" / "cases"
    return sorted(path for path in root.iterdir() if path.is_dir()) if root.is_dir() else []


def check_cases(arguments):
    directories = case_directories(arguments)
    if not directories:
        print("FAIL no case directory found")
        return False
    passed = 0
    failed = 0
    for directory in directories:
        try:
            faults, result = check_case(directory)
        except (OSError, ValueError, UnwrittenRow) as error:
            faults = [str(error)]
            result = None
        if faults:
            failed += 1
            print(f"FAIL {directory}")
            for fault in faults:
                print(f"     {fault}")
        else:
            passed += 1
            symbols = sum(len(data) for data in result.subtrees)
            code_bytes = sum(len(packet) for packet in result.packets)
            print(f"pass {directory}: {len(result.subtrees)} subtrees, {symbols} symbols, "
                  f"{code_bytes} code bytes, errors {error_text(result.sticky)}")
        sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return failed == 0


def trace_case(directory, subtree, symbol):
    writes, nodes, _, _, _ = load_case(directory)
    result = run_case(writes, nodes)
    print(f"{directory}: {result.shifts}")
    print("symbol subtree byte last parent grandparent sibling octdepth errors cum freq total shifts bytes")
    index = 0
    for number, records in enumerate(result.records):
        for record in records:
            if subtree is None or subtree == number:
                context = record.context
                print(f"{index:6d} {number:7d}   {record.byte:02x} {int(record.last):4d}     {context.parent:02x}"
                      f"          {context.grandparent:02x}      {context.sibling:02x}       {context.octdepth:2d}"
                      f" {error_text(record.errors):>6} {record.cum:7d} {record.freq:4d} {record.total:7d}"
                      f" {record.renormalizations:6d} {record.bytes_out:5d}")
            if symbol == index:
                registers = load_registers(writes)
                evaluation = evaluate(Network(registers.memories), result.shifts, record.context)
                for name in ("sums", "context", "hidden_sums", "hidden", "logit_sums", "logits", "frequencies"):
                    print(f"  {name}: {getattr(evaluation, name)}")
            index += 1
    for number, packet in enumerate(result.packets):
        if subtree is None or subtree == number:
            print(f"packet {number}: {packet.hex()}")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the gec encoder.")
    parser.add_argument("--self-test", action="store_true", help="run the model's own checks")
    parser.add_argument("--check", nargs="*", metavar="CASE",
                        help="check case directories (default: every case in tests/cases)")
    parser.add_argument("--trace", metavar="CASE", help="print every symbol of a case")
    parser.add_argument("--subtree", type=int, help="with --trace, only this subtree")
    parser.add_argument("--symbol", type=int, help="with --trace, print the vectors of this symbol")
    arguments = parser.parse_args()

    ok = True
    if arguments.self_test:
        ok = self_test() and ok
    if arguments.check is not None:
        ok = check_cases(arguments.check) and ok
    if arguments.trace:
        trace_case(Path(arguments.trace), arguments.subtree, arguments.symbol)
    if not (arguments.self_test or arguments.check is not None or arguments.trace):
        parser.print_help()
        return 2
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
