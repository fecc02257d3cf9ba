"""Functional ECO patch: the fan-in cones of the registers that a changed netlist adds or changes.

Resynthesis maps unchanged logic afresh, so registers are compared by function where the RTL changed
and by structure elsewhere:

* An instance of a module whose RTL is unchanged keeps every register, and each of its outputs is
  taken as the same signal in both netlists.
* An instance of a changed module with logic of its own (--prove) is compared with Yosys (equiv_make,
  equiv_simple, equiv_induct): a register whose next state is not proved equal, given equal
  registers, is changed, and an output proved equal is taken as the same signal.
* Everything else is compared by structural signatures (gate, pin and inputs, down to registers,
  macros, ports and the outputs above).

The cone of each changed input is copied from the new netlist, stopping at the first net whose
signature the old netlist holds. Old nets are named by pins of the old netlist, which keep their
names in the routed database. The patch is written as Tcl lists for flow/eco_functional.tcl.
"""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(sg13g2_(s?df|dl|slgcp|lgcp|sighold)|RM_IHPSG13)")


def fail(message):
    sys.exit(f"ECO CONES FAIL {message}")


class Netlist:
    def __init__(self, path):
        design = json.load(open(path))
        top = [name for name, module in design["modules"].items()
               if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            fail(f"{path}: {len(top)} top modules")
        module = design["modules"][top[0]]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if direction == "output":
                        if bit in self.driver:
                            fail(f"{path}: net {bit} has several drivers")
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append(("cell", name, pin))
        self.signature = {}
        self.netnames = module["netnames"]

    def cut(self, path, port, label):
        """Take a named output of an instance as a signal of its own"""
        name = f"{path}/{port}"
        if name not in self.netnames:
            fail(f"no net {name}")
        for index, bit in enumerate(self.netnames[name]["bits"]):
            if isinstance(bit, int) and (label is None or index in label):
                self.signature[bit] = f"boundary {name}[{index}]"

    def sequential(self, name):
        return bool(SEQUENTIAL.match(self.cells[name]["type"]))

    def inputs(self, name):
        cell = self.cells[name]
        return [(pin, cell["connections"][pin][0]) for pin in sorted(cell["connections"])
                if cell["port_directions"][pin] == "input"]

    def sign(self, bit):
        """Structural signature of one net, by a depth-first walk without recursion"""
        stack = [(bit, False)]
        expanded = set()
        while stack:
            current, ready = stack.pop()
            if current in self.signature:
                continue
            if isinstance(current, str):
                self.signature[current] = f"const {current}"
                continue
            source = self.driver.get(current)
            if source is None:
                self.signature[current] = f"undriven {current}"
                continue
            if source[0] == "port":
                self.signature[current] = f"port {source[1]}[{source[2]}]"
                continue
            _, name, pin = source
            if self.sequential(name):
                self.signature[current] = f"reg {name}/{pin}"
                continue
            if not ready:
                if current in expanded:
                    fail(f"combinational loop through {name}")
                expanded.add(current)
                stack.append((current, True))
                stack.extend((input_bit, False) for _, input_bit in self.inputs(name)
                             if input_bit not in self.signature)
                continue
            text = self.cells[name]["type"] + "/" + pin + "(" + ",".join(
                self.signature[input_bit] for _, input_bit in self.inputs(name)) + ")"
            self.signature[current] = hashlib.sha1(text.encode()).hexdigest()
        return self.signature[bit]


def modules(path):
    """Each module of a hierarchical netlist with its output ports"""
    text = open(path).read()
    found = {}
    for match in re.finditer(r"^module (\S+)\s*\(.*?^endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        body = re.sub(r'\(\* src = "[^"]*" \*\)', "", match.group(0))
        outputs = re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?(\S+);", body, re.M)
        found[name] = (body, [port.lstrip("\\") for port in outputs])
    return found


def instance_path(module):
    """pipit_config$pipit_dpd.u_control.u_config is the module of instance u_control/u_config"""
    if "$" not in module:
        return None
    return "/".join(module.split("$", 1)[1].split(".")[1:])


def prove(arguments, module, work):
    """Unproven registers' outputs and ports of one module, by Yosys equivalence"""
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/clock_gate.v", "w") as handle:
        handle.write("(* blackbox *)\nmodule sg13g2_slgcp_1 (input GATE, input CLK, input SCE, output GCLK);\nendmodule\n")
    for side, netlist in (("gold", arguments.old_netlist), ("gate", arguments.new_netlist)):
        script = (f"read_liberty -ignore_miss_func {arguments.liberty}; read_liberty -lib {arguments.macro_liberty}; "
                  f"read_verilog -lib {work}/clock_gate.v; read_verilog {netlist}; hierarchy -top \\{module}; "
                  f"setattr -mod -unset keep_hierarchy *; rename \\{module} {side}; flatten {side}; "
                  f"hierarchy -top {side}; rename -hide w:*.*; rename -hide w:_*_; opt_clean; write_json {work}/{side}.json")
        subprocess.run(["yosys", "-q", "-p", script], check=True, stdout=subprocess.DEVNULL)
    # Ports that only the new module has are added to the old one, unconnected
    old_ports = port_widths(f"{work}/gold.json", "gold")
    new_ports = port_widths(f"{work}/gate.json", "gate")
    added = "".join(f"add -{direction} {name} {width} gold; " for name, (direction, width) in new_ports.items()
                    if name not in old_ports)
    script = (f"read_json {work}/gold.json; delete =sg13g2_* =RM_*; read_json {work}/gate.json; {added}"
              "async2sync; equiv_make gold gate equiv; hierarchy -top equiv; equiv_simple; equiv_induct; equiv_status")
    result = subprocess.run(["yosys", "-q", "-l", f"{work}/equiv.log", "-p", script], stdout=subprocess.DEVNULL)
    if result.returncode != 0:
        fail(f"equivalence of {module} did not run, see {work}/equiv.log")
    unproven = set()
    summary = False
    for line in open(f"{work}/equiv.log"):
        match = re.search(r"Unproven \$equiv \S+ \\(\S+)_gold(?: \[(\d+)\])?", line)
        if match:
            unproven.add((match.group(1), int(match.group(2) or 0), match.group(2) is not None))
        if re.search(r"Of those cells \d+ are proven and \d+ are unproven", line):
            summary = True
    if not summary:
        fail(f"no equivalence summary in {work}/equiv.log")
    return unproven


def port_widths(path, module):
    design = json.load(open(path))
    ports = design["modules"][module]["ports"]
    return {name: (port["direction"], len(port["bits"])) for name, port in ports.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", help="old netlist, flat Yosys JSON")
    parser.add_argument("new", help="new netlist, flat Yosys JSON")
    parser.add_argument("--old-netlist", required=True, help="old synthesized Verilog")
    parser.add_argument("--new-netlist", required=True, help="new synthesized Verilog")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="modules whose RTL changed")
    parser.add_argument("--prove", nargs="*", default=[], help="changed modules compared by equivalence")
    parser.add_argument("--work", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old_modules = modules(arguments.old_netlist)
    new_modules = modules(arguments.new_netlist)

    # MODULES
    # An instance is named after its module ("pipit_lms$pipit_dpd.u_control.u_lms")
    trusted = {}
    proved = {}
    for module, (_, outputs) in new_modules.items():
        path = instance_path(module)
        if path is None or module not in old_modules:
            continue
        base = module.split("$", 1)[0]
        if base in arguments.prove:
            proved[path] = module
        elif base not in arguments.changed:
            trusted[path] = outputs
    for path, outputs in trusted.items():
        for port in outputs:
            old.cut(path, port, None)
            new.cut(path, port, None)

    changed_by_proof = set()
    for path, module in proved.items():
        work = f"{arguments.work}/{path.replace('/', '.')}"
        unproven = prove(arguments, module, work)
        outputs = new_modules[module][1]
        for port in outputs:
            if port not in old_modules[module][1]:
                continue
            bad = {index for name, index, _ in unproven if name == port}
            width = len(new.netnames[f"{path}/{port}"]["bits"])
            keep = set(range(width)) - bad
            old.cut(path, port, keep)
            new.cut(path, port, keep)
        for name, index, vector in unproven:
            net = f"{path}/{name}"
            if net not in new.netnames:
                continue
            bit = new.netnames[net]["bits"][index]
            kind, cell, *_ = new.driver.get(bit, ("none", None))
            if kind == "cell" and new.sequential(cell):
                changed_by_proof.add(cell)

    def owner(cell):
        """The instance path of the deepest module that holds a flat cell"""
        parts = cell.split("/")[:-1]
        while parts:
            path = "/".join(parts)
            if path in trusted or path in proved:
                return path
            parts.pop()
        return None

    # OLD NETS BY SIGNATURE
    # Each old net is named by the pins that reach it in the routed database: its driver's output,
    # then the inputs of registers and macros that it feeds (those keep their names through repair)
    known = {}
    for bit in old.driver:
        known.setdefault(old.sign(bit), bit)

    def references(bit):
        found = []
        kind, name, *rest = old.driver[bit]
        if kind == "port":
            found.append(("port", name, rest[0]))
        else:
            found.append(("pin", name, rest[0]))
        for kind, name, pin in old.loads[bit]:
            if kind == "cell" and old.sequential(name):
                found.append(("pin", name, pin))
        return found

    # CHANGED AND NEW ENDPOINTS
    changed = {}
    added = []
    for name, cell in new.cells.items():
        if not new.sequential(name):
            continue
        if name not in old.cells:
            added.append(name)
            continue
        if old.cells[name]["type"] != cell["type"]:
            fail(f"register {name} changed its cell")
        path = owner(name)
        if path in trusted:
            continue
        if path in proved:
            if name in changed_by_proof:
                changed[name] = [pin for pin, bit in new.inputs(name)
                                 if new.sign(bit) != old.sign(old.cells[name]["connections"][pin][0])]
            continue
        pins = [pin for pin, bit in new.inputs(name)
                if new.sign(bit) != old.sign(old.cells[name]["connections"][pin][0])]
        if pins:
            changed[name] = pins
    changed = {name: pins for name, pins in changed.items() if pins}
    removed = [name for name in old.cells if old.sequential(name) and name not in new.cells]
    if removed:
        fail(f"registers removed: {removed[:5]}")
    for name, port in new.ports.items():
        if port["direction"] == "input":
            continue
        if name not in old.ports or len(old.ports[name]["bits"]) != len(port["bits"]):
            fail(f"output port {name} is new or resized")
        for index, bit in enumerate(port["bits"]):
            if new.sign(bit) != old.sign(old.ports[name]["bits"][index]):
                fail(f"output port {name}[{index}] changed; only register inputs are patched")

    # CONE COPY
    gates = {}
    order = []

    def source(bit):
        """A net of the patch: an old net, a new register's output or a new gate's output"""
        signature = new.sign(bit)
        if signature.startswith("const"):
            return ("const", bit)
        if signature in known:
            return ("old", known[signature])
        kind, name, *rest = new.driver.get(bit, ("none", None))
        if kind == "cell" and new.sequential(name):
            if name not in added:
                fail(f"{name} is not new but its output is not in the old netlist")
            return ("new", f"{name}/{rest[0]}")
        if kind != "cell":
            fail(f"net {bit} of the new netlist has no counterpart and no gate")
        build(name)
        return ("new", f"{name}/{rest[0]}")

    def build(name):
        if name in gates:
            return
        gates[name] = None
        gates[name] = [(pin, source(bit)) for pin, bit in new.inputs(name)]
        order.append(name)

    endpoints = []
    for name, pins in sorted(changed.items()):
        for pin in pins:
            endpoints.append((name, pin, source(new.cells[name]["connections"][pin][0])))
    for name in sorted(added):
        for pin, bit in new.inputs(name):
            endpoints.append((name, pin, source(bit)))

    # TCL
    def tcl_source(item):
        kind, value = item
        if kind == "old":
            return "{old {" + " ".join("{" + " ".join(str(part) for part in ref) + "}"
                                     for ref in references(value)) + "}}"
        if kind == "const":
            return "{const " + str(value) + "}"
        return "{new {" + value + "}}"

    used_old = set()
    for name in order:
        for _, item in gates[name]:
            if item[0] == "old":
                used_old.add(item[1])
    for _, _, item in endpoints:
        if item[0] == "old":
            used_old.add(item[1])

    with open(arguments.tcl, "w") as handle:
        handle.write("# Generated by flow/eco_cones.py from the two synthesized netlists; do not edit\n")
        handle.write("set eco_new_registers {\n")
        for name in sorted(added):
            outputs = [pin for pin, direction in new.cells[name]["port_directions"].items() if direction == "output"]
            handle.write(f"  {{{{{name}}} {new.cells[name]['type']} {{{' '.join(outputs)}}}}}\n")
        handle.write("}\nset eco_new_gates {\n")
        for name in order:
            cell = new.cells[name]
            outputs = [pin for pin, direction in cell["port_directions"].items() if direction == "output"]
            pins = " ".join("{" + pin + " " + tcl_source(item) + "}" for pin, item in gates[name])
            handle.write(f"  {{{{{name}}} {cell['type']} {{{' '.join(outputs)}}} {{{pins}}}}}\n")
        handle.write("}\nset eco_endpoints {\n")
        for name, pin, item in endpoints:
            handle.write(f"  {{{{{name}}} {pin} {tcl_source(item)}}}\n")
        handle.write("}\n")

    # REPORT
    types = defaultdict(int)
    for name in order:
        types[new.cells[name]["type"]] += 1
    with open(arguments.report, "w") as handle:
        handle.write(f"new registers: {len(added)}\n")
        for name in sorted(added):
            handle.write(f"  {name} {new.cells[name]['type']}\n")
        handle.write(f"changed registers: {len(changed)}\n")
        for name, pins in sorted(changed.items()):
            handle.write(f"  {name} {' '.join(pins)}\n")
        handle.write(f"new gates: {len(order)}\n")
        for cell_type, count in sorted(types.items()):
            handle.write(f"  {cell_type} {count}\n")
        handle.write(f"old nets reused: {len(used_old)}\n")
    print(open(arguments.report).read(), end="")


if __name__ == "__main__":
    main()
