#!/usr/bin/env python3
"""Trace the scan chains of a netlist and write the testbench that shifts a pattern through each of them.

Each chain is followed from scan_in[i] through buffers, inverters, lockup latches and scan flip-flops (SCD to Q) to
scan_out[i]. The number of shift cycles comes from the clock edge of every element, so falling-edge heads and lockup
latches count as the hardware does. Cell models are built from the Liberty file, with flip-flops that update on the
nonblocking edge, because the kit's own models lose bits behind a clock tree in a zero-delay simulation.
"""

import argparse
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

PERIOD = 40
RISE = 20
DRIVE = 30
PATTERN = 96
NAME = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
BRACE = re.compile(r"[{}]")

CLOCK_GATE_MODEL = """
module sg13g2_slgcp_1 (GATE, SCE, CLK, GCLK);
  input GATE, SCE, CLK;
  output GCLK;
  reg enable;
  always @* if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
"""


def fail(message):
    sys.exit(f"scan_shift_sim: FAIL {message}")


# Liberty
def read_cells(path):
    cells = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        depth, index = 1, match.end()
        while depth:
            brace = BRACE.search(text, index)
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[match.end():index]
        pins = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            pins[pin.group(1)] = (direction.group(1) if direction else "",
                                  function.group(1).strip() if function else "")
        cells[match.group(1)] = {"pins": pins, "gate": "clock_gating_integrated_cell" in body,
                                 "latch": re.search(r"\blatch\s*\(", body) is not None}
    return cells


def role(cell):
    """buffer, inverter, gate, scan, latch or None, with the input and output pin names."""
    pins = cell["pins"]
    inputs = [name for name, (direction, _) in pins.items() if direction == "input"]
    outputs = [name for name, (direction, _) in pins.items() if direction == "output"]
    if cell["gate"]:
        return "gate", "CLK", "GCLK"
    if "SCD" in pins and "SCE" in pins:
        return "scan", "SCD", "Q"
    if cell["latch"] and "D" in pins and "Q" in pins:
        return "latch", "D", "Q"
    if len(inputs) == 1 and len(outputs) == 1:
        function = pins[outputs[0]][1].replace(" ", "")
        if function == inputs[0]:
            return "buffer", inputs[0], outputs[0]
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter", inputs[0], outputs[0]
    return None, None, None


# Netlist
def read_netlist(path, top):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    body = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        fail(f"{path} has no module {top}")
    ports, instances, aliases = {}, [], {}
    for statement in body.group(1).split(";"):
        statement = " ".join(statement.split())
        declared = re.match(r"(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)", statement)
        if declared:
            for name in declared.group(4).split(","):
                width = int(declared.group(2)) + 1 if declared.group(2) else 0
                ports[name.strip()] = (declared.group(1), width)
            continue
        assigned = re.match(rf"assign\s+{NAME}\s*=\s*{NAME}$", statement)
        if assigned:
            aliases[net_name(assigned.group(1))] = net_name(assigned.group(2))
            continue
        placed = re.match(rf"(\w+)\s+{NAME}\s*\((.*)\)$", statement)
        if placed and placed.group(1) not in ("wire", "reg", "module", "supply0", "supply1"):
            pins = {pin: net_name(net) for pin, net in re.findall(rf"\.(\w+)\s*\(\s*{NAME}?\s*\)", placed.group(3))
                    if net}
            instances.append((placed.group(2).lstrip("\\"), placed.group(1), pins))
    return ports, instances, aliases


def net_name(text):
    return text.strip().lstrip("\\")


class Design:
    def __init__(self, ports, instances, aliases, cells):
        self.ports, self.cells, self.aliases = ports, cells, aliases
        self.loads, self.drivers, self.masters = defaultdict(list), {}, {}
        self.pins = {}
        for name, master, pins in instances:
            self.masters[name] = master
            self.pins[name] = {pin: self.root(net) for pin, net in pins.items()}
            for pin, net in self.pins[name].items():
                direction = cells.get(master, {"pins": {}})["pins"].get(pin, ("", ""))[0]
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
        for name, (direction, _) in ports.items():
            if direction == "output":
                for bit in self.bits(name):
                    self.loads[self.root(bit)].append(("", bit))

    def root(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def bits(self, port):
        width = self.ports[port][1]
        return [f"{port}[{bit}]" for bit in range(width)] if width else [port]

    def role(self, instance):
        return role(self.cells[self.masters[instance]]) if self.masters[instance] in self.cells else (None,) * 3

    def clock_sense(self, net):
        """(port, inverted) at the root of the clock that reaches this net."""
        inverted = 0
        for _ in range(200):
            if net in self.drivers:
                instance, _ = self.drivers[net]
                kind, source, _ = self.role(instance)
                if kind not in ("buffer", "inverter", "gate"):
                    fail(f"the clock at net {net} comes from {instance} ({self.masters[instance]})")
                inverted ^= kind == "inverter"
                net = self.pins[instance][source]
            else:
                return net, inverted
        fail(f"the clock at net {net} loops")


# Chains
def trace(design, chain):
    """Elements of one chain: (kind, instance, capture sense), ending at scan_out."""
    net = design.root(f"scan_in[{chain}]")
    elements, inverted, seen = [], 0, set()
    while True:
        targets, front = [], [(net, 0)]
        while front:
            current, parity = front.pop()
            for instance, pin in design.loads[current]:
                if instance == "":
                    if pin == f"scan_out[{chain}]":
                        targets.append(("port", pin, parity))
                    continue
                kind, source, output = design.role(instance)
                if kind in ("buffer", "inverter") and pin == source:
                    front.append((design.pins[instance].get(output), parity ^ (kind == "inverter")))
                elif kind in ("scan", "latch") and pin == source:
                    targets.append((kind, instance, parity))
        if len(targets) != 1:
            after = elements[-1][1] if elements else f"scan_in[{chain}]"
            found = ", ".join(name for _, name, _ in targets) or "nothing"
            fail(f"chain {chain} is broken after {after}: its scan path reaches {found}")
        kind, name, parity = targets[0]
        inverted ^= parity
        if kind == "port":
            return elements, inverted
        if name in seen:
            fail(f"chain {chain} loops at {name}")
        seen.add(name)
        clock_pin = "CLK" if kind == "scan" else "GATE_N"
        elements.append((kind, name, design.clock_sense(design.pins[name][clock_pin])))
        net = design.pins[name]["Q"]


def shift_cycles(elements):
    """Samples from a bit driven on scan_in to its arrival at scan_out, in the testbench's timing."""
    time = DRIVE
    for kind, _, (_, inverted) in elements:
        if kind == "scan":
            phase = (RISE + inverted * PERIOD // 2) % PERIOD
            time += (phase - time) % PERIOD or PERIOD
        else:
            # Transparent while its gate net is low
            start = (RISE + PERIOD // 2 + inverted * PERIOD // 2) % PERIOD
            if (time - start) % PERIOD >= PERIOD // 2:
                time += (start - time) % PERIOD
    return (time - DRIVE) // PERIOD + 1


def write_bench(path, top, ports, chains):
    count = len(chains)
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, width) in ports.items():
        vector = f"[{width - 1}:0] " if width else ""
        if direction == "input":
            value = "'1" if name in ("scan_en", "scan_mode") or name.endswith("rst_n") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f".{name}({name})")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    delays = ", ".join(str(cycles) for _, cycles in chains)
    lines += [f"  localparam int CHAINS = {count};",
              f"  localparam int PATTERN = {PATTERN};",
              f"  localparam int SAMPLES = {max(cycles for _, cycles in chains) + PATTERN};",
              f"  int delay [CHAINS] = '{{{delays}}};",
              "  logic driven [CHAINS][SAMPLES];",
              "  int errors = 0;",
              "",
              f"  always #{PERIOD // 2} clk = ~clk;"]
    if "ring_clk" in ports:
        lines.append(f"  always #{PERIOD // 2} ring_clk = ~ring_clk;")
    lines += ["",
              "  initial begin",
              f"    #{DRIVE};",
              "    for (int sample = 0; sample < SAMPLES; sample++) begin",
              "      for (int chain = 0; chain < CHAINS; chain++) begin",
              "        if (sample >= delay[chain] && sample < delay[chain] + PATTERN) begin",
              "          if (scan_out[chain] !== driven[chain][sample - delay[chain]]) begin",
              "            errors++;",
              "            if (errors <= 20)",
              "              $error(\"chain %0d: bit %0d arrived as %b, driven %b\", chain, sample - delay[chain],",
              "                     scan_out[chain], driven[chain][sample - delay[chain]]);",
              "          end",
              "        end",
              "        driven[chain][sample] = $urandom_range(1);",
              "        scan_in[chain] = driven[chain][sample];",
              "      end",
              f"      #{PERIOD};",
              "    end",
              "    if (errors == 0) begin",
              "      $display(\"scan shift: %0d chains, every bit of %0d arrived after its chain\", CHAINS, PATTERN);",
              "      $display(\"BENCH PASS\");",
              "    end else",
              "      $error(\"scan shift: %0d bits lost or inverted\", errors);",
              "    $finish;",
              "  end",
              "endmodule",
              ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flat netlist (.v), or a DEF that openroad turns into one")
    parser.add_argument("--top", default="rasbora_loc")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs to read a DEF")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [args.netlist, args.liberty, *args.lef]:
        if not Path(path).is_file():
            fail(f"missing {path}")

    # The simulation reads the copy in the output folder
    netlist = str(out / "netlist.v")
    if not args.netlist.endswith(".def"):
        shutil.copyfile(args.netlist, netlist)
    else:
        script = out / "write_netlist.tcl"
        script.write_text("".join(f"read_lef {lef}\n" for lef in args.lef) +
                          f"read_def {args.netlist}\nwrite_verilog {netlist}\n")
        if subprocess.run(["openroad", "-exit", "-no_init", str(script)], capture_output=True).returncode:
            fail(f"openroad could not write a netlist from {args.netlist}")

    # Models
    models = out / "cells.v"
    yosys = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {args.liberty}; "
                            f"write_verilog -noattr {models}"], capture_output=True, text=True)
    if yosys.returncode:
        fail(f"yosys could not model {args.liberty}: {yosys.stderr[-300:]}")
    with open(models, "a") as stream:
        stream.write(CLOCK_GATE_MODEL)

    cells = read_cells(args.liberty)
    ports, instances, aliases = read_netlist(netlist, args.top)
    if "scan_in" not in ports or "scan_out" not in ports:
        fail(f"{args.top} has no scan_in or scan_out")
    design = Design(ports, instances, aliases, cells)

    # Chains
    chains, report = [], []
    on_chain = set()
    for chain in range(ports["scan_in"][1] or 1):
        elements, inverted = trace(design, chain)
        flops = [name for kind, name, _ in elements if kind == "scan"]
        on_chain.update(flops)
        cycles = shift_cycles(elements)
        chains.append((chain, cycles))
        clocks = sorted({root + "~" * inverted for kind, _, (root, inverted) in elements if kind == "scan"})
        report.append(f"{chain:>5} {len(flops):>7} {len(elements) - len(flops):>8} {cycles:>7}  {' '.join(clocks)}"
                      f"{'  inverted' if inverted else ''}")
    scan_flops = {name for name, master in design.masters.items()
                  if master in cells and role(cells[master])[0] == "scan"}
    print(f"scan_shift_sim: {'chain':>5} {'flops':>7} {'lockups':>8} {'cycles':>7}  clocks")
    for line in report:
        print(f"scan_shift_sim: {line}")
    print(f"scan_shift_sim: {len(on_chain)} of {len(scan_flops)} scan flip-flops on the chains")
    if scan_flops - on_chain:
        fail(f"{len(scan_flops - on_chain)} scan flip-flops on no chain, such as {sorted(scan_flops - on_chain)[0]}")

    write_bench(out / "scan_shift_tb.sv", args.top, ports, chains)
    print(f"scan_shift_sim: wrote {out / 'scan_shift_tb.sv'} and {models}")


if __name__ == "__main__":
    main()
