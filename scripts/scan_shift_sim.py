"""Scan shift simulation of a placed or routed level"""

# Shifts a random pattern through every chain of the netlist with scan_en and
# test_mode high and checks that each chain gives it back after its length,
# inverted once per inverting flop as the chain report lists.
#
#   python3 scripts/scan_shift_sim.py --db build/aps_slice/3_place.odb \
#       --chains build/aps_slice/reports/scan_chains.txt --work build/aps_slice/scan_sim \
#       --liberty LIB... [--models V...] [--slice-chains R --slice-ports SV]

import argparse
import os
import random
import re
import subprocess
import sys
import time

PATTERN_BITS = 64


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def run(command, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    if result.returncode != 0:
        sys.stdout.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"scan_shift_sim: FAIL, {command[0]} stopped with code {result.returncode}")
    return result.stdout


def read_chains(path):
    """Chains of a report: own chains with length and inversions, and chains through a slice"""
    own = {}
    through = {}
    with open(path) as report:
        for line in report:
            fields = line.split()
            if len(fields) >= 7 and fields[0] == "chain":
                own[int(fields[1])] = (int(fields[5]), int(fields[6]))
            elif len(fields) >= 7 and fields[0] == "slice":
                # optional: the top's pipeline flops on the chain and the inversions that they add
                extra = (int(fields[7]), int(fields[8])) if len(fields) >= 9 else (0, 0)
                through[int(fields[1])] = (fields[5], int(fields[6]), extra)
    return own, through


def netlist_ports(netlist, module):
    """Port names and widths of one module of a netlist written by OpenROAD"""
    text = open(netlist).read()
    start = text.index(f"module {module}")
    body = text[start:text.index("endmodule", start)]
    ports = {}
    for direction, msb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\S+?)\s*;", body, re.M):
        ports[name] = (direction, int(msb) + 1 if msb else 1)
    return text, ports


def icg_model(name):
    return f"""module {name} (output GCLK, input ENA, input SE, input CLK);
    reg enable_latch;
    always @(CLK or ENA or SE)
        if (!CLK)
            enable_latch <= ENA | SE;
    assign GCLK = CLK & enable_latch;
endmodule
"""


def slice_model(ports_file, chains):
    """The slice as shift registers of its own chains' lengths and inversions"""
    text = open(ports_file).read()
    text = text[:text.rindex("endmodule")]
    for chain, (length, inversions) in sorted(chains.items()):
        text += f"""    reg [{length - 1}:0] chain_{chain};
    always @(posedge clk)
        if (scan_en)
            chain_{chain} <= {{chain_{chain}[{max(length - 2, 0)}:0], scan_in[{chain}]}};
    assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{inversions % 2};
"""
    return text + "endmodule\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", help="OpenROAD database to write the netlist from")
    parser.add_argument("--netlist", help="netlist written by OpenROAD, instead of --db")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--slice-chains")
    parser.add_argument("--slice-ports")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    began = time.time()

    # Write the netlist from the database
    netlist = args.netlist
    if args.db:
        netlist = os.path.join(args.work, "netlist.v")
        script = os.path.join(args.work, "write_netlist.tcl")
        with open(script, "w") as tcl:
            tcl.write(f"read_db {args.db}\nwrite_verilog {netlist}\n")
        log(f"writing the netlist of {args.db}")
        run(["openroad", "-exit", "-no_init", "-threads", "1", script])

    own, through = read_chains(args.chains)
    chains = dict(own)
    slice_own = {}
    if through:
        slice_own, _ = read_chains(args.slice_chains)
        for bit, (instance, chain, (pipeline, pipeline_inversions)) in through.items():
            length, inversions = slice_own[chain]
            chains[bit] = (length + pipeline, inversions + pipeline_inversions)
    if not chains:
        raise SystemExit("scan_shift_sim: FAIL, no chains in " + args.chains)
    log(f"{len(chains)} chains, lengths {min(length for length, _ in chains.values())} to {max(length for length, _ in chains.values())}")

    # Find the level's module, its ports and the cells it uses
    text = open(netlist).read()
    modules = re.findall(r"^module\s+(\S+?)\s*\(", text, re.M)
    top = modules[-1]
    text, ports = netlist_ports(netlist, top)
    width = ports["scan_in"][1]
    masters = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))

    # Build cell models from Liberty, with the clock gates written out because Liberty leaves them empty
    cells = os.path.join(args.work, "cells.v")
    if not os.path.exists(cells) or any(os.path.getmtime(lib) > os.path.getmtime(cells) for lib in args.liberty):
        log(f"reading {len(args.liberty)} Liberty files into cell models")
        reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.liberty)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {cells}"])
    extra = os.path.join(args.work, "extra_models.v")
    with open(extra, "w") as models:
        for master in sorted(masters):
            if master.startswith("ICG"):
                models.write(icg_model(master))
            elif re.match(r"^(TAPCELL|FILLER|DECAP)", master):
                models.write(f"module {master} ();\nendmodule\n")
        if through:
            models.write(slice_model(args.slice_ports, slice_own))

    # Stimulus: random bits per chain for the longest chain and the pattern
    cycles = max(length for length, _ in chains.values()) + PATTERN_BITS
    generator = random.Random(args.seed)
    stimulus = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(width)]
    with open(os.path.join(args.work, "stimulus.mem"), "w") as mem:
        for cycle in range(cycles):
            mem.write("".join(str(stimulus[bit][cycle]) for bit in reversed(range(width))) + "\n")

    # Testbench: shift on clk and ring_clk alike, sample before every rising edge
    connections = [".clk(clk)", ".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    if "ring_clk" in ports:
        connections.append(".ring_clk(clk)")
    if "test_mode" in ports:
        connections.append(".test_mode(1'b1)")
    bench = os.path.join(args.work, "scan_tb.v")
    with open(bench, "w") as tb:
        tb.write(f"""`timescale 1ns/1ps
module scan_tb;
    reg clk = 0;
    reg [{width - 1}:0] scan_in;
    wire [{width - 1}:0] scan_out;
    reg [{width - 1}:0] stimulus [0:{cycles - 1}];
    integer cycle;

    {top} dut ({", ".join(connections)});

    initial begin
        $readmemb("{os.path.abspath(os.path.join(args.work, "stimulus.mem"))}", stimulus);
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_in = stimulus[cycle];
            #5 clk = 1;
            #5 clk = 0;
            $display("%b", scan_out);
        end
        $finish;
    end
endmodule
""")

    # Compile and run
    log(f"compiling {netlist} with {len(masters)} cell types")
    binary = os.path.join(args.work, "scan_tb.vvp")
    sources = [bench, netlist, cells, extra] + args.models
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb"] + sources)
    log(f"shifting {cycles} cycles")
    lines = [line.strip() for line in run(["vvp", "-n", binary]).splitlines() if re.fullmatch(r"[01xz]+", line.strip())]
    if len(lines) != cycles:
        raise SystemExit(f"scan_shift_sim: FAIL, {len(lines)} samples for {cycles} cycles")

    # Compare every chain's output with its input delayed by its length
    failures = 0
    for bit in sorted(chains):
        length, inversions = chains[bit]
        parity = inversions % 2
        seen = [lines[cycle][width - 1 - bit] for cycle in range(cycles)]
        expected = {cycle: str(stimulus[bit][cycle + 1 - length] ^ parity) for cycle in range(length - 1, cycles)}
        wrong = [cycle for cycle, value in expected.items() if seen[cycle] != value]
        if not wrong:
            log(f"chain {bit}: pass, {length} flops, {'inverted' if parity else 'not inverted'}")
            continue
        failures += 1
        matches = [f"output matches a length of {delay}, {'inverted' if polarity else 'not inverted'}"
                   for delay in range(1, cycles - PATTERN_BITS // 2) for polarity in (0, 1)
                   if all(seen[cycle] == str(stimulus[bit][cycle + 1 - delay] ^ polarity) for cycle in range(delay - 1, cycles))]
        match = matches[0] if matches else "no length and polarity match"
        log(f"chain {bit}: FAIL, expected {length} flops {'inverted' if parity else 'not inverted'}, "
            f"{len(wrong)} of {len(expected)} samples wrong, first at cycle {wrong[0]} ({seen[wrong[0]]}), {match}")

    log(f"{len(chains) - failures} of {len(chains)} chains pass in {time.time() - began:.0f} s")
    if failures:
        print("scan_shift_sim: FAIL")
        sys.exit(1)
    print("scan_shift_sim: PASS")


if __name__ == "__main__":
    main()
