#!/usr/bin/env python3
# Damaged copies of hand-off views

import argparse
import re
import sys


def fail(message):
    sys.exit(f"damage: {message}")


# Drop the first signal pin of the abstract
def lef_pin(text, block):
    match = re.search(r"^  PIN (\S+)\n(?:(?!  END \1\n).*\n)*?    USE SIGNAL ;\n(?:.*\n)*?  END \1\n", text, re.M)
    if not match:
        fail("the LEF has no signal pin")
    return text[:match.start()] + text[match.end():], match[1]


# Point the first arc of the model at a pin that does not exist
def liberty_arc(text, block):
    match = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
    if not match:
        fail("the Liberty file has no arc")
    return text[:match.start(1)] + "missing_" + match[1] + text[match.end(1):], "missing_" + match[1]


# Remove the block's cell from the model
def liberty_cell(text, block):
    start = re.search(rf'^\s*cell\s*\(\s*"?{re.escape(block)}"?\s*\)\s*{{', text, re.M)
    if not start:
        fail(f"the Liberty file has no cell {block}")
    depth = 0
    for position in range(start.end() - 1, len(text)):
        depth += {"{": 1, "}": -1}.get(text[position], 0)
        if depth == 0:
            return text[:start.start()] + text[position + 1:], block
    fail(f"the cell {block} does not end")


# Rename the first port of the netlist wherever it is used
def netlist_port(text, block):
    match = re.search(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;", text, re.M)
    if not match:
        fail("the netlist has no input")
    name = match[1]
    return re.sub(rf"(?<![\w$\\]){name}(?![\w$])", f"{name}_renamed", text), f"{name}_renamed"


# Name a port that does not exist in the first port constraint
def sdc_port(text, block):
    match = re.search(r"\[get_ports \{([^}\s]+)\}\]", text)
    if not match:
        fail("the SDC names no port")
    return text[:match.start(1)] + "missing_" + match[1] + text[match.end(1):], "missing_" + match[1]


TEXT_DAMAGES = {"lef-pin": lef_pin, "liberty-arc": liberty_arc, "liberty-cell": liberty_cell,
                "netlist-port": netlist_port, "sdc-port": sdc_port}


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of one hand-off view.")
    parser.add_argument("kind", choices=sorted(TEXT_DAMAGES) + ["gds-top"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("block")
    args = parser.parse_args()

    # Delete the top cell, which leaves its children as top cells
    if args.kind == "gds-top":
        import klayout.db as db
        layout = db.Layout()
        layout.read(args.source)
        if not layout.has_cell(args.block):
            fail(f"the GDS has no cell {args.block}")
        layout.delete_cell(layout.cell(args.block).cell_index())
        layout.write(args.target)
        print(f"damage: gds-top: {args.block}")
        return

    text, name = TEXT_DAMAGES[args.kind](open(args.source).read(), args.block)
    open(args.target, "w").write(text)
    print(f"damage: {args.kind}: {name}")


if __name__ == "__main__":
    main()
