#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import subprocess
import sys

WALK_BITS = 64
RANDOM_BITS = 192
SHIFT_PERIOD_NS = 10


# NETLIST
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_bits(expression):
    """Nets of a port connection, most significant bit first."""
    expression = expression.strip()
    if expression.startswith("{"):
        return [part.strip() for part in expression[1:-1].split(",") if part.strip()]
    return [expression] if expression else []


def parse_connections(body):
    connections = {}
    for match in re.finditer(r"\.(\\\S+\s|[A-Za-z_]\w*)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
        connections[match.group(1).strip()] = split_bits(match.group(2))
    return connections


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = strip_comments(handle.read())
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, body = match.group(1), match.group(3)
            ports = {}
            instances = []
            for statement in body.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                declaration = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
                if declaration:
                    width = abs(int(declaration.group(2)) - int(declaration.group(3))) + 1 if declaration.group(2) else 0
                    for port in declaration.group(4).split(","):
                        ports[port.strip()] = (declaration.group(1), width)
                    continue
                instance = re.match(r"(\\\S+|[A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", statement, re.S)
                if instance and instance.group(1) not in ("wire", "assign", "reg"):
                    instances.append((instance.group(1), instance.group(2), parse_connections(instance.group(3))))
            modules[name] = {"ports": ports, "instances": instances}
    return modules


def port_bit(name, index, width):
    return "%s[%d]" % (name, index) if width else name


def load_index(module):
    loads = {}
    for master, name, connections in module["instances"]:
        for pin, bits in connections.items():
            for position, net in enumerate(reversed(bits)):
                loads.setdefault(net, []).append((master, name, pin, position))
    return loads


def is_repeater(master):
    return re.match(r"(BUF|INV|CKINV|HB)", master) is not None


def trace_scan_input(module, loads, net, partitions):
    """Follows a top scan input through repeaters to a partition's scan_in bit or to the top's own first flop."""
    inversions = 0
    for _ in range(64):
        targets = loads.get(net, [])
        partition = [target for target in targets if target[0] in partitions and target[2] == "scan_in"]
        if partition:
            return ("partition", partition[0][0], partition[0][1], partition[0][3], inversions)
        if any(target[2] == "SI" for target in targets):
            return ("own", None, None, None, inversions)
        repeaters = [target for target in targets if is_repeater(target[0]) and target[2] == "A"]
        if len(repeaters) != 1:
            return None
        master, name = repeaters[0][0], repeaters[0][1]
        inversions += 1 if "INV" in master else 0
        outputs = [connections for other_master, other_name, connections in module["instances"] if other_name == name]
        net = outputs[0]["Y"][0]
    return None


# CHAIN REPORTS
def read_chain_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle.read().splitlines()[1:]:
            words = line.split()
            if len(words) >= 4:
                index = int(re.search(r"\[(\d+)\]", words[0]).group(1))
                chains[index] = int(words[3])
    return chains


# MODELS
def build_cell_models(reader, liberty_files, output):
    commands = ["read_liberty -ignore_miss_func %s" % path for path in liberty_files]
    commands.append("write_verilog -noattr %s" % output)
    result = subprocess.run(shlex.split(reader) + ["-q", "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.stderr.write(result.stdout + result.stderr)
        raise SystemExit("FAIL  cell models could not be read from Liberty")
    with open(output) as handle:
        return set(re.findall(r"^module\s+(\S+)\(", handle.read(), re.M))


# The Liberty reader leaves out integrated clock gates, whose function is a
# state table, so each gate used gets this latch-based model. Taps and other
# cells without pins get empty modules.
def write_clock_gate_models(masters, physical, output):
    with open(output, "w") as handle:
        for master in sorted(physical):
            handle.write("module %s;\nendmodule\n\n" % master)
        for master in sorted(masters):
            handle.write("module %s (input CLK, input ENA, input SE, output GCLK);\n" % master)
            handle.write("  reg enable_latched;\n")
            handle.write("  always @(CLK or ENA or SE)\n")
            handle.write("    if (!CLK) enable_latched = ENA | SE;\n")
            handle.write("  assign GCLK = CLK & enable_latched;\n")
            handle.write("endmodule\n\n")


def module_names(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# TESTBENCH
def write_testbench(path, top, ports, chain_count, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            if name == "scan_out":
                connections.append(".scan_out(scan_out)")
            continue
        if name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif name.endswith("clk"):
            connections.append(".%s(clock)" % name)
        else:
            connections.append(".%s('0)" % name)
    with open(path, "w") as handle:
        handle.write("module scan_tb;\n")
        handle.write("  logic clock = 1'b0;\n")
        handle.write("  logic [%d:0] scan_in = '0;\n" % (chain_count - 1))
        handle.write("  wire [%d:0] scan_out;\n" % (chain_count - 1))
        handle.write("  logic [%d:0] pattern [0:%d];\n" % (chain_count - 1, cycles - 1))
        handle.write("  integer observed;\n\n")
        handle.write("  %s u_dut (\n    %s\n  );\n\n" % (top, ",\n    ".join(connections)))
        handle.write("  always #%g clock = ~clock;\n\n" % (SHIFT_PERIOD_NS / 2))
        handle.write("  initial begin\n")
        handle.write("    $readmemh(\"pattern.hex\", pattern);\n")
        handle.write("    observed = $fopen(\"observed.hex\", \"w\");\n")
        handle.write("    for (int cycle = 0; cycle < %d; cycle++) begin\n" % cycles)
        handle.write("      @(negedge clock);\n")
        handle.write("      scan_in = pattern[cycle];\n")
        handle.write("      @(posedge clock);\n")
        handle.write("      #1;\n")
        handle.write("      $fwrite(observed, \"%h\\n\", scan_out);\n")
        handle.write("    end\n")
        handle.write("    $fclose(observed);\n")
        handle.write("    $finish;\n")
        handle.write("  end\n")
        handle.write("endmodule\n")


def make_pattern(chain_count, cycles, seed):
    generator = random.Random(seed)
    bits = []
    for chain in range(chain_count):
        walk = [1 if cycle == chain % WALK_BITS else 0 for cycle in range(WALK_BITS)]
        bits.append(walk + [generator.getrandbits(1) for _ in range(cycles - WALK_BITS)])
    return bits


# A chain of n flops gives back the bit shifted in at cycle t after the edge
# of cycle t + n - 1, inverted once for each flop, since SDFH has only QN.
def measure(shifted, observed, cycles):
    shifted_bits = sum(bit << cycle for cycle, bit in enumerate(shifted))
    observed_bits = sum(bit << cycle for cycle, bit in enumerate(observed))
    for lag in range(cycles - RANDOM_BITS):
        window = ((1 << cycles) - 1) ^ ((1 << lag) - 1)
        difference = ((shifted_bits << lag) ^ observed_bits) & window
        if difference == 0:
            return (lag + 1, 0)
        if difference == window:
            return (lag + 1, 1)
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, help="MODULE=chain report")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--liberty-reader", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    for path in arguments.netlist + arguments.liberty + arguments.model + [entry.split("=", 1)[1] for entry in arguments.chains]:
        if not os.path.exists(path):
            print("FAIL  missing input %s" % path)
            return 1
    os.makedirs(arguments.out, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        print("FAIL  no module %s in the netlists" % arguments.top)
        return 1
    reports = {}
    for entry in arguments.chains:
        module, path = entry.split("=", 1)
        reports[module] = read_chain_report(path)

    # EXPECTED CHAINS
    top = modules[arguments.top]
    direction, chain_count = top["ports"].get("scan_in", (None, 0))
    if chain_count == 0:
        print("FAIL  %s has no scan_in bus" % arguments.top)
        return 1
    partitions = {name for name in modules if name != arguments.top}
    loads = load_index(top)
    expected = {}
    for chain in range(chain_count):
        found = trace_scan_input(top, loads, port_bit("scan_in", chain, chain_count), partitions)
        if found is None:
            expected[chain] = (None, 0, "scan_in[%d] reaches no chain" % chain)
        elif found[0] == "own":
            length = reports.get(arguments.top, {}).get(chain)
            expected[chain] = (length, found[4], "own chain")
        else:
            length = reports.get(found[1], {}).get(found[3])
            expected[chain] = (length, found[4], "%s/scan_in[%d]" % (found[2], found[3]))

    # MODELS
    cells = build_cell_models(arguments.liberty_reader, arguments.liberty, os.path.join(arguments.out, "cells.v"))
    provided = cells | module_names(arguments.model) | set(modules)
    used = {master for module in modules.values() for master, _, _ in module["instances"]}
    gates = {master for master in used - provided if master.startswith("ICG")}
    connected = {master for module in modules.values() for master, _, connections in module["instances"] if connections}
    physical = used - provided - connected
    write_clock_gate_models(gates, physical, os.path.join(arguments.out, "extra_cells.v"))
    missing = used - provided - gates - physical
    if missing:
        print("FAIL  no model for %s" % " ".join(sorted(missing)))
        return 1

    # SIMULATION
    longest = max([length for length, _, _ in expected.values() if length] or [1])
    cycles = longest + WALK_BITS + RANDOM_BITS
    pattern = make_pattern(chain_count, cycles, arguments.seed)
    with open(os.path.join(arguments.out, "pattern.hex"), "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain][cycle] << chain for chain in range(chain_count))
            handle.write("%x\n" % word)
    write_testbench(os.path.join(arguments.out, "scan_tb.sv"), arguments.top, top["ports"], chain_count, cycles)
    sources = [os.path.join(arguments.out, name) for name in ("cells.v", "extra_cells.v")]
    sources += arguments.model + arguments.netlist + [os.path.join(arguments.out, "scan_tb.sv")]
    build = shlex.split(arguments.simulator) + [
        "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--timescale", "1ns/1ps", "-O1",
        "--build-jobs", str(arguments.threads), "-Mdir", os.path.join(arguments.out, "obj")] + [os.path.abspath(source) for source in sources]
    with open(os.path.join(arguments.out, "build.log"), "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            print("FAIL  the netlist did not compile (%s)" % os.path.join(arguments.out, "build.log"))
            return 1
    with open(os.path.join(arguments.out, "run.log"), "w") as log:
        run = subprocess.run([os.path.abspath(os.path.join(arguments.out, "obj", "Vscan_tb"))],
                             cwd=arguments.out, stdout=log, stderr=subprocess.STDOUT)
    observed_path = os.path.join(arguments.out, "observed.hex")
    if run.returncode != 0 or not os.path.exists(observed_path):
        print("FAIL  the simulation did not finish (%s)" % os.path.join(arguments.out, "run.log"))
        return 1
    with open(observed_path) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) != cycles:
        print("FAIL  %d of %d shift cycles observed" % (len(words), cycles))
        return 1

    # RESULTS
    print("scan shift %s: %d chains, %d shift cycles at %d ns, scan_en 1" % (arguments.top, chain_count, cycles, SHIFT_PERIOD_NS))
    print("%-14s %-26s %8s %8s %9s  %s" % ("chain", "through", "flops", "shifted", "inverted", "result"))
    passed = 0
    failed = 0
    for chain in range(chain_count):
        length, extra_inversions, through = expected[chain]
        observed = [(word >> chain) & 1 for word in words]
        found = measure(pattern[chain], observed, cycles)
        wanted_inversion = (length + extra_inversions) % 2 if length else None
        good = length is not None and found is not None and found == (length, wanted_inversion)
        passed += good
        failed += not good
        print("%-14s %-26s %8s %8s %9s  %s" % (
            "scan_in[%d]" % chain, through, length if length else "none",
            found[0] if found else "none", ("yes" if found[1] else "no") if found else "-",
            "pass" if good else "FAIL"))
    print("scan shift %s: %d passed, %d failed" % (arguments.top, passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
