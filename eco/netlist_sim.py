"""Gate-level netlists of the slice, flattened and simulated on many random
patterns at once (one bit of a Python integer per pattern), with the cell
functions read from the kit's Liberty."""
import glob
import gzip
import os
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}
LIBERTY = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lib/NLDM')


def cell_functions():
    functions = {}
    for path in glob.glob(os.path.join(LIBERTY, 'asap7sc7p5t_*_LVT_SS_*')):
        text = (gzip.open(path, 'rt') if path.endswith('.gz') else open(path)).read()
        for cell in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            end = text.find('\n  cell (', cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
                pins[pin.group(1)] = pin.group(2)
            if pins:
                functions[cell.group(1)] = pins
    return functions


FUNCTIONS = cell_functions()


def python_expression(expression):
    text = expression.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ')
    return re.sub(r"(\w+)'", r"(~\1)", text)


def read_modules(path):
    text = re.sub(r'\(\* [^*]* \*\)\n', '', open(path).read())
    modules = {}
    for found in re.finditer(r'^module (\S+)\s*\((.*?)\);(.*?)^endmodule', text, re.S | re.M):
        name, ports, body = found.groups()
        module = {'inputs': {}, 'outputs': {}, 'cells': [], 'assigns': []}
        for port in re.finditer(r'^\s+(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);', body, re.M):
            kind, _, high, low, port_name = port.groups()
            module[kind + 's'][port_name.lstrip('\\')] = int(high) - int(low) + 1 if high else 1
        for cell in re.finditer(r'^\s+(\S+)\s+(\\?\S+)\s*\((.*?)\);', body, re.S | re.M):
            master, instance, connections = cell.groups()
            if master in ('input', 'output', 'wire', 'assign', 'reg'):
                continue
            pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*?)\)', connections)}
            module['cells'].append((master, instance.lstrip('\\'), pins))
        for assign in re.finditer(r'^\s+assign\s+(.*?)\s*=\s*(.*?);', body, re.M):
            module['assigns'].append((assign.group(1).strip(), assign.group(2).strip()))
        modules[name] = module
    return modules


def split_concatenation(text):
    parts, depth, current = [], 0, ''
    for character in text:
        depth += character == '{'
        depth -= character == '}'
        if character == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += character
    parts.append(current)
    return [part.strip() for part in parts]


def bits_of(expression, width_of):
    """Single-bit net names of a connection, least significant first."""
    expression = expression.strip().lstrip('\\').strip()
    if expression.startswith('{'):
        bits = []
        for part in reversed(split_concatenation(expression[1:-1])):
            bits += bits_of(part, width_of)
        return bits
    constant = re.match(r"^(\d+)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
    if constant:
        width = int(constant.group(1))
        value = int(re.sub('[xXzZ_]', '0', constant.group(3)), {'b': 2, 'h': 16, 'd': 10}[constant.group(2)])
        return ["1'b%d" % ((value >> bit) & 1) for bit in range(width)]
    part = re.match(r'^(\S+?)\s*\[(\d+):(\d+)\]$', expression)
    if part:
        return ['%s[%d]' % (part.group(1), bit) for bit in range(int(part.group(3)), int(part.group(2)) + 1)]
    if re.match(r'^\S+?\s*\[\d+\]$', expression):
        return [re.sub(r'\s+', '', expression)]
    width = width_of(expression)
    return [expression] if width == 1 else ['%s[%d]' % (expression, bit) for bit in range(width)]


class Netlist:
    """One module flattened: gates, flops, and boxes (clock gates, SRAMs)."""

    def __init__(self, path, top):
        self.modules = read_modules(path)
        self.gates = []
        self.flops = {}
        self.boxes = {}
        self.alias = {}
        module = self.modules[top]
        self.inputs = {name: bits_of(name, lambda _, width=width: width) for name, width in module['inputs'].items()}
        self.outputs = {name: bits_of(name, lambda _, width=width: width) for name, width in module['outputs'].items()}
        self.flatten(top, '', {})
        self.order()

    def flatten(self, module_name, prefix, port_map):
        module = self.modules[module_name]
        widths = dict(module['inputs'])
        widths.update(module['outputs'])

        def width_of(name):
            return widths.get(name, 1)

        def net(name):
            name = name.strip().lstrip('\\').strip()
            if name.startswith("1'b"):
                return name
            return port_map.get(name, prefix + name)

        for left, right in module['assigns']:
            for a, b in zip(bits_of(left, width_of), bits_of(right, width_of)):
                self.alias[net(a)] = net(b)
        for master, instance, pins in module['cells']:
            name = prefix + instance
            if master in self.modules and 'hre_clock_gate' not in master:
                sub = self.modules[master]
                sub_widths = dict(sub['inputs'])
                sub_widths.update(sub['outputs'])
                sub_map = {}
                for pin, expression in pins.items():
                    formal = bits_of(pin, lambda _, pin=pin: sub_widths.get(pin, 1))
                    actual = bits_of(expression, width_of) if expression else []
                    for a, b in zip(formal, actual):
                        sub_map[a] = net(b)
                self.flatten(master, name + '/', sub_map)
            elif master in self.modules or master.startswith(('fakeram', 'ICG')):
                self.boxes[name] = {pin: [net(bit) for bit in bits_of(expression, width_of)] for pin, expression in pins.items()}
            elif 'DFF' in master or 'SDFH' in master:
                self.flops[name] = {pin: net(expression) for pin, expression in pins.items()}
            elif master not in FUNCTIONS:
                continue
            else:
                self.gates.append((master, name, {pin: net(expression) for pin, expression in pins.items()}))

    def resolve(self, name):
        for _ in range(100):
            if name not in self.alias:
                break
            name = self.alias[name]
        return name

    def order(self):
        driver = {}
        for gate in self.gates:
            for pin, name in gate[2].items():
                if pin in OUTPUT_PINS:
                    driver[self.resolve(name)] = gate
        done, ordered, state = set(), [], {}
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                current, expanded = stack.pop()
                if expanded:
                    if current[1] not in done:
                        done.add(current[1])
                        ordered.append(current)
                    continue
                if current[1] in done or state.get(current[1]):
                    continue
                state[current[1]] = 1
                stack.append((current, True))
                for pin, name in current[2].items():
                    if pin not in OUTPUT_PINS:
                        source = driver.get(self.resolve(name))
                        if source and source[1] not in done:
                            stack.append((source, False))
        self.ordered = ordered
        self.driver = driver

    def simulate(self, values):
        result = {}

        def value(name):
            name = self.resolve(name)
            if name == "1'b0":
                return 0
            if name == "1'b1":
                return MASK
            return result.get(name, values.get(name, 0))

        for master, name, pins in self.ordered:
            function = FUNCTIONS[master]
            inputs = {pin: value(net) for pin, net in pins.items() if pin not in OUTPUT_PINS}
            for pin, expression in function.items():
                if pin in pins:
                    if expression.strip() in ('0', '1'):
                        result[self.resolve(pins[pin])] = MASK if expression.strip() == '1' else 0
                    else:
                        result[self.resolve(pins[pin])] = eval(python_expression(expression), {}, inputs) & MASK
        return value


def random_word(generator, sparse):
    word = generator.getrandbits(PATTERNS)
    if sparse:
        for _ in range(4):
            word &= generator.getrandbits(PATTERNS)
    return word


def stimulus(netlist, seed, sparse):
    """Random values for inputs, flop outputs and SRAM outputs. Nets whose
    name matches sparse are one in about 32 patterns, so that a tracker or
    walk match is often absent. The two homes of each grant slot are equal
    in half the patterns, so that requests skip."""
    generator = random.Random(seed)
    values = {}
    for bits in netlist.inputs.values():
        for bit in bits:
            values[netlist.resolve(bit)] = random_word(generator, re.match(sparse, bit) is not None)
    for name, pins in netlist.flops.items():
        values[netlist.resolve(pins['QN'])] = ~random_word(generator, re.match(sparse, name) is not None) & MASK
    for name, pins in netlist.boxes.items():
        for net in pins.get('rd_out', []):
            values[netlist.resolve(net)] = generator.getrandbits(PATTERNS)
    same = generator.getrandbits(PATTERNS)
    for name in netlist.flops:
        found = re.match(r'(.*g[01]_home)0(\[\d\]\$_DFF_P_)$', name)
        if found:
            first = netlist.resolve(netlist.flops[name]['QN'])
            second = netlist.resolve(netlist.flops[found.group(1) + '1' + found.group(2)]['QN'])
            values[second] = (values[second] & ~same | values[first] & same) & MASK
    return values


def carry_over(values, source, target):
    """The same stimulus on another netlist of the design, by port, flop and
    SRAM names."""
    carried = {}
    for name, bits in target.inputs.items():
        for bit in bits:
            carried[target.resolve(bit)] = values.get(source.resolve(bit), 0)
    for name, pins in target.flops.items():
        if name in source.flops:
            carried[target.resolve(pins['QN'])] = values[source.resolve(source.flops[name]['QN'])]
    for name, pins in target.boxes.items():
        for net, other in zip(pins.get('rd_out', []), source.boxes.get(name, {}).get('rd_out', [])):
            carried[target.resolve(net)] = values[source.resolve(other)]
    return carried


def compare(netlist, netlist_value, reference, reference_value, ignore_park_ids=False):
    """Points where two netlists differ: every flop's D, every output, and
    every clock gate's enable. A flop of the reference that the netlist
    lacks is reported as missing."""
    differ = []
    for name, pins in reference.flops.items():
        if name not in netlist.flops:
            differ.append('missing ' + name)
        elif netlist_value(netlist.flops[name]['D']) != reference_value(pins['D']):
            differ.append(name)
    for name, bits in reference.outputs.items():
        # scan outputs are tied low in RTL and driven by the chains after layout
        if name == 'scan_out':
            continue
        for bit in bits:
            difference = netlist_value(bit) ^ reference_value(bit)
            park = re.match(r'park([01])_id', bit)
            if park and ignore_park_ids:
                difference &= reference_value('park' + park.group(1))
            if difference:
                differ.append(bit)
    # clock gates: a wrapper's enable, or the enable of the gate cell in it
    for name, pins in reference.boxes.items():
        if 'enable' not in pins and 'ENA' not in pins:
            continue
        wanted = reference_value((pins.get('enable') or pins['ENA'])[0])
        matches = [other for key, other in netlist.boxes.items() if key == name or key.startswith(name + '/')]
        if not matches:
            differ.append('missing ' + name)
        for other in matches:
            if netlist_value((other.get('enable') or other['ENA'])[0]) != wanted:
                differ.append(name)
    return differ
