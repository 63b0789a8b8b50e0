#!/usr/bin/env python3
"""Copy of a netlist and chain list with one chain broken, for the scan shift simulation."""

import argparse
import re
import sys
from pathlib import Path


def verilog_name(listed):
    name = listed.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return f"\\{name} "


def instance_block(text, name):
    pattern = re.compile(rf"^ \w+ {re.escape(name)}\s*\((.*?)\);", re.M | re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"instance {name} is not in the netlist")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--fault", choices=["cut", "skip", "drop"], required=True,
                        help="cut: first SI tied to scan_en; skip: scan_out taken before the last flop; "
                             "drop: last chain left out of the list")
    args = parser.parse_args()

    text = args.netlist.read_text()
    rows = args.chains.read_text().splitlines()
    fields = rows[args.chain + 1].split()

    if args.fault == "cut":
        block = instance_block(text, verilog_name(fields[3]))
        pins = re.sub(r"\.SI\([^()]*\)", ".SI(scan_en)", block.group(1), count=1)
        text = text[:block.start(1)] + pins + text[block.end(1):]

    # The port buffer of scan_out takes the last flop's SI net, so the chain is
    # one flop shorter and of the other polarity.
    if args.fault == "skip":
        last = instance_block(text, verilog_name(fields[4]))
        shift_in = re.search(r"\.SI\(([^()]*)\)", last.group(1)).group(1)
        port = re.search(rf"^ \w+ \S+\s*\(([^;]*?\.Y\(scan_out\[{args.chain}\]\)[^;]*?)\);", text, re.M)
        if not port:
            sys.exit(f"no buffer drives scan_out[{args.chain}]")
        pins = re.sub(r"\.A\([^()]*\)", f".A({shift_in})", port.group(1), count=1)
        text = text[:port.start(1)] + pins + text[port.end(1):]

    if args.fault == "drop":
        rows = rows[:-1]

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "netlist.v").write_text(text)
    (args.out / "scan_chains.txt").write_text("\n".join(rows) + "\n")


if __name__ == "__main__":
    main()
