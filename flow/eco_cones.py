# ECO cone extraction

"""Usage: eco_cones.py OLD.v NEW.v LAYOUT.def LEF... LIBERTY... -o CHANGES.txt

Compares the netlist that the frozen layout was built from with the netlist of
the patched RTL, register by register, and writes the cells and connections
that carry the changed logic into the layout. Only logic that the layout's
DEF still holds is reused.
"""

import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")


def log(message):
    print(f"eco_cones: {message}", flush=True)


# Read the pin directions of every cell and macro
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[(macro, pin)] = words[1].upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


class Netlist:
    """A flat structural netlist: instances, their pins' nets, and the drivers and loads of each net."""

    def __init__(self, path, directions):
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.parse(statement, directions)

    @staticmethod
    def statements(body):
        # Split at semicolons outside escaped names
        current = []
        i = 0
        while i < len(body):
            c = body[i]
            if c == "\\":
                j = i
                while j < len(body) and not body[j].isspace():
                    j += 1
                current.append(body[i:j])
                i = j
                continue
            if c == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(c)
            i += 1

    def bits(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            inner = expression[1:expression.rindex("}")]
            result = []
            for part in self.split_commas(inner):
                result.extend(self.bits(part))
            return result
        constant = re.match(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3), 2 if constant.group(2) == "b" else 16)
            return [f"const:{(value >> k) & 1}" for k in reversed(range(width))]
        name = clean(expression)
        select = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
        if select and not expression.startswith("\\"):
            high, low = int(select.group(2)), int(select.group(3))
            step = -1 if high >= low else 1
            return [f"{select.group(1)}[{k}]" for k in range(high, low + step, step)]
        if name in self.widths and not expression.startswith("\\"):
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{k}]" for k in range(high, low + step, step)]
        return [name]

    @staticmethod
    def split_commas(text):
        parts = []
        depth = 0
        current = []
        i = 0
        while i < len(text):
            c = text[i]
            if c == "\\":
                j = i
                while j < len(text) and not text[j].isspace():
                    j += 1
                current.append(text[i:j])
                i = j
                continue
            if c in "({":
                depth += 1
            elif c in ")}":
                depth -= 1
            if c == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(c)
            i += 1
        if "".join(current).strip():
            parts.append("".join(current))
        return parts

    def parse(self, statement, directions):
        declaration = re.match(r"^(input|output|wire|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, flags=re.S)
        if declaration:
            names = [clean(n) for n in self.split_commas(declaration.group(5))]
            for name in names:
                if declaration.group(2):
                    self.widths[name] = (int(declaration.group(3)), int(declaration.group(4)))
                if declaration.group(1) in ("input", "output"):
                    for bit in self.bits(name if not declaration.group(2) else name):
                        self.ports[bit] = declaration.group(1)
                        if declaration.group(1) == "input":
                            self.driver[bit] = ("port", bit)
                        else:
                            self.loads[bit].append(("port", bit))
            return
        if statement.startswith("assign"):
            raise SystemExit(f"eco_cones: assign statements are not handled: {statement[:80]}")
        instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, flags=re.S)
        if not instance:
            raise SystemExit(f"eco_cones: unparsed statement: {statement[:80]}")
        master, name, connections = instance.group(1), clean(instance.group(2)), instance.group(3)
        pins = {}
        for connection in self.split_commas(connections):
            pin_match = re.match(r"^\s*\.(\w+)\s*\((.*)\)\s*$", connection, flags=re.S)
            if not pin_match:
                raise SystemExit(f"eco_cones: unparsed connection of {name}: {connection[:80]}")
            pin, nets = pin_match.group(1), self.bits(pin_match.group(2))
            if len(nets) == 1 and (master, pin) in directions:
                pins[pin] = nets[0]
            else:
                for k, net in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - k}]"] = net
        self.cells[name] = (master, pins)
        for pin, net in pins.items():
            base = pin.split("[")[0]
            direction = directions.get((master, pin), directions.get((master, base)))
            if direction is None:
                raise SystemExit(f"eco_cones: no direction for {master}/{pin}")
            if net.startswith("const:"):
                continue
            if direction == "OUTPUT":
                self.driver[net] = ("cell", name, pin)
            else:
                self.loads[net].append(("cell", name, pin))

    def inputs(self, name, directions):
        master, pins = self.cells[name]
        for pin, net in sorted(pins.items()):
            base = pin.split("[")[0]
            if directions.get((master, pin), directions.get((master, base))) != "OUTPUT":
                yield pin, net


def function(master):
    # The logic function of a cell, without its drive strength and threshold flavour
    match = re.match(r"^(.*?)x(p\d+|\d+)", master)
    return match.group(1) if match else master


# Read the logic function of every output pin of the kit's cells
def read_liberty_functions(paths):
    import gzip
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        for line in opener(path, "rt", errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
            if match and cell and pin:
                expression = match.group(1)
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


class Simulation:
    """Values of every net over many random states, as integers with one bit per state.

    Registers, macro outputs and input ports take the same random values by name in both netlists, so that
    equal vectors mark nets that compute the same function, which a proof afterwards confirms for the whole
    layout. Several biases of the random bits bring out functions that differ only in rare states."""

    WIDTH = 8192
    # Chances of a one in each eighth of the states: 1/2, 1/4, 3/4, 1/16 and 15/16
    BIASES = (("and", 1), ("and", 1), ("and", 2), ("or", 2), ("and", 4), ("or", 4), ("and", 1), ("and", 1))

    def __init__(self, netlist, directions, functions, aliases=None):
        import random
        self.netlist = netlist
        self.directions = directions
        self.functions = functions
        self.aliases = aliases if aliases is not None else {}
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.supports = {}
        self.random = random

    def leaf_value(self, key):
        generator = self.random.Random(key)
        value = 0
        chunk = self.WIDTH // len(self.BIASES)
        for k, (operation, count) in enumerate(self.BIASES):
            bits = generator.getrandbits(chunk)
            for _ in range(count - 1):
                more = generator.getrandbits(chunk)
                bits = bits & more if operation == "and" else bits | more
            value |= bits << (k * chunk)
        return value

    def of(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.values[current] = key if isinstance(key, int) else self.leaf_value(repr(key))
                stack.pop()
                continue
            _, name, pin = self.netlist.driver[current]
            inputs = list(self.netlist.inputs(name, self.directions))
            missing = [n for _, n in inputs if not n.startswith("const:") and n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            master = self.netlist.cells[name][0]
            code = self.functions.get((master, pin))
            if code is None:
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            scope = {p: (self.mask if n == "const:1" else 0) if n.startswith("const:") else self.values[n]
                     for p, n in inputs}
            self.values[current] = eval(code, {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The registers, macro outputs and ports that a net's cone reaches."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            key = self.leaf(current)
            if key is not None:
                self.supports[current] = frozenset() if isinstance(key, int) else frozenset([key])
                stack.pop()
                continue
            _, name, _ = self.netlist.driver[current]
            inputs = [n for _, n in self.netlist.inputs(name, self.directions) if not n.startswith("const:")]
            missing = [n for n in inputs if n not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            self.supports[current] = frozenset().union(*(self.supports[n] for n in inputs))
            stack.pop()
        return self.supports[net]

    def leaf(self, net):
        if net.startswith("const:"):
            return self.mask if net == "const:1" else 0
        driver = self.netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", net)
        _, name, pin = driver
        master = self.netlist.cells[name][0]
        if SEQUENTIAL.match(master):
            return ("register", self.aliases.get(name, name), pin)
        if master.startswith("TIEHI"):
            return self.mask
        if master.startswith("TIELO"):
            return 0
        return None


def main():
    arguments = sys.argv[1:]
    out_path = arguments[arguments.index("-o") + 1]
    del arguments[arguments.index("-o"):arguments.index("-o") + 2]
    old_path, new_path, db_path = arguments[:3]
    directions = read_lef_directions([a for a in arguments[3:] if a.endswith(".lef")])
    functions = read_liberty_functions([a for a in arguments[3:] if ".lib" in a])

    log(f"reading {old_path}")
    old = Netlist(old_path, directions)
    log(f"reading {new_path}")
    new = Netlist(new_path, directions)
    db_cells = {}
    in_components = False
    for line in open(db_path):
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = re.match(r"^\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                db_cells[match.group(1).replace("\\", "")] = match.group(2)
    log(f"{len(old.cells)} cells before, {len(new.cells)} after, {len(db_cells)} in the layout")

    old_sig = Simulation(old, directions, functions)

    # Clock gates are matched by the registers that they clock, through the clock tree's buffers, since
    # synthesis numbers them afresh
    def gate_key(netlist, name):
        registers = []
        nets = [netlist.cells[name][1]["GCLK"]]
        while nets:
            for load in netlist.loads[nets.pop()]:
                if load[0] != "cell":
                    continue
                master, pins = netlist.cells[load[1]]
                if SEQUENTIAL.match(master):
                    registers.append(load[1])
                elif re.match(r"^(BUF|HB|INV|CKINV)", master):
                    nets.extend(net for pin, net in pins.items() if pin in ("Y", "Z"))
        return tuple(sorted(registers))

    old_gates = {gate_key(old, n): n for n, (m, _) in old.cells.items() if m.startswith("ICG")}
    gate_map = {}
    for name, (master, _) in new.cells.items():
        if master.startswith("ICG"):
            key = gate_key(new, name)
            if key not in old_gates:
                raise SystemExit(f"eco_cones: clock gate {name} clocks a new set of registers; not handled")
            gate_map[name] = old_gates[key]
    new_sig = Simulation(new, directions, functions, gate_map)

    def endpoint_pins(netlist, name):
        master, pins = netlist.cells[name]
        for pin, net in netlist.inputs(name, directions):
            if pin in ("CLK", "clk"):
                continue
            if master.startswith("ICG") and pin == "SE":
                continue
            if master.startswith("SDF") and pin in ("SI", "SE"):
                continue
            yield pin, net

    def clock_of(signatures, name):
        pins = signatures.netlist.cells[name][1]
        return signatures.of(pins.get("CLK", pins.get("clk")))

    # Compare every register, macro and clock gate, and every output port
    changed = []
    old_sequential = {n for n, (m, _) in old.cells.items() if SEQUENTIAL.match(m) and not m.startswith("ICG")}
    new_sequential = {n for n, (m, _) in new.cells.items() if SEQUENTIAL.match(m) and not m.startswith("ICG")}
    added_registers = sorted(new_sequential - old_sequential)
    removed_registers = sorted(old_sequential - new_sequential)
    if added_registers:
        raise SystemExit(f"eco_cones: new registers are not handled: {added_registers[:5]}")
    # A register behind a clock gate is compared only in the states that open the gate, since synthesis
    # may give its input any value in the others
    def opening(signatures, name):
        netlist = signatures.netlist
        net = netlist.cells[name][1].get("CLK")
        driver = netlist.driver.get(net) if net else None
        if driver and driver[0] == "cell" and netlist.cells[driver[1]][0].startswith("ICG"):
            return signatures.of(netlist.cells[driver[1]][1]["ENA"])
        return signatures.mask

    for name in sorted(new_sequential):
        if clock_of(new_sig, name) != clock_of(old_sig, name):
            raise SystemExit(f"eco_cones: register {name} moves to another clock gate; not handled")
        old_pins = dict(endpoint_pins(old, name))
        care = opening(new_sig, name) & opening(old_sig, name)
        for pin, net in endpoint_pins(new, name):
            if (new_sig.of(net) ^ old_sig.of(old_pins[pin])) & care:
                changed.append((name, pin, net))
    for name, old_name in sorted(gate_map.items()):
        if new_sig.of(new.cells[name][1]["ENA"]) != old_sig.of(old.cells[old_name][1]["ENA"]):
            changed.append((old_name, "ENA", new.cells[name][1]["ENA"]))
    # The scan outputs are tied low in the RTL and driven by the chains in the layout
    for port, direction in sorted(new.ports.items()):
        if direction == "output" and not port.startswith("scan_out"):
            new_driver = [n for n, l in new.loads.items() if ("port", port) in l]
            old_driver = [n for n, l in old.loads.items() if ("port", port) in l]
            if new_sig.of(new_driver[0]) != old_sig.of(old_driver[0]):
                raise SystemExit(f"eco_cones: output {port} changes; not handled")
    log(f"{len(changed)} register and gate inputs change, {len(removed_registers)} registers removed, "
        f"{len(added_registers)} added")

    # Nets of the old netlist by their values, where the layout still holds their driver
    # A net that is almost constant over the states is not taken as a match, since rare functions look alike, and
    # a match must also reach the same registers and ports, since random states rarely meet the conditions under
    # which a patch changes a function (an MBIST start, say).
    def informative(value):
        ones = bin(value).count("1")
        return min(ones, Simulation.WIDTH - ones) >= 32

    reusable = {}
    for net, driver in old.driver.items():
        if not informative(old_sig.of(net)):
            continue
        if driver[0] == "port":
            reusable.setdefault(old_sig.of(net), []).append((net, f"port {net}"))
            continue
        _, name, pin = driver
        master = old.cells[name][0]
        # The layout's flops are their scan twins, so a register needs only its name there
        if name not in db_cells:
            continue
        if not SEQUENTIAL.match(master) and function(db_cells[name]) != function(master):
            continue
        reusable.setdefault(old_sig.of(net), []).append((net, f"pin {name} {pin}"))

    # Carry each changed input's cone, down to the nets that the layout already has
    cells = []
    nets = {}
    reused = set()

    def resolve(net):
        if net.startswith("const:"):
            return f"const {net[6:]}"
        if net in nets:
            return nets[net]
        signature = new_sig.of(net)
        for old_net, reference in reusable.get(signature, []):
            if old_sig.support(old_net) == new_sig.support(net):
                nets[net] = reference
                reused.add(reference)
                return nets[net]
        driver = new.driver.get(net)
        if driver is None or driver[0] != "cell":
            raise SystemExit(f"eco_cones: net {net} has no driver that the layout holds")
        _, name, pin = driver
        master = new.cells[name][0]
        if SEQUENTIAL.match(master):
            raise SystemExit(f"eco_cones: register output {name}/{pin} is not in the layout")
        new_name = f"eco1_cell_{len(cells)}"
        new_net = f"eco1_net_{len(nets)}"
        nets[net] = f"new {new_net}"
        connections = [(pin, f"new {new_net}")]
        cells.append([new_name, master, name, connections])
        for input_pin, input_net in new.inputs(name, directions):
            connections.append((input_pin, None, input_net))
        return nets[net]

    for name, pin, net in changed:
        resolve(net)
    # Resolve the inputs of new cells until none is left open
    done = 0
    while done < len(cells):
        cell = cells[done]
        for k, connection in enumerate(cell[3]):
            if len(connection) == 3:
                cell[3][k] = (connection[0], resolve(connection[2]))
        done += 1

    with open(out_path, "w") as out:
        out.write("# generated by flow/eco_cones.py; each line: a kind and its fields\n")
        for name in removed_registers:
            out.write(f"remove {name}\n")
        for new_name, master, source, connections in cells:
            out.write(f"cell {new_name} {master} {source}\n")
            for pin, target in connections:
                out.write(f"connect {new_name} {pin} {target}\n")
        for name, pin, net in changed:
            out.write(f"endpoint {name} {pin} {resolve(net)}\n")
    functions = defaultdict(int)
    for _, master, _, _ in cells:
        functions[function(master)] += 1
    log(f"{len(cells)} new cells ({', '.join(f'{n} {f}' for f, n in sorted(functions.items(), key=lambda x: -x[1]))}), "
        f"{len(reused)} nets of the layout reused")
    for name, pin, net in changed:
        log(f"changed {name}/{pin}")
    for name in removed_registers:
        log(f"removed {name}")


if __name__ == "__main__":
    main()
