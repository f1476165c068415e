#!/usr/bin/env python3
# Cell and SRAM models for simulation

import argparse
import pathlib
import re
import sys

CELL_FILES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = ["R", "L", "SL"]
KIT_SRAMS = ["fakeram7_2048x39", "fakeram7_256x256", "fakeram7_256x32", "fakeram_256x128"]
BLOCK = re.compile(r"^(primitive|module)\s+(\w+)\b.*?^end\1\b", re.M | re.S)

# Flip-flop outputs get this delay (ns) so that a flop behind a clock gate or
# buffer, whose edge comes a few delta cycles late, still samples the old value.
CLOCK_TO_OUTPUT = "0.02"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()
    stdcell = args.platform / "verilog" / "stdcell"
    args.output.mkdir(parents=True, exist_ok=True)

    # Read the RVT models, which are the only ones the kit ships
    sources = []
    for group in CELL_FILES:
        found = sorted(stdcell.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"sim_models: {len(found)} files for {group} in {stdcell}")
        sources.append(found[0])
    sources.append(stdcell / "empty.v")

    # Keep each primitive once and copy each cell to every Vt
    primitives = {}
    cells = {}
    for source in sources:
        for match in BLOCK.finditer(source.read_text()):
            kind, name = match.group(1), match.group(2)
            text = match.group(0)
            if kind == "primitive":
                primitives.setdefault(name, text)
                continue
            if not name.endswith("_ASAP7_75t_R"):
                sys.exit(f"sim_models: unexpected cell {name} in {source}")
            if "altos_dff" in text:
                text = re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({CLOCK_TO_OUTPUT}) (\2,", text, flags=re.M)
            cells[name[: -len("_R")]] = text
    lines = ["`timescale 1ns/10ps", ""]
    lines += list(primitives.values())
    for base, text in cells.items():
        for threshold in THRESHOLDS:
            lines.append(text.replace(base + "_R", f"{base}_{threshold}", 1))
    (args.output / "cells.v").write_text("\n\n".join(lines) + "\n")

    # Copy the kit SRAMs with plain writes, since the kit models OR new data into the old word
    # Their warning on unknown controls is dropped too, because scan shift and
    # a start from X raise it in every cycle.
    for sram in KIT_SRAMS:
        text = (args.platform / "verilog" / f"{sram}.v").read_text()
        fixed, writes = re.subn(r"\(wd_in\) \| \(mem\[addr_in\]\)", "wd_in", text)
        fixed, warnings = re.subn(r'^\s*\$display\("warning: ce_in=.*$', "", fixed, flags=re.M)
        if writes != 1 or warnings != 1:
            sys.exit(f"sim_models: {sram} is not the model this script corrects")
        (args.output / f"{sram}.v").write_text(fixed)

    print(f"sim_models: {len(cells)} cells in {len(THRESHOLDS)} Vt, {len(primitives)} primitives, "
          f"{len(KIT_SRAMS)} SRAMs in {args.output}")


if __name__ == "__main__":
    main()
