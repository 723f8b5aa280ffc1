#!/usr/bin/env python3
"""Load share of the enable flops: the net that selects between new data and the flop's own output, and its share
of the cycles from the simulated activity"""

import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_views  # noqa: E402

# Cone sizes tried in turn: logic levels from D back to Q, then levels of select logic beyond the cone's inputs
DEPTHS = (2, 3, 4)
SELECT_LEVELS = (0, 1, 2, 3)
WIDTH = 16
FORWARD_LEVELS = 8


def fail(message):
    print(f"load_share: FAIL {message}")
    sys.exit(1)


# Liberty
class Library:
    def __init__(self, path):
        try:
            root = check_views.parse_liberty(open(path).read())
        except (OSError, ValueError) as error:
            fail(f"cannot read {path}: {error}")
        libraries = root.each("library")
        if len(libraries) != 1:
            fail(f"{path} holds no library")
        library = libraries[0]
        self.path = path
        self.templates = {group.names[0]: group.attributes for group in library.groups
                          if group.kind in ("lu_table_template", "power_lut_template") and group.names}
        self.cells = {cell.names[0]: cell for cell in library.each("cell") if cell.names}
        self.functions = {}
        self.inputs = {}
        for name, cell in self.cells.items():
            pins = cell.each("pin")
            self.inputs[name] = [pin.names[0] for pin in pins if pin.attributes.get("direction") == "input"]
            outputs = [pin for pin in pins if pin.attributes.get("direction") == "output"]
            sequential = any(group.kind in ("ff", "latch", "statetable") for group in cell.groups)
            if sequential or len(outputs) != 1 or "function" not in outputs[0].attributes:
                continue
            self.functions[name] = (outputs[0].names[0],
                                    compile_function(outputs[0].attributes["function"], self.inputs[name], name))
        if not self.functions:
            fail(f"no cell function in {path}")

    def role(self, master):
        """buffer or inverter for a cell of one input that passes it on, else None"""
        if master not in self.functions or len(self.inputs[master]) != 1:
            return None
        value = evaluate_function(self.functions[master][1], {self.inputs[master][0]: 0b10}, 0b11)
        return {0b10: "buffer", 0b01: "inverter"}.get(value)

    def energy(self, cell, pin, related, slew, load):
        """Internal energy of one rise and one fall in pJ, at an input slew in ns and an output load in pF"""
        groups = [group for group in self.cells[cell].each("pin") if group.names == [pin]] \
            if cell in self.cells else []
        if not groups:
            fail(f"{self.path}: no {cell} with a pin {pin}")
        for power in groups[0].each("internal_power"):
            if power.attributes.get("related_pin", "") != related or "when" in power.attributes:
                continue
            total = 0.0
            for edge in ("rise_power", "fall_power"):
                tables = power.each(edge)
                if len(tables) != 1:
                    fail(f"{self.path}: {cell} pin {pin} has no {edge}")
                total += check_views.Table(tables[0], self.templates).at(
                    input_transition_time=slew, total_output_net_capacitance=load)
            return total
        fail(f"{self.path}: {cell} pin {pin} has no internal power related to '{related}'")


def compile_function(text, inputs, cell):
    """Python expression on integers whose bits are the rows of a truth table"""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*+^&|01]|\S", text)
    for token in tokens:
        if re.match(r"[A-Za-z_]", token) and token not in inputs:
            fail(f"{cell}: function '{text}' names {token}, which is not one of its inputs")
        if not re.match(r"[A-Za-z_]\w*$|[()!*+^&|01]$", token):
            fail(f"{cell}: cannot read the function '{text}'")
    # Python binds & tighter than ^, Liberty the other way round, so the two are never taken unbracketed together.
    if "^" in tokens and ("*" in tokens or "+" in tokens) and not re.fullmatch(r"!?\(\w+\^\w+\)", text.strip()):
        fail(f"{cell}: cannot read the function '{text}'")
    expression = " ".join({"!": "~", "*": "&", "+": "|", "1": "FULL"}.get(token, token) for token in tokens)
    try:
        return compile(expression, cell, "eval")
    except SyntaxError:
        fail(f"{cell}: cannot read the function '{text}'")


def evaluate_function(code, values, full):
    return eval(code, {"__builtins__": {}}, dict(values, FULL=full)) & full


# Hold gates
# The logic in front of D is evaluated over every value of its inputs, and a net holds the flop if D equals Q in
# every row where the net has one of its values. Nets that never toggled at the workload keep their value, except
# those that depend on Q, so that a flop that never changed still shows its hold gate.
class HoldFinder:
    def __init__(self, design, library, activity):
        self.design = design
        self.library = library
        self.roles = {master: library.role(master) for master in library.functions}
        self.activity = {}
        for name, (master, pins) in design.netlist.items():
            for pin, net in pins:
                if net not in self.activity and f"{name}.{pin}" in activity:
                    self.activity[net] = activity[f"{name}.{pin}"]
        for port in design.inputs:
            if port in activity:
                self.activity.setdefault(port, activity[port])

    def logic(self, net):
        driver = self.design.drivers.get(net)
        if driver is None:
            return None
        master = self.design.netlist[driver[0]][0]
        return driver[0] if master in self.library.functions else None

    def forward(self, q):
        seen, frontier = {q}, [q]
        for level in range(FORWARD_LEVELS):
            following = []
            for net in frontier:
                for load, pin in self.design.loads[net]:
                    if self.design.netlist[load][0] in self.library.functions:
                        for output in self.design.output_nets(load):
                            if output not in seen:
                                seen.add(output)
                                following.append(output)
            frontier = following
        return seen

    def cone(self, d, q, after_q, depth, select_levels):
        cells, inputs, visited = [], [], set()

        def visit(net, level, budget):
            if net in visited:
                return
            visited.add(net)
            if net == q:
                return
            cell = self.logic(net)
            expand = False
            if cell is not None:
                master = self.design.netlist[cell][0]
                if self.roles.get(master) or not self.library.inputs[master]:
                    expand = True
                elif net in after_q and level < depth:
                    expand, level = True, level + 1
                elif net not in after_q and budget > 0:
                    expand, budget = True, budget - 1
            if not expand:
                inputs.append(net)
                return
            master = self.design.netlist[cell][0]
            for pin, source in self.design.netlist[cell][1]:
                if pin in self.library.inputs[master]:
                    visit(source, level, budget if net not in after_q else select_levels)
            cells.append(cell)

        visit(d, 0, select_levels)
        return cells, inputs

    def evaluate(self, cells, variables):
        rows = 1 << len(variables)
        full = (1 << rows) - 1
        values = {}
        for index, net in enumerate(variables):
            block = 1 << index
            unit = ((1 << block) - 1) << block
            values[net] = sum(unit << start for start in range(0, rows, 2 * block))
        for cell in cells:
            master, pins = self.design.netlist[cell]
            output, code = self.library.functions[master]
            inputs = {pin: values[net] for pin, net in pins if pin in self.library.inputs[master]}
            values[self.design.pin_net(cell, output)] = evaluate_function(code, inputs, full)
        return values, full

    def attempt(self, d, q, after_q, depth, select_levels, pairs):
        cells, inputs = self.cone(d, q, after_q, depth, select_levels)
        if q not in [source for cell in cells for pin, source in self.design.netlist[cell][1]]:
            return None, False
        if len(inputs) + 1 > WIDTH:
            return None, True
        values, full = self.evaluate(cells, [q] + inputs)
        q_rows = values[q]
        differs = (values[d] ^ q_rows) & full
        possible = full
        candidates = []
        for net, value in values.items():
            toggles_duty = self.activity.get(net)
            if net in (q, d) or toggles_duty is None:
                continue
            free_of_q = (value & q_rows) >> 1 == value & ~q_rows & full
            if toggles_duty[0] == 0.0:
                if free_of_q:
                    possible &= value if toggles_duty[1] > 0.5 else ~value & full
                continue
            if free_of_q:
                for polarity in (0, 1):
                    rows = value if polarity else ~value & full
                    share = 1.0 - toggles_duty[1] if polarity else toggles_duty[1]
                    candidates.append((share, net, polarity, rows))
        found = []
        for share, net, polarity, rows in candidates:
            held = rows & possible
            if held and not differs & held and differs & possible & ~held:
                found.append((share, share, ((net, polarity),)))
        if not found and pairs:
            for first, second in itertools.combinations(candidates, 2):
                if first[1] == second[1]:
                    continue
                held = first[3] & second[3] & possible
                if held and not differs & held and differs & possible & ~held:
                    found.append((min(1.0, first[0] + second[0]), max(first[0], second[0]),
                                  ((first[1], first[2]), (second[1], second[2]))))
        return (min(found, key=lambda item: item[0]) if found else None), False

    def root(self, net, polarity):
        """The net through buffers and inverters back to the cell that makes it, with the polarity there"""
        for step in range(100):
            cell = self.logic(net)
            role = self.roles.get(self.design.netlist[cell][0]) if cell else None
            if role not in ("buffer", "inverter"):
                break
            polarity ^= role == "inverter"
            master = self.design.netlist[cell][0]
            net = self.design.pin_net(cell, self.library.inputs[master][0])
        return net, polarity

    def find(self, flop):
        """(load share, its lower bound, ((root net, polarity at which the flop holds), ...)) or None"""
        d = self.design.pin_net(flop, "D")
        q = self.design.pin_net(flop, "Q")
        if d is None or q is None:
            return None
        after_q = self.forward(q)
        if d not in after_q:
            return None
        best = None
        for pairs in (False, True):
            for depth in DEPTHS:
                for select_levels in SELECT_LEVELS:
                    result, wide = self.attempt(d, q, after_q, depth, select_levels, pairs)
                    if result and (best is None or result[0] < best[0]):
                        best = result
                    if wide or (result and len(result[2]) == 1):
                        break
                if best:
                    break
            if best:
                break
        if best is None:
            return None
        share, low, literals = best
        return share, low, tuple(sorted(self.root(net, polarity) for net, polarity in literals))
