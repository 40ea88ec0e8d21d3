#!/usr/bin/env python3
"""Scan shift through every chain of the partition or the top in poppy, at zero delay or timed."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
]
SHIFT = "tests/scan/scan_shift.sv"

# The slow corner takes the SDF's maximum values and the fast corner its minimum.
SDF_VALUES = {"slow": "max", "fast": "min"}

PASS_LINE = "scan shift: 1 passed, 0 failed"
SDF_LINE = re.compile(r"\[sdf\] .*: cells ([0-9]*)/\1 matched \(0 not found, .* parse errors 0;")
DELAY_LINE = re.compile(r"scan_out\[[0-9]*\] delay: [0-9.]* to [0-9.]* ns")
TCHK_LINE = re.compile(r"\[tchk\] .*: 0 violation\(s\)")


def chain_length(check, log, chain):
    pattern = re.compile(rf"scan: chain {chain} on .*, ([0-9]*) flops")
    length = None
    for line in log.read_text(errors="replace").splitlines():
        match = pattern.match(line)
        if match:
            length = match.group(1)
    if not length:
        sys.exit(f"{check}: no length of chain {chain} in {log}")
    return int(length)


def simulate(check, command, log):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT)
        except OSError as error:
            sys.exit(f"{check}: cannot run {command[0]}: {error.strerror}")
    return result.returncode == 0, log.read_text(errors="replace").splitlines()


def check_log(check, log, lines, chains, sdf_files, report):
    if not any(line.startswith(PASS_LINE) for line in lines):
        sys.exit(f"{check}: no pass line in {log}")
    if not sdf_files:
        return

    # poppy resolves no top wire that ends at a partition pin (500 in the top's file, at most 53 ps
    # on scan_in at the slow corner) and counts them as unresolved, which this check accepts.
    if sum(1 for line in lines if SDF_LINE.match(line)) != sdf_files:
        sys.exit(f"{check}: not every SDF file was annotated in full, see {log}")
    if sum(1 for line in lines if DELAY_LINE.match(line)) != chains:
        sys.exit(f"{check}: a scan_out shows no delay behind the clock in {log}")

    # poppy times the SRAMs at their pins and only reports their checks, so a violation there fails
    # this check without spoiling the shift.
    if not any(TCHK_LINE.match(line) for line in lines):
        print("\n".join(line for line in lines if line.startswith("[tchk]")))
        if report.is_file():
            print("\n".join(report.read_text(errors="replace").splitlines()[:20]))
        sys.stdout.flush()
        sys.exit(f"{check}: timing-check violations, see {report}")


def short_run(check, command, log, chain):
    passed, lines = simulate(check, command, log)
    if passed:
        sys.exit(f"{check}: a chain one flop short passed")
    mismatch = re.compile(rf"chain {chain}: [0-9]* flops, [0-9]* bits compared, [1-9][0-9]* mismatches")
    if not any(mismatch.match(line) for line in lines):
        print("\n".join(lines[-20:]), flush=True)
        sys.exit(f"{check}: the short chain failed for another reason, see {log}")


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain, and one chain a flop short")
    parser.add_argument("--simulator", default="poppy")
    parser.add_argument("--kit", required=True, help="libs.ref folder of the kit")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lane", required=True, type=Path, help="partition netlist")
    parser.add_argument("--lane-log", required=True, type=Path, help="stitching log of the partition")
    parser.add_argument("--top", type=Path, help="top netlist, which makes this a check of the top")
    parser.add_argument("--top-log", type=Path, help="stitching log that gives the top's chain lengths")
    parser.add_argument("--corner", choices=SDF_VALUES, help="corner of a timed run")
    parser.add_argument("--lane-sdf", type=Path, help="partition's SDF of the shift mode at the corner")
    parser.add_argument("--top-sdf", type=Path, help="top's SDF of the shift mode at the corner")
    parser.add_argument("--log", required=True, type=Path, help="log of the run, which names the other files")
    parser.add_argument("--define", action="append", default=[], help="define for the benches, such as the variant's")
    args = parser.parse_args()
    if args.top and not args.top_log:
        parser.error("a check of the top needs --top-log")
    if args.corner and not (args.lane_sdf and (args.top_sdf or not args.top)):
        parser.error("a timed run needs the SDF of every level")
    check = "timed scan check" if args.corner else "scan check"

    # Inputs
    inputs = [args.lane, args.lane_log, args.top, args.top_log]
    if args.corner:
        inputs += [args.lane_sdf, args.top_sdf]
    for path in filter(None, inputs):
        if not path.is_file():
            sys.exit(f"{check}: {path} is missing")

    # Chain lengths
    # Top chains 2i and 2i+1 are chains 0 and 1 of partition u_lane<i>, joined in the RTL with no
    # flop of the top on the way, so they take the partition's lengths. Chains 8 and 9 are stitched
    # in the top.
    core = chain_length(check, args.lane_log, 0)
    lane = chain_length(check, args.lane_log, 1)
    if args.top:
        top_core = chain_length(check, args.top_log, 8)
        top_apb = chain_length(check, args.top_log, 9)
        level = "top"
        chains = {}
        for index in range(4):
            chains[f"chain{2 * index}"] = core
            chains[f"chain{2 * index + 1}"] = lane
        chains.update(chain8=top_core, chain9=top_apb)
        short_arg, short_chain = "chain8", 8
        summary = f"top chains of {core}, {lane}, {top_core} and {top_apb} flops shift in {args.top}"
    else:
        level = "lane"
        chains = {"core_chain": core, "lane_chain": lane}
        short_arg, short_chain = "core_chain", 0
        summary = f"chains of {core} and {lane} flops shift in {args.lane}"

    # Simulator command
    # With -tchk_xgen a timing-check violation at a cell turns its output to X. The top's SDF leaves
    # out the partitions' cells, so each partition instance takes the partition's own file.
    defines = ["FUNCTIONAL"] + args.define
    command = [args.simulator, "sim"] + [f"+define+{name}" for name in defines]
    command += [f"{args.kit}/{model}" for model in MODELS]
    if args.corner:
        command += ["+neg_tchk", "-sdf_port_wires", "-tchk_xgen"]
    else:
        command += ["-nospecify"]
    threads = str(args.threads)
    command += ["--timescale", "1ns/1ps", "--threads", threads, "--build-threads", threads]
    sdf_files = []
    if args.corner:
        sdf_files = [(f"{level}_shift_tb.dut", args.top_sdf if args.top else args.lane_sdf)]
        if args.top:
            sdf_files += [(f"top_shift_tb.dut.u_lane{index}", args.lane_sdf) for index in range(4)]
    for scope, sdf in sdf_files:
        command += ["-sdf", f"{SDF_VALUES[args.corner]}:{scope}={sdf}"]
    command += [str(args.lane)] + ([str(args.top)] if args.top else [])
    command += [SHIFT, f"tests/scan/{level}_shift_tb.sv"]
    if args.corner:
        command += ["tests/scan/scan_out_delay.sv", f"tests/scan/{level}_shift_sdf.sv"]
    command += ["--top", f"{level}_shift_tb"]
    if args.corner:
        command += ["--top", f"{level}_shift_sdf"]

    # Full chains
    args.log.parent.mkdir(parents=True, exist_ok=True)
    report = args.log.with_name(f"{args.log.stem}_violations.tsv")
    options = ["-tchk_report", str(report)] if args.corner else []
    plusargs = [f"+{name}={length}" for name, length in chains.items()]
    passed, lines = simulate(check, command + options + plusargs, args.log)
    if not passed:
        print("\n".join(lines[-20:]), flush=True)
        sys.exit(f"{check}: the simulator failed, see {args.log}")
    check_log(check, args.log, lines, len(chains), len(sdf_files), report)

    # One chain one flop short
    short_log = args.log.with_name(f"{args.log.stem}_short.log")
    short_report = args.log.with_name(f"{args.log.stem}_short_violations.tsv")
    options = ["-tchk_report", str(short_report)] if args.corner else []
    chains[short_arg] -= 1
    plusargs = [f"+{name}={length}" for name, length in chains.items()]
    short_run(check, command + options + plusargs, short_log, short_chain)

    if args.corner:
        print(f"{check} ({args.corner}): {summary}, a short chain fails")
        print("\n".join(line for line in lines if line.startswith("scan_out[")))
    else:
        print(f"{check}: {summary}, a short chain fails")


if __name__ == "__main__":
    main()
