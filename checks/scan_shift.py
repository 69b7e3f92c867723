#!/usr/bin/env python3
"""Scan shift through every chain of a stitched netlist: writes the bench and its patterns, then judges the simulator's log."""

import argparse
import re
import sys
from pathlib import Path

CHAIN_LIMIT = 1000
SEARCH_LIMIT = 2 * CHAIN_LIMIT
LEAD = 16
MARKER_HEAD = "1110"
MARKER_TAIL = "0111"
PERIOD_NS = 10

# Held ports: shift with the reset synchronizers bypassed and no reset asserted
HELD = {"scan_en": 1, "test_mode": 1, "core_rst_n": 1, "ring_rst_n": 1}
CLOCKS = ("core_clk", "ring_clk")


def module_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"scan: module {top} not found in {netlist}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        width = int(high) - int(low) + 1 if high else 1
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    return ports


def chain_pattern(chain, cycles):
    """Alternating bits with a marker that carries the chain's number."""
    marker = MARKER_HEAD + format(chain, "08b") + MARKER_TAIL
    bits = [str(cycle % 2) for cycle in range(cycles)]
    bits[LEAD:LEAD + len(marker)] = list(marker)
    return "".join(bits), marker


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def write_bench(args):
    ports = module_ports(args.netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        sys.exit(f"scan: {args.top} has no scan_in or scan_out port")
    chains = ports["scan_in"][1]
    if ports["scan_out"][1] != chains:
        sys.exit("scan: scan_in and scan_out differ in width")
    cycles = SEARCH_LIMIT + LEAD + 2 * len(MARKER_HEAD + "0" * 8 + MARKER_TAIL)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    patterns = []
    for chain in range(chains):
        bits, marker = chain_pattern(chain, cycles)
        if bits.count(marker) != 1 or invert(bits).count(marker) != 0:
            sys.exit(f"scan: the marker of chain {chain} is not unique")
        patterns.append(bits)
    with open(out / "patterns.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(patterns[chain][cycle] for chain in reversed(range(chains))) + "\n")

    connections = []
    for name, (direction, width) in ports.items():
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'d{HELD.get(name, 0)})")
        else:
            connections.append(f".{name}()")
    joined = ",\n        ".join(connections)
    half = PERIOD_NS // 2
    bench = f"""`timescale 1ns / 1ps
module scan_shift_tb;

    localparam CHAINS = {chains};
    localparam CYCLES = {cycles};

    reg clock = 1'b0;
    reg [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg [CHAINS-1:0] patterns [0:CYCLES-1];
    integer cycle;

    {args.top} dut (
        {joined}
    );

    // Drive on the falling edge, sample just before the rising one
    initial begin
        $readmemb("{(out / 'patterns.mem').resolve()}", patterns);
        scan_in = patterns[0];
        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
            #{half - 1};
            $display("SHIFT %0d %b", cycle, scan_out);
            #1 clock = 1'b1;
            #{half} clock = 1'b0;
            if (cycle + 1 < CYCLES) begin
                scan_in = patterns[cycle + 1];
            end
        end
        $display("SHIFT END");
        $finish;
    end

endmodule
"""
    (out / "scan_shift_tb.v").write_text(bench)
    print(f"scan: bench for {args.top} with {chains} chains, {cycles} shift cycles, in {out}")


def judge(args):
    out = Path(args.out)
    rows = (out / "patterns.mem").read_text().split()
    chains = len(rows[0])
    cycles = len(rows)
    observed = {}
    ended = False
    log = Path(args.log)
    if not log.exists():
        sys.exit(f"scan: FAIL, no simulation log {log}")
    for line in log.read_text().splitlines():
        fields = line.split()
        if len(fields) == 3 and fields[0] == "SHIFT":
            observed[int(fields[1])] = fields[2].lower()
        elif line.strip() == "SHIFT END":
            ended = True
    if not ended or len(observed) != cycles:
        sys.exit(f"scan: FAIL, the simulation ended early ({len(observed)} of {cycles} cycles in {log})")

    markers = {chain: chain_pattern(chain, cycles)[1] for chain in range(chains)}
    failures = 0
    lines = []
    for chain in range(chains):
        column = chains - 1 - chain
        sent = "".join(rows[cycle][column] for cycle in range(cycles))
        seen = "".join(observed[cycle][column] for cycle in range(cycles))
        found = []
        for inverted in (False, True):
            marker = invert(markers[chain]) if inverted else markers[chain]
            start = seen.find(marker)
            while start >= 0:
                length = start - LEAD
                expected = invert(sent) if inverted else sent
                if length >= 1 and seen[length:] == expected[:cycles - length]:
                    found.append((length, inverted))
                start = seen.find(marker, start + 1)
        if len(found) == 1:
            length, inverted = found[0]
            polarity = "inverted" if inverted else "true"
            verdict = "ok" if length <= CHAIN_LIMIT else f"FAIL, longer than {CHAIN_LIMIT}"
            if length > CHAIN_LIMIT:
                failures += 1
            lines.append(f"chain {chain:3d}: {length:5d} flops, arrives {polarity}, {verdict}")
            continue
        failures += 1
        if found:
            lines.append(f"chain {chain:3d}: FAIL, pattern matches at {len(found)} lengths")
            continue
        others = [other for other in range(chains) if other != chain
                  and (markers[other] in seen or invert(markers[other]) in seen)]
        unknown = sum(seen.count(state) for state in "xz")
        detail = f", carries the marker of chain {others[0]}" if others else ""
        lines.append(f"chain {chain:3d}: FAIL, broken or longer than {SEARCH_LIMIT} flops "
                     f"({unknown} of {cycles} samples unknown{detail})")

    report = "\n".join(lines)
    verdict = "PASS" if failures == 0 else f"FAIL ({failures} of {chains} chains)"
    summary = f"scan: {args.name}: {chains} chains, {verdict}"
    Path(args.report).write_text(report + "\n" + summary + "\n")
    print(report)
    print(summary)
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--top", required=True)
    bench.add_argument("--out", required=True)
    verdict = commands.add_parser("judge")
    verdict.add_argument("--out", required=True)
    verdict.add_argument("--log", required=True)
    verdict.add_argument("--report", required=True)
    verdict.add_argument("--name", required=True)
    args = parser.parse_args()
    if args.command == "bench":
        write_bench(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
