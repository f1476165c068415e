#!/usr/bin/env python3
# Power breakdown by unit and kind

import argparse
import collections
import json
import pathlib
import re
import sys
import textwrap
import tomllib

# Output pins of the standard cells and SRAM models. Every other pin that the
# netlist names must be in INPUT_PINS, so that a new cell is noticed.
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
INPUT_PINS = {"A", "A1", "A2", "A3", "B", "B1", "B2", "B3", "C", "C1", "C2", "D", "E", "CI",
              "SE", "SI", "CLK", "ENA", "clk", "ce_in", "we_in", "addr_in", "wd_in", "w_mask_in"}
CLOCK_PORTS = ["clk", "axil_clk"]
PHYSICAL_CELL = re.compile(r"^(FILLER|TAPCELL|DECAP|FILL)")
BUFFER_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")

# Units by instance name, first match wins
UNITS = [
    (r"u_mac\.g_lane\[", "MAC lanes"),
    (r"u_mac\.(g_group|g_cluster|g_chain)\[", "MAC lane feed"),
    (r"u_mac\.u_hidden\.", "hidden layer"),
    (r"u_mac\.u_sched\.", "MAC scheduler"),
    (r"u_mac\.", "MAC array"),
    (r"u_context\.", "context unit"),
    (r"u_nodeq\.", "node queue"),
    (r"u_input\.", "node input"),
    (r"u_coder\.u_prob\.", "probability unit"),
    (r"u_coder\.u_range_coder\.", "range coder"),
    (r"u_output\.", "output"),
    (r"u_regs\.", "AXI4-Lite registers"),
    (r"u_ctrl\.", "core control"),
    (r"u_(core|axil)_reset\.", "reset pipelines"),
    (r"spare_", "spare cells"),
]
UNITS = [(re.compile("^" + pattern), unit) for pattern, unit in UNITS]

PORT_UNITS = [
    (re.compile(r"^m_axis_code_"), "output"),
    (re.compile(r"^s_axis_node_"), "node input"),
    (re.compile(r"^s_axil_"), "AXI4-Lite registers"),
    (re.compile(r"^scan_"), "scan"),
]

# Register banks of the load-share probe, as register paths of release 1.3.
# [*] stands for any generate index.
BANKS = {
    "context.index": ["u_context.parent_index_q", "u_context.grandparent_index_q",
                      "u_context.sibling_index_q", "u_context.octdepth_index_q"],
    "context.parent_row": ["u_context.parent_row_q"],
    "context.grandparent_row": ["u_context.grandparent_row_q"],
    "context.sibling_row": ["u_context.sibling_row_q"],
    "context.octdepth_row": ["u_context.octdepth_row_q"],
    "context.pair": ["u_context.g_element[*].pair_first_q", "u_context.g_element[*].pair_second_q"],
    "context.sum": ["u_context.g_element[*].sum_q"],
    "context.requant_round": ["u_context.g_element[*].u_requant.rounded_q",
                              "u_context.g_element[*].u_requant.negative_q",
                              "u_context.g_element[*].u_requant.shift_q"],
    "context.requant_result": ["u_context.g_element[*].u_requant.result"],
    "context.symbol_stages": ["u_context.stage_symbol_q"],
    "context.fifo": ["u_context.u_context_fifo.entry_q"],
    "context.symbol_queue": ["u_context.u_symbol_queue.entry_q"],
    "hidden.rectified": ["u_mac.u_hidden.rectified_q", "u_mac.u_hidden.rectified_index_q",
                         "u_mac.u_hidden.rectified_buffer_q"],
    "hidden.requant": ["u_mac.u_hidden.u_requant.rounded_q", "u_mac.u_hidden.u_requant.negative_q",
                       "u_mac.u_hidden.u_requant.shift_q", "u_mac.u_hidden.u_requant.result"],
    "hidden.stage_tags": ["u_mac.u_hidden.rounded_index_q", "u_mac.u_hidden.rounded_buffer_q",
                          "u_mac.u_hidden.scaled_index_q", "u_mac.u_hidden.scaled_buffer_q"],
    "hidden.buffers": ["u_mac.u_hidden.buffer0_q", "u_mac.u_hidden.buffer1_q"],
    "mac.context": ["u_mac.context_q"],
    "mac.issue": ["u_mac.sram_row_q", "u_mac.activation_source_q"],
    "mac.group_copies": ["u_mac.g_group[*].activation_q", "u_mac.g_group[*].first_q"],
    "lane.operands": ["u_mac.g_lane[*].u_lane.weight_q", "u_mac.g_lane[*].u_lane.activation_q"],
    "lane.product": ["u_mac.g_lane[*].u_lane.product_q"],
    "lane.accumulator": ["u_mac.g_lane[*].u_lane.accumulator_q", "u_mac.g_lane[*].u_lane.first_row_q"],
    "lane.result": ["u_mac.g_lane[*].u_lane.result_q", "u_mac.g_lane[*].u_lane.load_result_q"],
    "nodeq.byte": ["u_nodeq.symbol_q", "u_nodeq.symbol_last_q"],
    "nodeq.kind": ["u_nodeq.kind_entry_q", "u_nodeq.kind_root_q", "u_nodeq.kind_excess_q",
                   "u_nodeq.kind_zero_q", "u_nodeq.level_end_q"],
    "nodeq.list_read": ["u_nodeq.read0_q", "u_nodeq.read1_q"],
    "nodeq.children": ["u_nodeq.remaining_q", "u_nodeq.first_q", "u_nodeq.emitted_q"],
    "nodeq.child_write": ["u_nodeq.write_addr_q", "u_nodeq.write_data_q"],
    "nodeq.level_state": ["u_nodeq.at_root_q", "u_nodeq.complete_q", "u_nodeq.list_select_q",
                          "u_nodeq.level_depth_q", "u_nodeq.level_count_q", "u_nodeq.byte_index_q",
                          "u_nodeq.next_count_q"],
    "nodeq.previous_byte": ["u_nodeq.previous_byte_q"],
    "nodeq.node_out": ["u_nodeq.node_symbol_q", "u_nodeq.node_last_q", "u_nodeq.node_parent_q",
                       "u_nodeq.node_grandparent_q", "u_nodeq.node_sibling_q", "u_nodeq.node_octdepth_q"],
    "input.port": ["u_input.port_data_q", "u_input.port_keep_q", "u_input.port_last_q",
                   "u_input.port_valid_q"],
    "input.beat_buffer": ["u_input.u_beat_buffer.entry_q"],
    "input.beat": ["u_input.beat_data_q", "u_input.beat_keep_q", "u_input.beat_last_q"],
    "input.hold": ["u_input.hold_data_q", "u_input.hold_last_q"],
    "input.out": ["u_input.out_data_q", "u_input.out_last_q"],
    "output.pack": ["u_output.pack_data_q"],
    "output.spare": ["u_output.spare_data_q", "u_output.spare_keep_q", "u_output.spare_last_q"],
    "output.port": ["u_output.port_data_q", "u_output.port_keep_q", "u_output.port_last_q"],
    "prob.input": ["u_coder.u_prob.in_lo_q", "u_coder.u_prob.in_hi_q", "u_coder.u_prob.in_pass_q",
                   "u_coder.u_prob.in_index_q"],
    "prob.logit_delay": ["u_coder.u_prob.delay_lo_q", "u_coder.u_prob.delay_hi_q",
                         "u_coder.u_prob.wait_lo_q", "u_coder.u_prob.wait_hi_q",
                         "u_coder.u_prob.aligned_lo_q", "u_coder.u_prob.aligned_hi_q"],
    "prob.bias_sum": ["u_coder.u_prob.bias_q", "u_coder.u_prob.bias_lo_q", "u_coder.u_prob.bias_hi_q",
                      "u_coder.u_prob.sum_lo_q", "u_coder.u_prob.sum_hi_q"],
    "prob.requant": ["u_coder.u_prob.u_requant_lo.rounded_q", "u_coder.u_prob.u_requant_lo.negative_q",
                     "u_coder.u_prob.u_requant_lo.shift_q", "u_coder.u_prob.u_requant_lo.result",
                     "u_coder.u_prob.u_requant_hi.rounded_q", "u_coder.u_prob.u_requant_hi.negative_q",
                     "u_coder.u_prob.u_requant_hi.shift_q", "u_coder.u_prob.u_requant_hi.result"],
    "prob.frequency": ["u_coder.u_prob.freq_lo_q", "u_coder.u_prob.freq_hi_q", "u_coder.u_prob.pair_cum_q",
                       "u_coder.u_prob.pair_total_q", "u_coder.u_prob.pair_freq_q", "u_coder.u_prob.pair_hit_q",
                       "u_coder.u_prob.tag_pipe_q"],
    "prob.accumulator": ["u_coder.u_prob.cum_q", "u_coder.u_prob.freq_q", "u_coder.u_prob.total_q"],
    "prob.results": ["u_coder.u_prob.entry0_q", "u_coder.u_prob.entry1_q"],
    "coder.operands": ["u_coder.u_range_coder.cum_q", "u_coder.u_range_coder.freq_q",
                       "u_coder.u_range_coder.total_q", "u_coder.u_range_coder.last_q"],
    "coder.arithmetic": ["u_coder.u_range_coder.remainder_q", "u_coder.u_range_coder.dividend_q",
                         "u_coder.u_range_coder.step_q", "u_coder.u_range_coder.quotient_bit_q",
                         "u_coder.u_range_coder.low_sum_q", "u_coder.u_range_coder.low_carry_q",
                         "u_coder.u_range_coder.range_sum_q", "u_coder.u_range_coder.range_carry_q"],
    "coder.state": ["u_coder.u_range_coder.low_q", "u_coder.u_range_coder.range_q",
                    "u_coder.u_range_coder.cache_q", "u_coder.u_range_coder.pending_q",
                    "u_coder.u_range_coder.state_q"],
}

# Paths that a later release moved, by bank
RELEASE_BANKS = {
    "1.4": {
        "context.fifo": ["u_context.u_context_fifo.g_gated.g_entry[*].entry_q"],
        "context.symbol_queue": ["u_context.u_symbol_queue.g_plain.entry_q"],
        "hidden.buffers": ["u_mac.u_hidden.g_quarter[*].buffer0_q", "u_mac.u_hidden.g_quarter[*].buffer1_q"],
        "input.beat_buffer": ["u_input.u_beat_buffer.g_gated.g_entry[*].entry_q"],
    },
}

LOAD_SHARE_COLUMNS = ["bank", "instances", "flops", "cycles", "enable_cycles", "need_cycles",
                      "change_cycles", "bit_toggles"]
GATE_SHARE_COLUMNS = ["gate", "cycles", "edges"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
KINDS = ["flops", "clock tree", "other cells", "SRAMs"]

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Failure(Exception):
    pass


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def read_text(path, what):
    try:
        return pathlib.Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")


def unit_of(name):
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    return None


def port_unit(name):
    for pattern, unit in PORT_UNITS:
        if pattern.match(name):
            return unit
    return None


class Netlist:
    def __init__(self, path):
        self.path = path
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.parse(read_text(path, "netlist"))
        self.connect()

    def fail(self, offset, text):
        line = self.text.count("\n", 0, offset) + 1
        raise Failure(f"{self.path}:{line}: {text}")

    def parse(self, text):
        self.text = text
        text = re.sub(r"//[^\n]*", lambda match: " " * len(match.group(0)), text)
        tokens = [(match.start(), match.group(1) or match.group(2) or match.group(3) or match.group(4),
                   match.lastindex) for match in TOKEN.finditer(text)]
        self.tokens = tokens
        position = 0

        def peek():
            return tokens[position][1] if position < len(tokens) else None

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                self.fail(len(text), "the netlist ends inside a statement")
            offset, value, kind = tokens[position]
            if expected is not None and value != expected:
                self.fail(offset, f"expected '{expected}', found '{value}'")
            position += 1
            return value, kind, offset

        def net():
            value, kind, offset = take()
            if kind == 3:
                return None
            if kind not in (1, 2):
                self.fail(offset, f"expected a net, found '{value}'")
            if peek() == "[":
                take("[")
                index, _, _ = take()
                if peek() == ":":
                    self.fail(offset, f"a part select of {value} is not read")
                take("]")
                value = f"{value}[{index}]"
            return value

        def declaration(direction):
            first = None
            last = None
            if peek() == "[":
                take("[")
                first = int(take()[0])
                take(":")
                last = int(take()[0])
                take("]")
            while True:
                name, _, _ = take()
                if first is None:
                    names = [name]
                else:
                    step = 1 if last >= first else -1
                    names = [f"{name}[{index}]" for index in range(first, last + step, step)]
                if direction == "input":
                    self.inputs.update(names)
                elif direction == "output":
                    self.outputs.update(names)
                if take()[0] == ";":
                    break

        while position < len(tokens):
            value, kind, offset = take()
            if value == "module":
                while take()[0] != ";":
                    pass
            elif value in ("input", "output", "wire", "inout"):
                declaration(value)
            elif value == "endmodule":
                pass
            elif kind in (1, 2):
                cell = value
                name, name_kind, name_offset = take()
                if name_kind not in (1, 2):
                    self.fail(name_offset, f"expected an instance name after {cell}")
                if name in self.cells:
                    self.fail(name_offset, f"instance {name} appears twice")
                take("(")
                pins = []
                while peek() != ")":
                    take(".")
                    pin, _, pin_offset = take()
                    if pin not in OUTPUT_PINS and pin not in INPUT_PINS:
                        self.fail(pin_offset, f"pin {pin} of {cell} has no known direction")
                    take("(")
                    if peek() == "{":
                        take("{")
                        while True:
                            pins.append((pin, net()))
                            if take()[0] == "}":
                                break
                    elif peek() != ")":
                        pins.append((pin, net()))
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                self.cells[name] = cell
                self.pins[name] = [(pin, wire) for pin, wire in pins if wire is not None]
            else:
                self.fail(offset, f"cannot read a statement that starts with '{value}'")
        del self.text
        del self.tokens

    def connect(self):
        for name, pins in self.pins.items():
            for pin, wire in pins:
                if pin in OUTPUT_PINS:
                    if wire in self.drivers:
                        raise Failure(f"net {wire} has two drivers, {self.drivers[wire][0]} and {name}")
                    self.drivers[wire] = (name, pin)
                else:
                    self.loads[wire].append((name, pin))

    def output_nets(self, name):
        return [wire for pin, wire in self.pins[name] if pin in OUTPUT_PINS]

    def input_nets(self, name):
        return [(pin, wire) for pin, wire in self.pins[name] if pin not in OUTPUT_PINS]


class Design:
    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.kind = {}
        self.unit = {}
        self.clock_source = {}
        self.branch = {}
        self.shared = set()
        self.stranded = []
        self.classify(macros)
        self.trace_clocks()
        self.attribute_logic()

    def classify(self, macros):
        netlist = self.netlist
        for name, cell in netlist.cells.items():
            pins = {pin for pin, _ in netlist.pins[name]}
            if cell in macros:
                self.kind[name] = "SRAMs"
            elif "GCLK" in pins:
                self.kind[name] = "clock tree"
            elif "CLK" in pins:
                self.kind[name] = "flops"
            else:
                self.kind[name] = "other cells"
        for name, kind in self.kind.items():
            if kind != "other cells":
                self.unit[name] = unit_of(name)
            elif PHYSICAL_CELL.match(netlist.cells[name]):
                self.unit[name] = "physical cells"

    # Follow each clock port through buffers and gates to its sinks
    def trace_clocks(self):
        netlist = self.netlist
        self.gates = sorted(name for name, cell in netlist.cells.items() if self.kind[name] == "clock tree")
        buffer_source = {}
        direct_sinks = collections.defaultdict(set)
        pending = [(port, port, None) for port in CLOCK_PORTS if port in netlist.inputs]
        if len(pending) != len(CLOCK_PORTS):
            raise Failure(f"the netlist lacks a clock port of {', '.join(CLOCK_PORTS)}")
        self.clock_misuse = []
        seen = set()
        while pending:
            wire, port, gate = pending.pop()
            if wire in seen:
                continue
            seen.add(wire)
            driver = netlist.drivers.get(wire, (None, None))[0]
            for name, pin in netlist.loads.get(wire, []):
                kind = self.kind[name]
                cell = netlist.cells[name]
                if kind == "flops" and pin == "CLK":
                    self.clock_source[name] = gate or port
                    direct_sinks[driver].add("flop")
                elif kind == "SRAMs" and pin == "clk":
                    self.clock_source[name] = gate or port
                    direct_sinks[driver].add("sram")
                elif kind == "clock tree" and pin == "CLK":
                    self.clock_source[name] = port
                    direct_sinks[driver].add("gate")
                    for output in netlist.output_nets(name):
                        pending.append((output, port, name))
                elif kind == "other cells" and BUFFER_CELL.match(cell) and pin == "A":
                    self.kind[name] = "clock tree"
                    buffer_source[name] = (port, gate)
                    direct_sinks[driver].add("buffer")
                    for output in netlist.output_nets(name):
                        pending.append((output, port, gate))
                else:
                    self.clock_misuse.append((wire, name, pin))

        # Keep the buffer tree of each buffer to tell SRAM-only branches
        self.buffer_loads = collections.defaultdict(list)
        for name in buffer_source:
            for output in netlist.output_nets(name):
                for load, pin in netlist.loads.get(output, []):
                    self.buffer_loads[name].append(load)

        def only_srams(name):
            for load in self.buffer_loads[name]:
                if load in buffer_source:
                    if not only_srams(load):
                        return False
                elif self.kind[load] != "SRAMs":
                    return False
            return True

        for name, (port, gate) in buffer_source.items():
            if port != "clk":
                self.branch[name] = f"{port} tree"
            elif gate is not None:
                self.branch[name] = gate
            elif only_srams(name):
                self.branch[name] = "SRAM clock buffers"
            elif "flop" in direct_sinks[name]:
                self.branch[name] = "clk leaves"
            else:
                self.branch[name] = "clk root and trunk"
        for name in self.gates + list(buffer_source):
            self.unit[name] = "clock tree"
        for gate in self.gates:
            self.branch[gate] = gate

    # Give each other cell the unit of the nearest endpoints in its output cone
    def attribute_logic(self):
        netlist = self.netlist
        logic = [name for name, kind in self.kind.items() if kind == "other cells"]
        for name in logic:
            named = unit_of(name)
            if named == "spare cells":
                self.unit[name] = named

        def endpoint_unit(name, pin):
            kind = self.kind[name]
            if kind == "other cells":
                return None
            if pin in ("SE", "SI"):
                return "scan"
            if kind == "clock tree":
                return "clock gate enables" if pin == "ENA" else None
            return self.unit[name]

        # Level 1: cells that drive endpoints directly
        votes = {}
        level = []
        for name in logic:
            if name in self.unit:
                continue
            tally = collections.Counter()
            for wire in netlist.output_nets(name):
                for load, pin in netlist.loads.get(wire, []):
                    unit = endpoint_unit(load, pin)
                    if unit is not None:
                        tally[unit] += 1
                if wire in netlist.outputs:
                    tally[port_unit(wire) or "unknown port"] += 1
            if tally:
                total = sum(tally.values())
                votes[name] = {unit: count / total for unit, count in tally.items()}
                level.append(name)

        # Later levels: average the votes of the sinks one level nearer
        while level:
            candidates = set()
            for name in level:
                for pin, wire in netlist.input_nets(name):
                    driver = netlist.drivers.get(wire)
                    if driver and self.kind[driver[0]] == "other cells" and driver[0] not in votes \
                            and driver[0] not in self.unit:
                        candidates.add(driver[0])
            current = set(level)
            level = []
            fresh = {}
            for name in candidates:
                tally = collections.Counter()
                count = 0
                for wire in netlist.output_nets(name):
                    for load, pin in netlist.loads.get(wire, []):
                        if load in current:
                            for unit, share in votes[load].items():
                                tally[unit] += share
                            count += 1
                fresh[name] = {unit: share / count for unit, share in tally.items()}
                level.append(name)
            votes.update(fresh)

        for name, tally in votes.items():
            best = max(sorted(tally), key=lambda unit: tally[unit])
            self.unit[name] = best
            if tally[best] < 0.999:
                self.shared.add(name)
        self.stranded = [name for name in logic if name not in self.unit]


def read_power(path):
    table = {}
    text = read_text(path, "power table")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != POWER_COLUMNS:
        raise Failure(f"{path}:1: the header is not {' '.join(POWER_COLUMNS)}")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(POWER_COLUMNS):
            raise Failure(f"{path}:{number}: expected {len(POWER_COLUMNS)} fields, found {len(fields)}")
        try:
            values = [float(field) for field in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{number}: a power figure is not a number")
        if fields[0] in table:
            raise Failure(f"{path}:{number}: instance {fields[0]} appears twice")
        table[fields[0]] = (fields[1], values)
    return table


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
        return report["name"], report["figures"]
    except (ValueError, KeyError) as error:
        raise Failure(f"cannot read the name and figures of {path}: {error}")


def banks_of(release):
    return {**BANKS, **RELEASE_BANKS.get(release, {})}


def read_load_share(path, bank_paths):
    text = read_text(path, "load-share table")
    lines = [line for line in text.split("\n") if line != ""]
    if not lines or lines[0].split("\t") != LOAD_SHARE_COLUMNS:
        raise Failure(f"{path}:1: the header is not {' '.join(LOAD_SHARE_COLUMNS)}")
    banks = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(LOAD_SHARE_COLUMNS):
            raise Failure(f"{path}:{number}: expected {len(LOAD_SHARE_COLUMNS)} fields, found {len(fields)}")
        try:
            row = {"bank": fields[0]}
            for column, field in zip(LOAD_SHARE_COLUMNS[1:], fields[1:]):
                row[column] = None if field == "-" else int(field)
        except ValueError:
            raise Failure(f"{path}:{number}: a count is not a whole number")
        if row["bank"] not in bank_paths:
            raise Failure(f"{path}:{number}: bank {row['bank']} has no registers in this script")
        if not row["cycles"] or not row["instances"]:
            raise Failure(f"{path}:{number}: bank {row['bank']} counted no cycles")
        banks[row["bank"]] = row
    missing = sorted(set(bank_paths) - set(banks))
    if missing:
        raise Failure(f"{path}: no counts for {', '.join(missing)}")
    return banks


# Each gate of the netlist needs one row, counted over the same cycles as the banks
def read_gate_share(path, design, cycles):
    text = read_text(path, "gate-share table")
    lines = [line for line in text.split("\n") if line != ""]
    if not lines or lines[0].split("\t") != GATE_SHARE_COLUMNS:
        raise Failure(f"{path}:1: the header is not {' '.join(GATE_SHARE_COLUMNS)}")
    edges = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(GATE_SHARE_COLUMNS):
            raise Failure(f"{path}:{number}: expected {len(GATE_SHARE_COLUMNS)} fields, found {len(fields)}")
        try:
            counted, passed = int(fields[1]), int(fields[2])
        except ValueError:
            raise Failure(f"{path}:{number}: a count is not a whole number")
        gate = fields[0] + ".u_icg"
        if gate not in design.gates:
            raise Failure(f"{path}:{number}: gate {fields[0]} matches no clock gate of the netlist")
        if gate in edges:
            raise Failure(f"{path}:{number}: gate {fields[0]} appears twice")
        if counted != cycles:
            raise Failure(f"{path}:{number}: gate {fields[0]} counted {counted} cycles, the banks {cycles}")
        if passed > counted:
            raise Failure(f"{path}:{number}: gate {fields[0]} passed more edges than there were cycles")
        edges[gate] = passed
    missing = [gate for gate in design.gates if gate not in edges]
    if missing:
        raise Failure(f"{path}: {len(missing)} clock gates of the netlist have no count, "
                      f"for example {missing[0].replace('.u_icg', '')}")
    return edges


def bank_patterns(bank_paths):
    patterns = {}
    for bank, paths in bank_paths.items():
        parts = [re.escape(path).replace(r"\[\*\]", r"\[\d+\]") + r"(\[|\$|$)" for path in paths]
        patterns[bank] = re.compile("^(" + "|".join(parts) + ")")
    return patterns


class Window:
    def __init__(self, folder, design, stated):
        self.folder = pathlib.Path(folder)
        self.stated = stated
        self.name, self.figures = read_report(self.folder / "report.json")
        progress(f"reading {self.folder / 'power' / 'instances.tsv'}")
        self.table = read_power(self.folder / "power" / "instances.tsv")
        self.design = design
        self.physical = 0
        self.missing = []
        self.sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0, 0.0])
        netlist = design.netlist
        for name, (cell, values) in self.table.items():
            if name in netlist.cells:
                continue
            if PHYSICAL_CELL.match(cell) and values[3] == 0.0:
                self.physical += 1
            else:
                self.missing.append(name)
        absent = [name for name in netlist.cells if name not in self.table]
        if absent:
            raise Failure(f"{len(absent)} netlist instances have no power in {self.folder}, "
                          f"for example {absent[0]}")

    def power(self, name):
        entry = self.table.get(name)
        return entry[1] if entry else [0.0, 0.0, 0.0, 0.0]

    def total_mw(self, names):
        return sum(self.power(name)[3] * 1e3 + self.stated.get(name, 0.0) for name in names)

    def all_mw(self):
        return sum(values[3] for _, values in self.table.values()) * 1e3 + sum(self.stated.values())


def milliwatts(value):
    return f"{value:.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def share(count, total):
    if count is None:
        return "-"
    return f"{100.0 * count / total:.1f}"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'* -' if index == 0 else '  -'} {cell}")
    lines.append("")
    return lines


def paragraph(*sentences):
    text = " ".join(sentence for sentence in sentences if sentence)
    return textwrap.wrap(text, width=92, break_on_hyphens=False) + [""]


def section(title):
    return [title, "=" * len(title), ""]


# Figures by kind and unit of one run, for a later release to compare with
def summary_of(design, window):
    names_by_kind = collections.defaultdict(list)
    units = collections.defaultdict(list)
    for name, kind in design.kind.items():
        names_by_kind[kind].append(name)
        if kind in ("flops", "other cells"):
            units[design.unit.get(name) or "unattributed"].append(name)
    units["clock tree"] = names_by_kind["clock tree"]
    if window.missing:
        units["unattributed"] += window.missing
    srams = names_by_kind["SRAMs"]
    return {
        "run": window.name,
        "kinds": {kind: window.total_mw(names_by_kind[kind]) for kind in KINDS},
        "units": {unit: window.total_mw(names) for unit, names in units.items()},
        "standard cells": window.all_mw() - window.total_mw(srams),
        "flops": len(names_by_kind["flops"]),
        "gated flops": sum(1 for name in names_by_kind["flops"] if design.clock_source.get(name) in design.gates),
    }


def read_summary(path):
    try:
        summary = json.loads(read_text(path, "summary"))
    except ValueError as error:
        raise Failure(f"cannot read the summary {path}: {error}")
    windows = [summary.get("coding")] + ([summary["whole"]] if summary.get("whole") else [])
    keys = ["run", "kinds", "units", "standard cells", "flops", "gated flops"]
    if "release" not in summary or not all(isinstance(window, dict) and all(key in window for key in keys)
                                           for window in windows):
        raise Failure(f"{path} lacks the release or one of {', '.join(keys)}")
    return summary


def compare_releases(before, after, release):
    earlier = before["release"]
    windows = ["coding"] + (["whole"] if before.get("whole") and after.get("whole") else [])
    labels = {"coding": "coding", "whole": "whole run"}
    lines = section(f"Against release {earlier}")
    first, second = before["coding"], after["coding"]
    change = second["standard cells"] - first["standard cells"]
    lines += paragraph(
        f"The figures of release {earlier} come from its own breakdown of the sign-off",
        f"runs {first['run']} (coding window) and {before['whole']['run']} (whole run)." if before.get("whole")
        else f"run {first['run']} (coding window).",
        f"Over the coding window, standard-cell power goes from {first['standard cells']:.2f} mW",
        f"to {second['standard cells']:.2f} mW ({100 * change / first['standard cells']:+.1f} %).",
        f"Flops behind clock gates go from {first['gated flops']} of {first['flops']} to",
        f"{second['gated flops']} of {second['flops']}.")

    def changes(key, names):
        rows = []
        for name in names:
            row = [name]
            for window in windows:
                old = before[window][key].get(name, 0.0)
                new = after[window][key].get(name, 0.0)
                row += [milliwatts(old), milliwatts(new), f"{new - old:+.3f}"]
            rows.append(row)
        return rows

    header = []
    for window in windows:
        header += [f"{earlier}, {labels[window]}", f"{release}, {labels[window]}", f"Change, {labels[window]}"]
    rows = changes("kinds", KINDS)
    total = ["standard cells"]
    for window in windows:
        old, new = before[window]["standard cells"], after[window]["standard cells"]
        total += [milliwatts(old), milliwatts(new), f"{new - old:+.3f}"]
    lines += list_table("Power by kind against the earlier release (mW)", ["Kind", *header], rows + [total])
    lines += paragraph(
        "A unit's figure holds its flops and other cells. The clock tree is a row of its own,",
        "so the rows add up to the standard-cell power.")
    units = set(before["coding"]["units"]) | set(second["units"])
    order = sorted(units, key=lambda unit: (-max(before["coding"]["units"].get(unit, 0.0),
                                                  second["units"].get(unit, 0.0)), unit))
    lines += list_table("Standard-cell power by unit against the earlier release (mW)",
                        ["Unit", *header], changes("units", order))
    return lines


def build_document(args, design, coding, whole, banks, gate_edges, before, checks):
    netlist = design.netlist
    names_by_kind = collections.defaultdict(list)
    for name, kind in design.kind.items():
        names_by_kind[kind].append(name)
    srams = names_by_kind["SRAMs"]
    windows = [coding] + ([whole] if whole else [])
    stdcell = {window: window.all_mw() - window.total_mw(srams) for window in windows}
    also_header = ["Whole run"] if whole else []

    def also(names):
        return [milliwatts(whole.total_mw(names))] if whole else []

    cycles = next(iter(banks.values()))["cycles"]

    lines = [
        f".. Generated by scripts/power_breakdown.py from the sign-off run {coding.name} (coding window)",
        f"   {f'and {whole.name} (whole run)' if whole else 'alone'}. Do not edit by hand: rerun the script.",
    ]
    if before:
        runs = before["coding"]["run"] + (f" and {before['whole']['run']}" if before.get("whole") else "")
        lines.append(f"   The release {before['release']} figures come from its own breakdown of {runs}.")
    lines.append("")
    title = f"Power breakdown of release {args.release}"
    lines += ["=" * len(title), title, "=" * len(title), ""]
    lines += paragraph(
        f"This page divides the power of release {args.release} by kind, by unit and by clock branch,",
        "and sets each register bank's power beside the share of coding cycles on which it loads.",
        "The power comes from the sign-off power check at the typical corner, with the activity of",
        "the workload run on the routed netlist. The coding window starts at the workload's first",
        f"node beat and runs to the end of the workload, {coding.figures.get('workload_ns', 0.0):,.0f} ns later,",
        "so it leaves out the table loading over AXI4-Lite.",
        "The whole run, which contains that loading, is shown beside it." if whole else "",
        "Instances are matched by name with the routed netlist, whose connections give each flop",
        "its clock source and each other cell its unit.")
    lines += paragraph(
        "The load-share counts come from a probe bound into the RTL (tests/power/gec_load_share.sv),",
        "run with the main testbench's workload at the 0.727 ns period. To rebuild the counts and",
        "this page, you run ``make power_breakdown``. For another release, you set that target's",
        "variables to the release's RTL, netlist, sign-off folders and output page.")

    # Power by kind
    lines += section("Power by kind")
    lines += paragraph(
        f"Standard-cell power is {stdcell[coding]:.2f} mW over the coding window"
        + (f" and {stdcell[whole]:.2f} mW over the whole run." if whole else "."),
        "Each kind's total contains its leakage,",
        "which is also summed on its own row. SRAM power is the models' Liberty power plus the",
        "power that the limits state for each macro, as in the sign-off total, so it is an estimate.")
    rows = []
    for kind in KINDS:
        names = names_by_kind[kind]
        rows.append([kind, str(len(names)), milliwatts(coding.total_mw(names)),
                     percent(coding.total_mw(names), coding.all_mw()), *also(names)])
    leakage = [milliwatts(sum(values[2] for _, values in window.table.values()) * 1e3) for window in windows]
    rows.append(["leakage of all kinds", "", leakage[0], percent(float(leakage[0]), coding.all_mw()), *leakage[1:]])
    rows.append(["standard cells", str(len(netlist.cells) - len(srams)), milliwatts(stdcell[coding]),
                 percent(stdcell[coding], coding.all_mw()), *([milliwatts(stdcell[whole])] if whole else [])])
    rows.append(["total", str(len(netlist.cells)), milliwatts(coding.all_mw()), "100.0",
                 *([milliwatts(whole.all_mw())] if whole else [])])
    lines += list_table("Power by kind (mW)", ["Kind", "Cells", "Coding", "Coding %", *also_header], rows)

    # Against the earlier release
    if before:
        after = {"coding": summary_of(design, coding), "whole": summary_of(design, whole) if whole else None}
        lines += compare_releases(before, after, args.release)

    # Flops by unit
    lines += section("Flops by unit")
    lines += paragraph(
        "A flop is gated when its clock comes from one of the clock gates, through buffers, and",
        "free-running when it comes from the clk or axil_clk port. The spare flops have their",
        "clock pin tied off and are listed as free-running spare cells.")
    flop_rows = collections.defaultdict(lambda: {"gated": [], "free": []})
    for name in names_by_kind["flops"]:
        group = "gated" if design.clock_source.get(name) in design.gates else "free"
        flop_rows[design.unit[name] or "unattributed"][group].append(name)

    def flop_power(unit):
        return coding.total_mw(flop_rows[unit]["gated"] + flop_rows[unit]["free"])

    rows = []
    for unit in sorted(flop_rows, key=lambda unit: -flop_power(unit)):
        gated = flop_rows[unit]["gated"]
        free = flop_rows[unit]["free"]
        rows.append([unit, str(len(gated)), milliwatts(coding.total_mw(gated)), str(len(free)),
                     milliwatts(coding.total_mw(free)), milliwatts(flop_power(unit)),
                     *also(gated + free)])
    lines += list_table("Flops by unit (mW)", ["Unit", "Gated flops", "Gated, coding", "Free flops",
                                               "Free, coding", "Coding", *also_header], rows)

    # Clock tree by branch
    lines += section("Clock tree by branch")
    gated_srams = sorted(name for name in srams if design.clock_source.get(name) in design.gates)
    lines += paragraph(
        "A gate's branch holds the gate and the buffers behind it. The clk leaves drive",
        "free-running flops, the root and trunk drive leaves and gates, and the SRAM clock buffers",
        "drive SRAM clock pins alone.",
        *([f"The SRAM {', '.join(gated_srams)} is clocked behind a gate, so its clock buffer is"
           " counted in that gate's branch."] if len(gated_srams) == 1 else
          [f"The SRAMs {', '.join(gated_srams)} are clocked behind gates, so their clock buffers"
           " are counted in those branches."] if gated_srams else []))
    branches = collections.defaultdict(list)
    for name in names_by_kind["clock tree"]:
        branches[design.branch.get(name, "unattributed")].append(name)
    order = ["clk root and trunk", "clk leaves"] + design.gates + ["axil_clk tree", "SRAM clock buffers"]
    order += sorted(set(branches) - set(order))
    behind = collections.Counter(source for name, source in design.clock_source.items()
                                 if design.kind[name] == "flops")
    rows = []
    for branch in order:
        if branch in branches:
            names = branches[branch]
            rows.append([branch, str(len(names)), str(behind[branch]) if branch in design.gates else "",
                         milliwatts(coding.total_mw(names)), *also(names)])
    lines += list_table("Clock tree by branch (mW)",
                        ["Branch", "Cells", "Flops behind the gate", "Coding", *also_header], rows)

    # Flops by clock
    lines += section("Gated and free-running flops")
    flops_by_clock = collections.defaultdict(list)
    for name in names_by_kind["flops"]:
        source = design.clock_source.get(name)
        if source in design.gates:
            flops_by_clock["behind a clock gate"].append(name)
        elif source is None:
            flops_by_clock["clock pin tied off"].append(name)
        else:
            flops_by_clock[f"free-running on {source}"].append(name)
    clock_cells = {
        "behind a clock gate": [name for gate in design.gates for name in branches[gate]],
        "free-running on clk": branches["clk leaves"],
        "free-running on axil_clk": branches["axil_clk tree"],
    }
    gated = flops_by_clock["behind a clock gate"]
    lines += paragraph(
        f"Of the {len(names_by_kind['flops'])} flops, {len(gated)}",
        f"({percent(len(gated), len(names_by_kind['flops']))} %) are clocked behind the",
        f"{len(design.gates)} clock gates. The clock tree column holds the cells that clock each",
        "group directly: the gates with the buffers behind them, the clk leaves and the axil_clk",
        f"tree. The clk root and trunk ({milliwatts(coding.total_mw(branches['clk root and trunk']))} mW",
        "over the coding window) feed the gates and the leaves alike and are left out.")
    rows = []
    for group in ["behind a clock gate", "free-running on clk", "free-running on axil_clk", "clock pin tied off"]:
        names = flops_by_clock.pop(group, [])
        tree = clock_cells.get(group)
        row = [group, str(len(names)), milliwatts(coding.total_mw(names)),
               milliwatts(coding.total_mw(tree)) if tree is not None else "", *also(names)]
        if whole:
            row.append(milliwatts(whole.total_mw(tree)) if tree is not None else "")
        rows.append(row)
    if flops_by_clock:
        raise Failure(f"flops on an unknown clock: {', '.join(sorted(flops_by_clock))}")
    lines += list_table("Flops by clock (mW)",
                        ["Clock", "Flops", "Flops, coding", "Clock tree, coding",
                         *(["Flops, whole run", "Clock tree, whole run"] if whole else [])], rows)

    # Clock gates
    lines += section("Clock gates")
    behind_gate = collections.defaultdict(list)
    for name in names_by_kind["flops"]:
        if design.clock_source.get(name) in design.gates:
            behind_gate[design.clock_source[name]].append(name)
    weighted = sum(gate_edges[gate] * len(behind_gate[gate]) for gate in design.gates)
    lines += paragraph(
        "Enabled is the share of coding cycles on which the gate passes a clk edge, counted by the",
        "probe at the gate's enable. The unit is that of the flops behind the gate, the largest",
        "first. Flop power is that of those flops and branch power that of the gate and the",
        "buffers behind it, both over the coding window.",
        "Weighted by their flops, the gates pass an edge on",
        f"{share(weighted, cycles * len(gated))} % of coding cycles.")
    rows = []
    for gate in design.gates:
        flops = behind_gate[gate]
        units = collections.Counter(design.unit[name] or "unattributed" for name in flops)
        rows.append([gate.replace(".u_icg", ""), ", ".join(unit for unit, _ in units.most_common()) or "none",
                     str(len(flops)), share(gate_edges[gate], cycles),
                     milliwatts(coding.total_mw(flops)), milliwatts(coding.total_mw(branches[gate])),
                     *also(flops), *also(branches[gate])])
    lines += list_table("Clock gates over the coding window",
                        ["Gate", "Unit", "Flops", "Enabled %", "Flops (mW)", "Branch (mW)",
                         *(["Flops, whole run (mW)", "Branch, whole run (mW)"] if whole else [])], rows)

    # Other cells by unit
    lines += section("Other cells by unit")
    lines += paragraph(
        "A combinational cell, buffer or tie cell belongs to the unit of the endpoints that its",
        "output cone reaches first. Flop data pins, SRAM inputs and output ports are endpoints of",
        "their unit, scan inputs and scan enables are endpoints of scan, and the enable pins of",
        "the clock gates are endpoints of clock gate enables. Where the nearest endpoints belong",
        "to several units, the cell goes to the unit that holds most of them and is counted as",
        "shared. A cell that reaches no endpoint is unattributed.")
    logic_units = collections.defaultdict(list)
    for name in names_by_kind["other cells"]:
        logic_units[design.unit.get(name) or "unattributed"].append(name)
    rows = []
    for unit in sorted(logic_units, key=lambda unit: (-coding.total_mw(logic_units[unit]), unit)):
        names = logic_units[unit]
        shared = sum(1 for name in names if name in design.shared)
        rows.append([unit, str(len(names)), str(shared), milliwatts(coding.total_mw(names)),
                     *also(names)])
    lines += list_table("Other cells by unit (mW)", ["Unit", "Cells", "Shared", "Coding", *also_header], rows)

    # SRAMs
    lines += section("SRAMs")
    rows = []
    for name in sorted(srams):
        rows.append([f"``{name}``", netlist.cells[name], design.clock_source.get(name, "none").replace(".u_icg", ""),
                     milliwatts(coding.stated.get(name, 0.0)),
                     milliwatts(coding.total_mw([name])), *also([name])])
    lines += list_table("SRAMs by instance (mW)", ["Instance", "Macro", "Clock", "Stated", "Coding", *also_header], rows)

    # Register banks
    lines += section("Register banks and load share")
    lines += paragraph(
        f"The probe counts {cycles:,} clk cycles of the coding window, from the edge after the",
        "first node beat. Enabled is the share of cycles on which the bank's load enable is true,",
        "or, for a bank behind a clock gate with no enable of its own, on which the gate passes an",
        "edge. Needed is the share of cycles on which a bank with no enable captures data that a",
        "later stage uses. Changed is the share of cycles on which the bank's value changes, and",
        "Toggle is the mean share of its bits that change in a cycle. Shares are taken over all",
        "instances of a bank (for example the 64 lanes). Power is that of the bank's flops over",
        "the coding window, without their clock buffers or input logic.")
    patterns = bank_patterns(banks_of(args.release))
    members = collections.defaultdict(list)
    for name in names_by_kind["flops"]:
        matched = [bank for bank, pattern in patterns.items() if pattern.match(name)]
        if len(matched) > 1:
            raise Failure(f"flop {name} is in the banks {', '.join(matched)}")
        if matched:
            members[matched[0]].append(name)
    rows = []
    for bank in sorted(banks):
        row = banks[bank]
        names = members.get(bank, [])
        if not names:
            raise Failure(f"bank {bank} matches no flop of the netlist")
        sources = sorted({design.clock_source.get(name, "none") for name in names})
        if len(sources) > 1:
            clock = f"{len(sources)} gates"
        else:
            clock = sources[0].replace(".u_icg", "")
        slots = row["instances"] * row["cycles"]
        power = coding.total_mw(names)
        rows.append([bank, str(len(names)), str(row["flops"]), clock, milliwatts(power),
                     f"{1000.0 * power / len(names):.2f}",
                     share(row["enable_cycles"], slots), share(row["need_cycles"], slots),
                     share(row["change_cycles"], slots),
                     f"{100.0 * row['bit_toggles'] / (row['flops'] * row['cycles']):.2f}"])
    quiet = [row for row in rows if row[3] == "clk" and
             max(float(value) for value in row[6:8] if value != "-") < 25.0]
    lines += paragraph(
        f"The {len(quiet)} banks on the free-running clock that load, or are needed, on fewer than",
        f"25 % of coding cycles hold {sum(int(row[1]) for row in quiet)} flops and",
        f"{sum(float(row[4]) for row in quiet):.3f} mW of flop power.")
    lines += list_table("Register banks over the coding window",
                        ["Bank", "Flops", "Probe bits", "Clock", "Power (mW)", "uW a flop", "Enabled %",
                         "Needed %", "Changed %", "Toggle %"], rows)
    lines += paragraph(
        "Flops is the count in the netlist and Probe bits the width that the probe follows. They",
        "differ where synthesis removed a bit that never changes.")

    # Checks
    lines += section("Checks")
    lines += checks
    return "\n".join(lines) + "\n"


def compare(design, window, limit):
    names_by_kind = collections.defaultdict(list)
    for name, kind in design.kind.items():
        names_by_kind[kind].append(name)
    figures = window.figures
    total = window.all_mw()
    error = abs(total - figures["power_mw"]) / figures["power_mw"]
    if error > limit:
        raise Failure(f"{window.name}: the instances add up to {total:.3f} mW, the report says "
                      f"{figures['power_mw']:.3f} mW ({100 * error:.3f} %, above {100 * limit:.1f} %)")
    pairs = [
        ("total", total, figures["power_mw"]),
        ("flops", window.total_mw(names_by_kind["flops"]), figures["sequential_power_mw"]),
        ("clock tree", window.total_mw(names_by_kind["clock tree"]), figures["clock_power_mw"]),
        ("other cells", window.total_mw(names_by_kind["other cells"]) + window.total_mw(window.missing),
         figures["combinational_power_mw"]),
        ("SRAMs", window.total_mw(names_by_kind["SRAMs"]), figures["macro_power_mw"]),
    ]
    return [(window.name, label, mine, theirs) for label, mine, theirs in pairs], 100 * error


def main():
    parser = argparse.ArgumentParser(description="Break a release's power down by unit and kind.")
    parser.add_argument("--netlist", required=True, help="routed netlist (final.v)")
    parser.add_argument("--design", required=True, help="design description with the macro list")
    parser.add_argument("--limits", required=True, help="limits with the stated SRAM power (power.macro_mw)")
    parser.add_argument("--coding", required=True, help="sign-off output folder of the coding window")
    parser.add_argument("--whole", help="sign-off output folder of the whole run, shown beside the coding window")
    parser.add_argument("--load-share", required=True, help="load-share table of the probe")
    parser.add_argument("--gate-share", required=True, help="gate-share table of the probe")
    parser.add_argument("--release", required=True, help="release number for the title")
    parser.add_argument("--summary", help="JSON file to write with the figures by kind and unit")
    parser.add_argument("--before", help="summary of an earlier release, to compare with")
    parser.add_argument("--output", required=True, help="reStructuredText file to write")
    parser.add_argument("--remainder", type=float, default=0.5,
                        help="largest unattributed share of standard-cell power, in percent")
    args = parser.parse_args()

    try:
        design_text = read_text(args.design, "design description")
        try:
            macros = set(json.loads(design_text)["macros"])
        except (ValueError, KeyError):
            raise Failure(f"{args.design} has no macro list")

        progress(f"reading {args.netlist}")
        netlist = Netlist(args.netlist)
        progress(f"{len(netlist.cells)} instances, {len(netlist.drivers)} driven nets")
        design = Design(netlist, macros)
        kinds = collections.Counter(design.kind.values())
        progress("kinds: " + ", ".join(f"{kinds[kind]} {kind}" for kind in KINDS))
        progress(f"{len(design.gates)} clock gates, {len(design.shared)} shared cells, "
                 f"{len(design.stranded)} cells reach no endpoint")
        if design.clock_misuse:
            wire, name, pin = design.clock_misuse[0]
            raise Failure(f"clock net {wire} reaches pin {pin} of {name}, which is not a clock pin")

        # The sign-off total adds a stated power for each SRAM to its Liberty power
        try:
            stated_by_macro = tomllib.loads(read_text(args.limits, "limits"))["power"]["macro_mw"]
        except (tomllib.TOMLDecodeError, KeyError) as error:
            raise Failure(f"{args.limits} gives no power.macro_mw table: {error}")
        stated = {}
        for name, cell in netlist.cells.items():
            if design.kind[name] == "SRAMs":
                if cell not in stated_by_macro:
                    raise Failure(f"{args.limits} states no power for {cell}")
                stated[name] = float(stated_by_macro[cell])

        coding = Window(args.coding, design, stated)
        whole = Window(args.whole, design, stated) if args.whole else None
        windows = [coding] + ([whole] if whole else [])
        progress(f"reading {args.load_share}")
        banks = read_load_share(args.load_share, banks_of(args.release))
        cycles = next(iter(banks.values()))["cycles"]
        if any(row["cycles"] != cycles for row in banks.values()):
            raise Failure(f"{args.load_share}: the banks counted different numbers of cycles")
        progress(f"reading {args.gate_share}")
        gate_edges = read_gate_share(args.gate_share, design, cycles)

        # Unattributed power must stay below the remainder
        unattributed = [name for name in netlist.cells if not design.unit.get(name)]
        for window in windows:
            names = unattributed + window.missing
            stdcell = window.all_mw() - window.total_mw([name for name in netlist.cells
                                                         if design.kind[name] == "SRAMs"])
            left = window.total_mw(names)
            progress(f"{window.name}: {len(names)} cells unattributed, {left:.4f} mW "
                     f"({100 * left / stdcell:.3f} % of standard cells), {window.physical} physical cells")
            if left > args.remainder / 100 * stdcell:
                raise Failure(f"{window.name}: {left:.3f} mW of {stdcell:.3f} mW standard-cell power "
                              f"has no unit, above the {args.remainder} % remainder")

        comparisons = []
        errors = []
        for window in windows:
            pairs, error = compare(design, window, 0.001)
            comparisons += pairs
            errors.append(error)
            progress(f"{window.name}: instances add up to the reported total within {error:.4f} %")

        checks = paragraph(
            "The instances of each run, with the stated SRAM power, add up to the run's reported",
            "total within 0.1 % (" + " and ".join(f"{error:.4f} %" for error in errors) + "). The kinds match the",
            "report's sequential, clock, combinational and macro figures, as the table shows. The",
            "report counts the clock gates with the clock tree, as this page does, and the cells",
            "that no netlist instance matches (fillers and tap cells) carry no power.",
            f"At most {args.remainder} % of standard-cell power may stay without a unit, or the",
            "script stops.")
        checks += paragraph(
            "Glitch power is left out, because the activity comes from a simulation without cell",
            "delays. The load-share counts come from the RTL and the power from the routed netlist,",
            "so a bank's shares describe its registers and not the buffers that the layout added.")
        rows = [[name, label, milliwatts(mine), milliwatts(theirs), f"{mine - theirs:+.3f}"]
                for name, label, mine, theirs in comparisons]
        checks += list_table("This breakdown against the report (mW)",
                             ["Run", "Figure", "Breakdown", "Report", "Difference"], rows)

        before = None
        if args.before:
            progress(f"reading {args.before}")
            before = read_summary(args.before)

        progress(f"writing {args.output}")
        document = build_document(args, design, coding, whole, banks, gate_edges, before, checks)
        pathlib.Path(args.output).write_text(document)
        if args.summary:
            progress(f"writing {args.summary}")
            summary = {"release": args.release, "coding": summary_of(design, coding),
                       "whole": summary_of(design, whole) if whole else None}
            pathlib.Path(args.summary).write_text(json.dumps(summary, indent=2, sort_keys=True) + "\n")
    except Failure as failure:
        print(f"power_breakdown: FAIL {failure}", file=sys.stderr)
        return 1
    progress("done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
