"""Gate-level netlists and Liberty functions for the ECO's cone analysis."""

import hashlib
import random
import re

# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}               # output pin -> function text, or None
        self.sequential = False
        self.area = 0.0


def _groups(text, start, end):
    """Yields (header, body) of each top-level group in text[start:end]."""
    index = start
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    while True:
        match = pattern.search(text, index, end)
        if not match:
            return
        depth = 1
        position = match.end()
        while depth:
            brace = text.find('{', position, end)
            close = text.find('}', position, end)
            if brace != -1 and brace < close:
                depth += 1
                position = brace + 1
            else:
                depth -= 1
                position = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), position - 1
        index = position


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = text.replace('\\\n', ' ')
    cells = {}
    library = next(_groups(text, 0, len(text)))
    for kind, name, start, end in _groups(text, library[2], library[3]):
        if kind != 'cell':
            continue
        cell = Cell(name)
        area = re.search(r'^\s*area\s*:\s*([\d.]+)', text[start:end], re.M)
        cell.area = float(area.group(1)) if area else 0.0
        for inner, pin_name, pin_start, pin_end in _groups(text, start, end):
            if inner in ('ff', 'latch', 'statetable', 'clock_gating_integrated_cell'):
                cell.sequential = True
            if inner == 'bus':
                cell.sequential = True
            if inner != 'pin':
                continue
            body = text[pin_start:pin_end]
            direction = re.search(r'direction\s*:\s*"?(\w+)', body)
            function = re.search(r'function\s*:\s*"([^"]*)"', body)
            if not direction:
                continue
            if direction.group(1) == 'input':
                cell.inputs.append(pin_name)
            elif direction.group(1) == 'output':
                cell.outputs[pin_name] = function.group(1) if function else None
        if re.search(r'clock_gating_integrated_cell|^\s*(ff|latch)\s*\(', text[start:end], re.M):
            cell.sequential = True
        cells[name] = cell
    return cells


def python_expression(function):
    """Liberty boolean function as a Python expression over pin names."""
    text = function.replace('!', ' ~ ').replace('*', ' & ').replace('+', ' | ')
    text = re.sub(r"(\w+)'", r' ~\1 ', text)
    # juxtaposition means AND
    text = re.sub(r'(\w|\))\s+(?=[\w(~])', r'\1 & ', text)
    text = re.sub(r'\b1\b', 'ONES', text)
    return text.strip()


# VERILOG

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|\S", re.S)


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}                  # pin -> list of net bits (MSB first)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}            # port bit -> input or output
        self.widths = {}                # name -> (msb, lsb)
        self.instances = []
        self.assigns = []               # (lhs bits, rhs bits)


def _name(token):
    return token[1:] if token.startswith('\\') else token


def _constant(token):
    size, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace('_', '').lower()
    if 'x' in digits or 'z' in digits:
        digits = digits.replace('x', '0').replace('z', '0')
    number = int(digits, {'b': 2, 'h': 16, 'd': 10, 'o': 8}[base])
    width = int(size)
    return ['1\'b1' if (number >> bit) & 1 else '1\'b0' for bit in range(width - 1, -1, -1)]


def read_verilog(path):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    tokens = [token for token in TOKEN.findall(text) if not token.startswith('(*')]
    modules = {}
    position = 0

    def expression(module, index):
        """Bits of the expression at index, and the index after it."""
        token = tokens[index]
        if token == '{':
            bits = []
            index += 1
            while tokens[index] != '}':
                part, index = expression(module, index)
                bits += part
                if tokens[index] == ',':
                    index += 1
            return bits, index + 1
        if "'" in token:
            return _constant(token), index + 1
        name = _name(token)
        index += 1
        if tokens[index] == '[':
            high = int(tokens[index + 1])
            if tokens[index + 2] == ':':
                low = int(tokens[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)], index
            return [f'{name}[{high}]'], index + 3
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f'{name}[{bit}]' for bit in range(high, low + step, step)], index
        return [name], index

    while position < len(tokens):
        if tokens[position] != 'module':
            position += 1
            continue
        module = Module(_name(tokens[position + 1]))
        position += 2
        while tokens[position] != ';':
            position += 1
        position += 1
        while tokens[position] != 'endmodule':
            token = tokens[position]
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = None
                if tokens[position] == '[':
                    width = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = _name(tokens[position])
                    if width:
                        module.widths[name] = width
                    if token != 'wire':
                        module.ports.append(name)
                        bits = [name] if not width else [f'{name}[{bit}]' for bit in
                                range(width[0], width[1] + (-1 if width[0] >= width[1] else 1),
                                      -1 if width[0] >= width[1] else 1)]
                        for bit in bits:
                            module.directions[bit] = token
                    position += 1
                    if tokens[position] == ';':
                        break
                    position += 1
                position += 1
            elif token == 'assign':
                lhs, position = expression(module, position + 1)
                rhs, position = expression(module, position + 1)
                module.assigns.append((lhs, rhs))
                position += 1
            else:
                instance = Instance(_name(tokens[position + 1]), _name(token))
                position += 2
                if tokens[position] == '#':
                    raise ValueError(f'parameters on {instance.name}')
                position += 1
                while tokens[position] != ')':
                    if tokens[position] == '.':
                        pin = _name(tokens[position + 1])
                        position += 3
                        if tokens[position] == ')':
                            bits = []
                        else:
                            bits, position = expression(module, position)
                        instance.pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 2
                module.instances.append(instance)
        modules[module.name] = module
        position += 1
    return modules


class Netlist:
    """A flat netlist: instances named with '/' below kept modules, and nets
    merged through assigns."""

    def __init__(self, path, top, cells):
        self.cells = cells
        modules = read_verilog(path)
        self.top = modules[top]
        self.instances = {}
        self.parent = {}
        self._flatten(modules, self.top, '', {})
        for bits in list(self.instances.values()):
            pass
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            cell = cells.get(instance.master)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    bits[position] = net
                    key = (instance.name, pin, len(bits) - 1 - position if len(bits) > 1 else None)
                    if cell and pin in cell.outputs:
                        self.drivers[net] = key
                    else:
                        self.loads.setdefault(net, []).append(key)
        self.ports = {}
        for bit, direction in self.top.directions.items():
            self.ports[bit] = (self.find(bit), direction)
            if direction == 'input':
                self.drivers[self.find(bit)] = ('port', bit, None)
            else:
                self.loads.setdefault(self.find(bit), []).append(('port', bit, None))

    def find(self, net):
        while self.parent.get(net, net) != net:
            self.parent[net] = self.parent.get(self.parent[net], self.parent[net])
            net = self.parent[net]
        return net

    def _union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a == b:
            return
        # constants and ports win as names
        if b.startswith("1'b") or b in self.top.directions:
            a, b = b, a
        self.parent[b] = a

    def _flatten(self, modules, module, prefix, outer):
        def net(bit):
            if bit.startswith("1'b"):
                return bit
            if bit in outer:
                return outer[bit]
            return prefix + bit

        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self._union(net(left), net(right))
        for instance in module.instances:
            if instance.master in modules:
                inner = modules[instance.master]
                mapping = {}
                for pin, bits in instance.pins.items():
                    if pin in inner.widths:
                        high, low = inner.widths[pin]
                        step = -1 if high >= low else 1
                        names = [f'{pin}[{bit}]' for bit in range(high, low + step, step)]
                    else:
                        names = [pin]
                    for name, bit in zip(names, bits):
                        mapping[name] = net(bit)
                self._flatten(modules, inner, prefix + instance.name + '/', mapping)
            else:
                flat = Instance(prefix + instance.name, instance.master)
                flat.pins = {pin: [net(bit) for bit in bits] for pin, bits in instance.pins.items()}
                self.instances[flat.name] = flat


# SIGNATURES

WIDTH = 4096
ONES = (1 << WIDTH) - 1


def leaf_value(key):
    return random.Random(key).getrandbits(WIDTH)


class Signatures:
    """Random-simulation values of every net, with the registers' outputs,
    the macros' outputs and the input ports as independent leaves."""

    def __init__(self, netlist, held, names=None):
        self.netlist = netlist
        self.held = held                # input port bit -> constant
        self.names = names or {}        # instance -> name of its leaves
        self.values = {"1'b0": 0, "1'b1": ONES}
        self.compiled = {}

    def leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return 0
        if driver[0] == 'port':
            if driver[1] in self.held:
                return ONES if self.held[driver[1]] else 0
            return leaf_value('port:' + driver[1])
        instance, pin, bit = driver
        instance = self.names.get(instance, instance)
        if pin == 'Q_N':
            return ONES ^ leaf_value(f'{instance}/Q')
        suffix = f'[{bit}]' if bit is not None else ''
        return leaf_value(f'{instance}/{pin}{suffix}')

    def is_leaf(self, net):
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == 'port':
            return True
        instance = self.netlist.instances[driver[0]]
        cell = self.netlist.cells.get(instance.master)
        return cell is None or cell.sequential or cell.outputs.get(driver[1]) is None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if self.is_leaf(current):
                self.values[current] = self.leaf(current)
                stack.pop()
                continue
            name, pin, _ = self.netlist.drivers[current]
            instance = self.netlist.instances[name]
            cell = self.netlist.cells[instance.master]
            missing = [bits[0] for input_pin, bits in instance.pins.items()
                       if input_pin in cell.inputs and bits and bits[0] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            arguments = {input_pin: self.values[bits[0]] if bits else 0
                         for input_pin, bits in instance.pins.items() if input_pin in cell.inputs}
            for input_pin in cell.inputs:
                arguments.setdefault(input_pin, 0)
            key = (instance.master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile(python_expression(cell.outputs[pin]), key[0], 'eval')
            arguments['ONES'] = ONES
            self.values[current] = eval(self.compiled[key], {}, arguments) & ONES
            stack.pop()
        return self.values[net]


def register_names(new, old, held):
    """Names in old of the registers of new. A register that synthesis left
    without a name of its own is matched by the named net on its output. One
    that is still unmatched, or whose name old lacks because synthesis kept
    another of a set of equal registers, is matched by the function at its D
    pin, with its own output as a common leaf. Registers of new that match
    nothing are new."""
    names = {}
    pending = []
    for name, instance in new.instances.items():
        cell = new.cells.get(instance.master)
        if not cell or not cell.sequential:
            continue
        if not re.fullmatch(r'_\d+_', name):
            if name in old.instances:
                names[name] = name
            else:
                pending.append(name)
            continue
        output = instance.pins['Q'][0]
        driver = old.drivers.get(output)
        if not re.fullmatch(r'_\d+_', output) and driver and driver[1] == 'Q':
            names[name] = driver[0]
        else:
            pending.append(name)
    taken = set(names.values())
    candidates = [name for name, instance in old.instances.items()
                  if name not in taken and 'D' in instance.pins
                  and old.cells.get(instance.master) and old.cells[instance.master].sequential]
    for name in pending:
        found = []
        for candidate in candidates:
            here = Signatures(new, held, dict(names, **{name: 'SELF'}))
            there = Signatures(old, held, {candidate: 'SELF'})
            if here.value(new.instances[name].pins['D'][0]) == there.value(old.instances[candidate].pins['D'][0]):
                found.append(candidate)
        if len(found) > 1 or (not found and re.fullmatch(r'_\d+_', name)):
            raise ValueError(f'register {name} matches {len(found)} registers')
        if found:
            names[name] = found[0]
            candidates.remove(found[0])
    return names


class Structure:
    """Hashes of each net's cone, from registers, macros and ports up, with
    pins of like function left in their order."""

    def __init__(self, netlist, names=None):
        self.netlist = netlist
        self.names = names or {}
        self.hashes = {"1'b0": '0', "1'b1": '1'}
        self.leaves = Signatures(netlist, {})

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            driver = self.netlist.drivers.get(current)
            if self.leaves.is_leaf(current):
                if driver is None:
                    key = 'undriven'
                elif driver[0] == 'port':
                    key = 'port:' + driver[1]
                else:
                    suffix = f'[{driver[2]}]' if driver[2] is not None else ''
                    key = f'{self.names.get(driver[0], driver[0])}/{driver[1]}{suffix}'
                self.hashes[current] = key
                stack.pop()
                continue
            instance = self.netlist.instances[driver[0]]
            cell = self.netlist.cells[instance.master]
            inputs = [(pin, instance.pins[pin][0]) for pin in cell.inputs if instance.pins.get(pin)]
            missing = [net for _, net in inputs if net not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            text = instance.master + ':' + driver[1] + '(' + ','.join(f'{pin}={self.hashes[net]}' for pin, net in inputs) + ')'
            self.hashes[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]


def merged_registers(new, old, names, held):
    """Registers of old that synthesis of new merged into an equal one.
    Each is paired with a register of the same unit, clock net and reset
    whose D pin has the same function once both outputs are one leaf."""
    kept = set(names.values())
    merged = {}
    registers = [name for name, instance in old.instances.items()
                 if old.cells.get(instance.master) and old.cells[instance.master].sequential
                 and 'D' in instance.pins]
    for name in registers:
        if name in kept:
            continue
        instance = old.instances[name]
        unit = name.split('.')[0]
        found = []
        for other in registers:
            if other == name or other not in kept or other.split('.')[0] != unit:
                continue
            twin = old.instances[other]
            if twin.pins['RESET_B'] != instance.pins['RESET_B'] and \
                    Signatures(old, held).value(twin.pins['RESET_B'][0]) != \
                    Signatures(old, held).value(instance.pins['RESET_B'][0]):
                continue
            common = {name: 'MERGED', other: 'MERGED'}
            here = Signatures(old, held, common)
            if here.value(instance.pins['D'][0]) == here.value(twin.pins['D'][0]):
                found.append(other)
        if len(found) > 1:
            raise ValueError(f'register {name} is not in the new netlist and matches {found}')
        if found:
            merged[name] = found[0]
    return merged
