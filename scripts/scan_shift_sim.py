#!/usr/bin/env python3
"""Scan shift simulation of a foggia_brg netlist through every chain."""

import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TESTBENCH = ROOT / "tb" / "scan" / "foggia_brg_scan_tb.sv"
MACRO_MODELS = sorted((ROOT / "sram").glob("*.sv"))
KIT_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
FLAVOURS = ["L", "SL"]

# The kit's sequential models are replaced because, with their UDPs, a flop late
# in the zero-delay clock tree sampled its neighbour's new value and every chain
# came out about half its length. These stand-ins have the kit's function and
# update with nonblocking assignments, after the whole tree has settled.
SCAN_FLOP_MODEL = """
module SDFH{size}_ASAP7_75t_{flavour} (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;
  always @(posedge CLK) QN <= SE ? ~SI : ~D;
endmodule
"""
RESET_FLOP_MODEL = """
module DFFASRHQNx1_ASAP7_75t_{flavour} (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
"""
CLOCK_GATE_MODEL = """
module ICG{size}_ASAP7_75t_{flavour} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable;
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""
FLOP_SIZES = ["x1", "x2", "x3", "x4"]
CLOCK_GATE_SIZES = ["x1", "x2", "x2p67DC", "x3", "x4DC", "x4", "x5", "x5p33DC", "x6p67DC", "x8DC"]


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_chains(path):
    rows = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not rows or rows[0] != ["chain", "clock", "length", "first", "last"]:
        fail(f"{path} does not start with the header 'chain clock length first last'")
    chains = []
    for index, fields in enumerate(rows[1:]):
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path} line {index + 2} is not 'chain clock length first last'")
        if int(fields[0]) != index:
            fail(f"{path} lists chain {fields[0]} where chain {index} was expected")
        if int(fields[2]) < 1:
            fail(f"{path} gives chain {index} no flops")
        chains.append({"clock": fields[1], "length": int(fields[2])})
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def port_width(text, direction, name):
    match = re.search(rf"^\s*{direction}\s+(?:\[(\d+):(\d+)\]\s+)?{name}\s*;", text, re.M)
    if not match:
        fail(f"the netlist has no {direction} port {name}")
    if match.group(1) is None:
        return 1
    return abs(int(match.group(1)) - int(match.group(2))) + 1


# Instance masters, counted. An escaped instance name ends at a space.
def instance_masters(text):
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    counts = {}
    for master in pattern.findall(text):
        if master not in {"module", "input", "output", "inout", "wire", "assign"}:
            counts[master] = counts.get(master, 0) + 1
    return counts


# The kit ships RVT models only. The LVT and SLVT cells share their function, so
# each model is copied under both names. The UDPs are guarded by ifdef and are
# defined once.
def write_cell_models(kit, out):
    out.mkdir(parents=True, exist_ok=True)
    written = []
    defined = set()
    for flavour in FLAVOURS:
        parts = []
        for name in KIT_MODELS:
            source = kit / name
            if not source.is_file():
                fail(f"cell model {source} is missing")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text()))
        parts.append("`timescale 1ns/10ps\n")
        parts += [SCAN_FLOP_MODEL.format(size=size, flavour=flavour) for size in FLOP_SIZES]
        parts += [CLOCK_GATE_MODEL.format(size=size, flavour=flavour) for size in CLOCK_GATE_SIZES]
        parts.append(RESET_FLOP_MODEL.format(flavour=flavour))
        text = "\n".join(parts)
        defined.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        target = out / f"asap7_{flavour}.v"
        target.write_text(text)
        written.append(target)
    return written, defined


def run(command, log, timeout):
    try:
        with log.open("w") as stream:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except FileNotFoundError:
        fail(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{Path(command[0]).name} ran past {timeout} s, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--margin", type=int, default=256, help="cycles shifted beyond the longest chain")
    args = parser.parse_args()
    start = time.time()
    if args.margin < 32:
        fail("the margin must be at least 32 cycles")

    # inputs
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        fail("FLOW_HOME is not set")
    kit = Path(flow_home) / "platforms" / "asap7" / "verilog" / "stdcell"
    if not MACRO_MODELS:
        fail(f"no macro models under {ROOT / 'sram'}")
    for path in [args.netlist, args.chains, TESTBENCH]:
        if not path.is_file():
            fail(f"{path} is missing")

    # chain list against the netlist
    chains = read_chains(args.chains)
    netlist = args.netlist.read_text()
    top = re.search(r"^module\s+(\w+)", netlist, re.M)
    if not top or top.group(1) != "foggia_brg":
        fail(f"{args.netlist} does not start with module foggia_brg")
    inputs = port_width(netlist, "input", "scan_in")
    outputs = port_width(netlist, "output", "scan_out")
    if not inputs == outputs == len(chains):
        fail(f"{args.chains} lists {len(chains)} chains, the netlist has "
             f"scan_in[{inputs - 1}:0] and scan_out[{outputs - 1}:0]")
    masters = instance_masters(netlist)
    scan_flops = sum(count for master, count in masters.items() if master.startswith("SDF"))
    listed = sum(chain["length"] for chain in chains)
    if scan_flops != listed:
        fail(f"the netlist has {scan_flops} scan flops, the chains list {listed}")

    args.out.mkdir(parents=True, exist_ok=True)

    # cell models
    cell_models, defined = write_cell_models(kit, args.out / "cells")
    defined.update(path.stem for path in MACRO_MODELS)
    missing = sorted(set(masters) - defined)
    if missing:
        fail(f"no model for {len(missing)} cells of the netlist: {' '.join(missing[:10])}")

    # build
    build_dir = args.out / "obj"
    build_log = args.out / "build.log"
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/10ps",
        "--top-module", "foggia_brg_scan_tb", f"-GCHAIN_COUNT={len(chains)}",
        "--x-assign", "fast", "--x-initial", "fast",
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-PINMISSING",
        "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN",
        "-j", str(args.jobs), "-Mdir", str(build_dir),
        "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
        *map(str, cell_models), *map(str, MACRO_MODELS), str(args.netlist), str(TESTBENCH),
    ]
    status = run(command, build_log, 1800)
    if status != 0:
        print(build_log.read_text()[-3000:])
        fail(f"Verilator failed with status {status}, see {build_log}")
    built = time.time()

    # shift
    shift_log = args.out / "shift.log"
    plusargs = [f"+margin={args.margin}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+clock{index}={chain['clock']}"]
    status = run([str(build_dir / "Vfoggia_brg_scan_tb"), *plusargs], shift_log, 600)
    lines = shift_log.read_text().splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN")):
            print(line)
    print(f"scan: build {built - start:.0f} s, shift {time.time() - built:.0f} s, logs in {args.out}")

    if status != 0:
        fail(f"the simulation exited with status {status}, see {shift_log}")
    passed = [line for line in lines if line.startswith("chain") and " PASS, " in line]
    if any(line.startswith("SCAN FAIL") for line in lines):
        sys.exit(1)
    if not any(line.startswith("SCAN PASS") for line in lines):
        fail(f"the testbench gave no result, see {shift_log}")
    if len(passed) != len(chains):
        fail(f"{len(passed)} of {len(chains)} chains reported a pass")


if __name__ == "__main__":
    main()
