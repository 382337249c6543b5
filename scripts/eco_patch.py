#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import hashlib
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_]\w*)\s*;")
DRIVE = re.compile(r"(x\d.*|xp\d.*)$")


def read_directions(paths):
    """Output pin names of every cell in the Liberty files."""
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt", errors="replace") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    outputs.setdefault(cell, set())
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Instances {name: (cell, {pin: net})} and ports {name: direction}, one bit a name."""
    instances = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = DECLARATION.match(line)
                if match:
                    direction, high, low, name = match.groups()
                    if high is None:
                        ports[name] = direction
                    else:
                        for bit in range(int(low), int(high) + 1):
                            ports[f"{name}[{bit}]"] = direction
                    continue
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire"):
                    current = unescape(match.group(2))
                    instances[current] = (match.group(1), {})
                continue
            if line.strip().startswith(");"):
                current = None
                continue
            match = CONNECTION.match(line)
            if not match:
                continue
            pin, text = match.group(1), match.group(2).strip()
            if text.startswith("{"):
                bits = [unescape(bit.strip()) for bit in text.strip("{} ").split(",")]
                for number, net in enumerate(reversed(bits)):
                    instances[current][1][f"{pin}[{number}]"] = net
            elif text:
                instances[current][1][pin] = unescape(text)
    return instances, ports


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports = read_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                raise SystemExit(f"{path}: cell {cell} of {name} is in no Liberty file given")
            for pin, net in pins.items():
                if base(pin) in outputs[cell]:
                    self.driver[net] = (name, pin)
        self.memo = {}

    def boundary(self, name):
        cell = self.instances[name][0]
        return not kind(cell).isupper() or kind(cell) in ("DFFHQN", "ICG", "SDFH", "SDFL")

    def key(self, net):
        """Hash of the logic that drives a net, down to registers, gates, macros and ports."""
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            if top in ("1'b0", "1'b1"):
                self.memo[top] = "const " + top
                stack.pop()
                continue
            if top not in self.driver:
                if self.ports.get(top) != "input":
                    raise SystemExit(f"net {top} has no driver")
                self.memo[top] = "port " + top
                stack.pop()
                continue
            name, pin = self.driver[top]
            cell, pins = self.instances[name]
            function = kind(cell)
            if self.boundary(name):
                self.memo[top] = f"cell {name} {pin}"
                stack.pop()
                continue
            if function.startswith("TIE"):
                self.memo[top] = "const " + function
                stack.pop()
                continue
            inputs = [(p, n) for p, n in sorted(pins.items()) if base(p) not in self.outputs[cell]]
            missing = [n for _, n in inputs if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            if function == "BUF":
                text = self.memo[inputs[0][1]]
            elif function == "INV":
                inner = self.memo[inputs[0][1]]
                text = inner[4:] if inner.startswith("INV ") else "INV " + inner
            else:
                text = function + " " + pin + " " + " ".join(f"{p}={self.memo[n]}" for p, n in inputs)
                text = function + " " + hashlib.sha1(text.encode()).hexdigest()
            self.memo[top] = text
            stack.pop()
        return self.memo[net]

    def sinks(self):
        """Every input pin of a register, gate or macro, and every output port: {sink: net}."""
        found = {}
        for name, (cell, pins) in self.instances.items():
            if not self.boundary(name):
                continue
            for pin, net in pins.items():
                if base(pin) not in self.outputs[cell] and pin not in ("CLK", "clk"):
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found

    def source(self, net):
        """The net behind any buffers, since the patch copies no buffer and repair buffers it again."""
        while net in self.driver and kind(self.instances[self.driver[net][0]][0]) == "BUF":
            net = self.instances[self.driver[net][0]][1]["A"]
        return net

    def cone(self, nets):
        """Gates between the given nets and the registers, gates, macros and ports behind them."""
        gates = set()
        inputs = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = self.source(stack.pop())
            if net in seen:
                continue
            seen.add(net)
            if net in ("1'b0", "1'b1") or net not in self.driver:
                inputs.add(net)
                continue
            name, _ = self.driver[net]
            if self.boundary(name):
                inputs.add(net)
                continue
            gates.add(name)
            cell, pins = self.instances[name]
            for pin, other in pins.items():
                if base(pin) not in self.outputs[cell]:
                    stack.append(other)
        return gates, inputs


def base(pin):
    return pin.split("[")[0]


def kind(cell):
    base = cell.split("_ASAP7")[0]
    return DRIVE.sub("", base) if "_ASAP7" in cell else cell


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist whose logic the database holds")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--registers", required=True, nargs="+", help="patterns of the registers that the change assigns")
    parser.add_argument("--prefix", default="eco_b1")
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    args = parser.parse_args()

    outputs = read_directions(args.libs)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    # CHANGED SINKS
    old_sinks = old.sinks()
    new_sinks = new.sinks()
    if set(old_sinks) != set(new_sinks):
        added = sorted(set(new_sinks) - set(old_sinks))[:5]
        lost = sorted(set(old_sinks) - set(new_sinks))[:5]
        raise SystemExit(f"registers, gates, macros or ports differ: new {added}, gone {lost}")
    # Synthesis of the whole level restructures logic far from the change, so the changed registers are
    # named, and the equivalence checks of the patched netlist prove the list complete.
    changed = sorted(sink for sink in new_sinks if sink[0] != "port" and sink[1] == "D"
                     and any(fnmatch.fnmatchcase(sink[0], pattern) for pattern in args.registers))
    if not changed:
        raise SystemExit(f"no register matches {args.registers}")
    for name, pin in changed:
        if new.key(new_sinks[(name, pin)]) == old.key(old_sinks[(name, pin)]):
            raise SystemExit(f"{name} has the same logic in both netlists")
        print(f"changed: {name} {pin}")

    # CONE
    gates, inputs = new.cone(new_sinks[sink] for sink in changed)
    gates = sorted(gates)
    internal = sorted({net for name in gates for pin, net in new.instances[name][1].items()
                       if base(pin) in outputs[new.instances[name][0]]})
    net_names = {net: f"{args.prefix}_net_{number}" for number, net in enumerate(internal)}
    gate_names = {name: f"{args.prefix}_cell_{number}" for number, name in enumerate(gates)}
    for net in sorted(inputs):
        if net in ("1'b0", "1'b1"):
            raise SystemExit(f"the cone reads a constant net {net}: not handled")
        if net in new.driver:
            name, pin = new.driver[net]
            if name not in old.instances:
                raise SystemExit(f"cone input {net} comes from {name}, which the database lacks")
            net_names[net] = ("pin", name, pin)
        else:
            net_names[net] = ("port", net)

    def reference(net):
        target = net_names[new.source(net)]
        if isinstance(target, str):
            return f"{{net {tcl_word(target)}}}"
        if target[0] == "pin":
            return f"{{pin {tcl_word(target[1])} {target[2]}}}"
        return f"{{port {tcl_word(target[1])}}}"

    with open(args.out, "w") as handle:
        handle.write(f"# Written by scripts/eco_patch.py from {args.old} and {args.new}\n")
        handle.write("set patch_nets {\n")
        for net in internal:
            handle.write(f"  {tcl_word(net_names[net])}\n")
        handle.write("}\n")
        handle.write("set patch_cells {\n")
        for name in gates:
            cell, pins = new.instances[name]
            terms = " ".join(f"{pin} {reference(net)}" for pin, net in sorted(pins.items()))
            handle.write(f"  {{{tcl_word(gate_names[name])} {cell} {{{terms}}}}}\n")
        handle.write("}\n")
        handle.write("set patch_sinks {\n")
        for name, pin in changed:
            if name == "port":
                raise SystemExit(f"output port {pin} changed: not handled")
            handle.write(f"  {{{tcl_word(name)} {pin} {reference(new_sinks[(name, pin)])}}}\n")
        handle.write("}\n")
    print(f"patch: {len(changed)} sinks, {len(gates)} cells, {len(internal)} nets, {len(inputs)} cone inputs")


if __name__ == "__main__":
    sys.exit(main())
