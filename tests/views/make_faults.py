#!/usr/bin/env python3
"""Faulty copies of the hand-off views, one fault each."""

import re
import sys
from pathlib import Path


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    print(f"make_faults: wrote {path}")


def move_pin_east(lef, pin):
    # Move the pin's shapes from the west edge to the east edge
    width = float(re.search(r"^\s*SIZE (\S+) BY", lef, re.M).group(1))
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", lef, re.M | re.S)
    if not block:
        sys.exit(f"make_faults: no pin {pin}")

    def shift(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        return f"RECT  {width - (x1 - x0):g} {y0:g} {width:g} {y1:g} ;"

    moved = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", shift, block.group(0))
    return lef[:block.start()] + moved + lef[block.end():]


def drop_obstruction(lef, layer):
    # Remove one layer and its rectangles from the obstructions
    obstructions = lef.index("\n  OBS\n")
    tail, count = re.subn(rf"^    LAYER {layer} ;\n(\s+RECT [^\n]*\n)+", "", lef[obstructions:], flags=re.M)
    if count != 1:
        sys.exit(f"make_faults: no obstruction on {layer}")
    return lef[:obstructions] + tail


def change_delay(sdc, port, side, change):
    # Move one port's delay away from its budget
    pattern = rf"^(set_input_delay )(\S+)( .* -{side} -add_delay \[get_ports \{{{re.escape(port)}\}}\])$"
    text, count = re.subn(pattern, lambda m: f"{m.group(1)}{float(m.group(2)) + change:.3f}{m.group(3)}", sdc, flags=re.M)
    if count != 1:
        sys.exit(f"make_faults: no {side} delay on {port}")
    return text


def change_clock(lib, pin, clock):
    # Give one output's arcs the other clock
    start = lib.index(f'pin("{pin}")')
    end = lib.index("\n    pin(", start + 1)
    block = lib[start:end].replace('related_pin : "clk";', f'related_pin : "{clock}";')
    if block == lib[start:end]:
        sys.exit(f"make_faults: no clk arc on {pin}")
    return lib[:start] + block + lib[end:]


def main():
    views, faults = Path(sys.argv[1]), Path(sys.argv[2])
    faults.mkdir(parents=True, exist_ok=True)

    # Abstract: a node stream pin on the east edge, and no M7 obstruction
    lef = (views / "gec.lef").read_text()
    write(faults, "pin_moved.lef", move_pin_east(lef, "s_axis_node_tvalid"))
    write(faults, "obstruction_missing.lef", drop_obstruction(lef, "M7"))

    # Constraints: the node stream valid 40 ps early
    sdc = (views / "gec_func_ss.sdc").read_text()
    write(faults, "node_delay.sdc", change_delay(sdc, "s_axis_node_tvalid", "max", -40.0))

    # Timing model: the code stream valid launched by axil_clk
    lib = (views / "gec_ss.lib").read_text()
    write(faults, "wrong_clock.lib", change_clock(lib, "m_axis_code_tvalid", "axil_clk"))


if __name__ == "__main__":
    main()
