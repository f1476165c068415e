#!/usr/bin/env python3
# Renamed copy of an RTL folder

import argparse
import pathlib
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("prefix")
    args = parser.parse_args()

    # Read every module that the folder defines
    files = sorted(args.source.glob("*.v"))
    if not files:
        sys.exit(f"lockstep_copy: no Verilog files in {args.source}")
    texts = {path.name: path.read_text() for path in files}
    modules = set()
    for name, text in texts.items():
        found = MODULE.findall(text)
        if not found:
            sys.exit(f"lockstep_copy: no module in {name}")
        clash = modules.intersection(found)
        if clash:
            sys.exit(f"lockstep_copy: {name} defines {sorted(clash)} again")
        modules.update(found)
    print(f"lockstep_copy: {len(modules)} modules in {len(files)} files of {args.source}")

    # Rename each whole word that is a module name. A signal that shares a
    # module's name is renamed too, which is harmless inside one copy.
    word = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    args.output.mkdir(parents=True, exist_ok=True)
    for stale in args.output.glob("*.v"):
        stale.unlink()
    replaced = 0
    for name, text in texts.items():
        renamed, count = word.subn(lambda match: args.prefix + match.group(1), text)
        replaced += count
        (args.output / (args.prefix + name)).write_text(renamed)

    # Check that every definition moved and no old name is left
    for path in sorted(args.output.glob("*.v")):
        text = path.read_text()
        defined = MODULE.findall(text)
        if not all(module.startswith(args.prefix) for module in defined):
            sys.exit(f"lockstep_copy: {path.name} still defines {defined}")
        left = {match.group(1) for match in word.finditer(re.sub(r"\b" + re.escape(args.prefix) + r"\w+", "", text))}
        if left:
            sys.exit(f"lockstep_copy: {path.name} still names {sorted(left)}")
    print(f"lockstep_copy: {replaced} names changed to {args.prefix}*, copy in {args.output}")


if __name__ == "__main__":
    main()
