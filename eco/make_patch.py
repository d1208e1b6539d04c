"""Writes the same-home skip as a patch of the base slice netlist for the ECO
stage, and checks it by simulation against the resynthesized ECO netlist.
Synthesis restructures the whole grant module for the change, so its cones
can't be copied; the patch instead feeds the base logic the signals that
the change alters, at pins that simulation of the base netlist finds.

usage: make_patch.py BASE_SYNTH ECO_SYNTH PATCH_TCL
"""
import json
import re
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])
from netlist_sim import MASK, OUTPUT_PINS, Netlist, carry_over, compare, read_modules, stimulus

base_path, eco_path, patch_path = sys.argv[1:4]
ENTRIES = 34
HALF = ENTRIES // 2
SPARSE = r'.*(g[01r]_tracker\[|g[01r]_redirected|redirected_valid|/sets\[)'


def grant_module(path):
    return [name for name in read_modules(path) if 'hre_grant' in name][0]


# Grant module alone: the two inputs that the base lacks come from outside it
base = Netlist(base_path, grant_module(base_path))
eco = Netlist(eco_path, grant_module(eco_path))
stimuli = []
for seed, sparse in ((7, SPARSE + '|.*g[01]_walk\\['), (8, SPARSE), (9, SPARSE + '|.*g[01]_walk\\['), (10, SPARSE)):
    values = stimulus(eco, seed, sparse)
    carried = carry_over(values, eco, base)
    carried['EXT:skip_n'] = ~values[eco.resolve('skip_same_home')] & MASK
    for k in range(8):
        carried['EXT:walk_cleared[%d]' % k] = values[eco.resolve('walk_cleared[%d]' % k)]
    stimuli.append((values, carried, eco.simulate(values)))
base_value = base.simulate(stimuli[0][1])

loads = {}
for gate in base.gates:
    for pin, net in gate[2].items():
        if pin not in OUTPUT_PINS:
            loads.setdefault(base.resolve(net), []).append((gate, pin))


def flop_value(name):
    return ~stimuli[0][1][base.resolve(base.flops[name]['QN'])] & MASK


def input_value(name):
    return stimuli[0][1][base.resolve(name)]


def output_of(gate):
    return base.resolve([net for pin, net in gate[2].items() if pin in OUTPUT_PINS][0])


def flop_pin(name):
    return ('pin', name, 'QN')


cells = []
rewire = []
walk_pins = []
new_flops = []
for slot in (0, 1):
    prefix = 'eco_s%d_' % slot

    # Both homes equal to this slice is compared in H and held with the slot
    # in a new flop beside the slot's own-home flop (its D is the home under
    # the request's own epoch against HOME_ID). The loop adds only the bit.
    for k in range(7):
        cells.append((prefix + 'same%d' % k, 'XNOR2x1_ASAP7_75t_L', {
            'A': ('net', base.resolve('h%d_home0[%d]' % (slot, k))), 'B': ('net', base.resolve('h%d_home1[%d]' % (slot, k))),
            'Y': ('new', prefix + 'same%d' % k)}))
    cells.append((prefix + 'same_low', 'AND4x1_ASAP7_75t_L', {
        'A': ('new', prefix + 'same0'), 'B': ('new', prefix + 'same1'), 'C': ('new', prefix + 'same2'),
        'D': ('new', prefix + 'same3'), 'Y': ('new', prefix + 'same_low')}))
    cells.append((prefix + 'same_high', 'AND4x1_ASAP7_75t_L', {
        'A': ('new', prefix + 'same4'), 'B': ('new', prefix + 'same5'), 'C': ('new', prefix + 'same6'),
        'D': ('flop_d', 'g%d_own$_DFF_P_' % slot), 'Y': ('new', prefix + 'same_high')}))
    cells.append((prefix + 'same_home', 'AND2x2_ASAP7_75t_L', {
        'A': ('new', prefix + 'same_low'), 'B': ('new', prefix + 'same_high'), 'Y': ('new', prefix + 'same_home_d')}))
    cells.append(('g%d_same_home$_DFF_P_' % slot, 'SDFHx1_ASAP7_75t_L', {
        'D': ('new', prefix + 'same_home_d'), 'QN': ('new', prefix + 'same_home_n')}))
    cells.append((prefix + 'noskip', 'OR2x2_ASAP7_75t_L', {
        'A': ('external', 'skip_n'), 'B': ('new', prefix + 'same_home_n'), 'Y': ('new', prefix + 'noskip')}))
    cells.append((prefix + 'skip', 'NOR2x2_ASAP7_75t_L', {
        'A': ('external', 'skip_n'), 'B': ('new', prefix + 'same_home_n'), 'Y': ('new', prefix + 'skip')}))
    new_flops.append(('g%d_same_home$_DFF_P_' % slot, 'g%d_own$_DFF_P_' % slot))

    # Own lane's entries: every leaf of the busy test that reads one is fed
    # the entry masked by the skip. A leaf is a gate whose output is an OR,
    # or a NOR, of the slot's entry and redirected match terms.
    terms = [flop_value('g%d_tracker[%d]$_SDFF_PN0_' % (slot, j)) & input_value('tracker_valid[%d]' % j) for j in range(ENTRIES)]
    terms += [flop_value('g%d_redirected[%d]$_SDFF_PN0_' % (slot, j)) for j in range(4)]
    for k in (range(0, HALF) if slot == 0 else range(HALF, ENTRIES)):
        flop = 'g%d_tracker[%d]$_SDFF_PN0_' % (slot, k)
        inverters = [gate for gate, pin in loads[base.resolve(base.flops[flop]['QN'])] if gate[0].startswith('INV')]
        assert len(inverters) == 1, flop
        entry = output_of(inverters[0])
        leaves = []
        for gate, pin in loads.get(entry, []):
            value = base_value(output_of(gate))
            for function in (value, ~value & MASK):
                members = [j for j in range(len(terms)) if terms[j] and terms[j] & ~function & MASK == 0]
                union = 0
                for j in members:
                    union |= terms[j]
                if union == function and k in members:
                    leaves.append((gate, pin))
                    break
        assert leaves, flop
        cells.append((prefix + 'entry%d' % k, 'AND2x2_ASAP7_75t_L', {
            'A': ('net', entry), 'B': ('new', prefix + 'noskip'), 'Y': ('new', prefix + 'entry%d' % k)}))
        for gate, pin in leaves:
            rewire.append((gate[1], pin, ('new', prefix + 'entry%d' % k)))

    # Walk bits with the walks past their tracker wait dropped for a
    # skipping request, in both polarities; which readers take them is
    # settled below
    for k in range(8):
        flop = 'g%d_walk[%d]$_SDFF_PN0_' % (slot, k)
        inverted = base.resolve(base.flops[flop]['QN'])
        cells.append((prefix + 'walk_n%d' % k, 'AO21x1_ASAP7_75t_L', {
            'A1': ('new', prefix + 'skip'), 'A2': ('external', 'walk_cleared[%d]' % k), 'B': ('net', inverted),
            'Y': ('new', prefix + 'walk_n%d' % k)}))
        cells.append((prefix + 'walk%d' % k, 'AOI21x1_ASAP7_75t_L', {
            'A1': ('new', prefix + 'skip'), 'A2': ('external', 'walk_cleared[%d]' % k), 'B': ('net', inverted),
            'Y': ('new', prefix + 'walk%d' % k)}))
        for gate, pin in loads.get(inverted, []):
            if gate[0].startswith('INV'):
                for reader, reader_pin in loads.get(output_of(gate), []):
                    walk_pins.append((reader[1], reader_pin, prefix + 'walk%d' % k))
            else:
                walk_pins.append((gate[1], pin, prefix + 'walk_n%d' % k))

    # A skipping request never parks. Where the park is an AOI with a single
    # input term, that input takes the skip, off the park's late inputs.
    park = base.resolve('park%d' % slot)
    driver = base.driver[park]
    if driver[0].startswith('AOI') and 'C' in driver[2]:
        rewire.append((driver[1], 'C', ('new', prefix + 'park_block')))
        cells.append((prefix + 'park', 'OR2x2_ASAP7_75t_L', {
            'A': ('net', base.resolve(driver[2]['C'])), 'B': ('new', prefix + 'skip'), 'Y': ('new', prefix + 'park_block')}))
    else:
        rewire.append((driver[1], 'Y', ('new', prefix + 'park_raw')))
        cells.append((prefix + 'park', 'AND2x2_ASAP7_75t_L', {
            'A': ('new', prefix + 'park_raw'), 'B': ('new', prefix + 'noskip'), 'Y': ('net', park)}))

original = {gate[1]: (gate[0], gate[1], dict(gate[2])) for gate in base.gates}
original_flops = {name: dict(pins) for name, pins in base.flops.items()}
# the new flops take the stimulus of their namesakes
for values, carried, eco_value in stimuli:
    for name, master, pins in cells:
        if master.startswith('SDFH'):
            carried['ECO:' + pins['QN'][1]] = values[eco.resolve(eco.flops[name]['QN'])]


def reference(item):
    kind, name = item[0], item[1]
    if kind == 'new':
        return 'ECO:' + name
    if kind == 'external':
        return 'EXT:' + name
    if kind == 'pin':
        return base.resolve(base.flops[name]['QN'])
    if kind == 'flop_d':
        return base.resolve(base.flops[name]['D'])
    return name


def differences(patch_rewire, patch_cells):
    gates = {name: (gate[0], gate[1], dict(gate[2])) for name, gate in original.items()}
    for instance, pin, item in patch_rewire:
        gates[instance][2][pin] = reference(item)
    flops = {name: dict(pins) for name, pins in original_flops.items()}
    for name, master, pins in patch_cells:
        if master.startswith('SDFH'):
            flops[name] = {pin: reference(item) for pin, item in pins.items()}
        else:
            gates[name] = (master, name, {pin: reference(item) for pin, item in pins.items()})
    base.gates = list(gates.values())
    base.flops = flops
    base.order()
    found = set()
    for values, carried, eco_value in stimuli:
        found.update(compare(base, base.simulate(carried), eco, eco_value, ignore_park_ids=True))
    return sorted(found)


# Every reader of a walk bit takes the masked bit, then each is given the
# raw bit back where that changes nothing, which leaves the walk test's
# readers masked and the next-state, walked and park ID readers raw. A
# park's walk ID is read only with the park, which a skipping request
# never makes, so it is compared only there.
def with_walk(pins):
    return rewire + [(instance, pin, ('new', net)) for instance, pin, net in pins]


masked = list(walk_pins)
found = differences(with_walk(masked), cells)
for candidate in list(walk_pins):
    trial = [pin for pin in masked if pin != candidate]
    trial_found = differences(with_walk(trial), cells)
    if len(trial_found) <= len(found):
        masked, found = trial, trial_found
rewire = with_walk(masked)
used = set(net for _, _, net in masked)
cells = [cell for cell in cells if not re.match(r'eco_s[01]_walk(_n)?\d$', cell[0]) or cell[0] in used]
found = differences(rewire, cells)
print('grant: %d cells, %d pins rewired, %d walk readers masked; %d points differ %s'
      % (len(cells), len(rewire), len(masked), len(found), found[:8]))

# The whole slice: grant part under the slice's names, and the configuration
# registers' part (refused write, SKIP_ERR and its STATUS bit)
base_slice = Netlist(base_path, 'hre_slice')
eco_slice = Netlist(eco_path, 'hre_slice')


def slice_item(item):
    kind, name = item[0], item[1]
    if kind == 'pin':
        return ['pin', 'u_grant/' + name, item[2]]
    if kind == 'external':
        if name == 'skip_n':
            return ['pin', 'u_cfg/skip_same_home$_SDFFE_PN0P_', 'QN']
        return ['net', name]
    if kind == 'net':
        if re.match(r'^(park[01]|walk_active\[\d\]|tracker_valid\[\d+\])$', name):
            return ['net', name]
        return ['net', 'u_grant/' + name]
    if kind == 'flop_d':
        return ['in', 'u_grant/' + name, 'D']
    return list(item)


slice_cells = [[('u_grant/' + name) if master.startswith('SDFH') else name, master, {pin: slice_item(item) for pin, item in pins.items()}]
               for name, master, pins in cells]
slice_rewire = [['u_grant/' + instance, pin, slice_item(item)] for instance, pin, item in rewire]
CFG = 'u_cfg/'
# The store of CTRL (access, write and address 0) is the net on _3588_/Y,
# and _3585_ decodes a STATUS write; the refusal and SKIP_ERR join them
slice_rewire += [[CFG + instance, pin, ['new', 'eco_store_ok']] for instance, pin in
                 (('_3589_', 'B'), ('_3590_', 'A2'), ('_3595_', 'B'), ('_3596_', 'A2'))]
slice_rewire += [[CFG + 'bus_rdata[4]$_SDFF_PP0_', 'D', ['new', 'eco_status_bit']]]
slice_cells += [
    ['eco_walk_idle', 'INVx1_ASAP7_75t_L', {'A': ['net', 'walk_busy'], 'Y': ['new', 'eco_walk_idle']}],
    ['eco_locked', 'NAND2x1_ASAP7_75t_L', {'A': ['pin', 'transition$_SDFF_PN0_', 'QN'], 'B': ['new', 'eco_walk_idle'], 'Y': ['new', 'eco_locked']}],
    ['eco_change', 'XOR2x1_ASAP7_75t_L', {'A': ['pin', CFG + 'wdata[1]$_DFFE_PP_', 'QN'], 'B': ['pin', CFG + 'skip_same_home$_SDFFE_PN0P_', 'QN'], 'Y': ['new', 'eco_change']}],
    ['eco_allowed', 'NAND3x1_ASAP7_75t_L', {'A': ['out', CFG + '_3588_'], 'B': ['new', 'eco_change'], 'C': ['new', 'eco_locked'], 'Y': ['new', 'eco_allowed']}],
    ['eco_store', 'AND2x2_ASAP7_75t_L', {'A': ['out', CFG + '_3588_'], 'B': ['new', 'eco_allowed'], 'Y': ['new', 'eco_store_ok']}],
    ['eco_refused', 'INVx1_ASAP7_75t_L', {'A': ['new', 'eco_allowed'], 'Y': ['new', 'eco_refused']}],
    ['eco_clear_bit', 'INVx1_ASAP7_75t_L', {'A': ['pin', CFG + 'wdata[4]$_DFFE_PP_', 'QN'], 'Y': ['new', 'eco_clear_bit']}],
    ['eco_clear', 'AND5x1_ASAP7_75t_L', {'A': ['new', 'eco_clear_bit'], 'B': ['in', CFG + '_3585_', 'B'], 'C': ['in', CFG + '_3585_', 'C'],
                                         'D': ['in', CFG + '_3585_', 'D'], 'E': ['in', CFG + '_3585_', 'E'], 'Y': ['new', 'eco_clear']}],
    ['eco_keep', 'NOR2x1_ASAP7_75t_L', {'A': ['new', 'eco_skip_error_n'], 'B': ['new', 'eco_clear'], 'Y': ['new', 'eco_keep']}],
    ['eco_next', 'OA21x2_ASAP7_75t_L', {'A1': ['new', 'eco_refused'], 'A2': ['new', 'eco_keep'], 'B': ['in', CFG + '_3587_', 'B'], 'Y': ['new', 'eco_skip_error_d']}],
    [CFG + 'skip_error_flag$_SDFFE_PN0P_', 'SDFHx1_ASAP7_75t_L', {'D': ['new', 'eco_skip_error_d'], 'QN': ['new', 'eco_skip_error_n']}],
    ['eco_skip_error', 'INVx1_ASAP7_75t_L', {'A': ['new', 'eco_skip_error_n'], 'Y': ['new', 'eco_skip_error']}],
    ['eco_status_select', 'AND5x1_ASAP7_75t_L', {'A': ['in', CFG + '_3585_', 'B'], 'B': ['in', CFG + '_3585_', 'D'], 'C': ['in', CFG + '_3585_', 'E'],
                                                 'D': ['pin', CFG + 'write$_SDFF_PN0_', 'QN'], 'E': ['new', 'eco_skip_error'], 'Y': ['new', 'eco_status_select']}],
    ['eco_status', 'AO21x1_ASAP7_75t_L', {'A1': ['new', 'eco_status_select'], 'A2': ['in', CFG + '_3587_', 'B'], 'B': ['out', CFG + '_3392_'], 'Y': ['new', 'eco_status_bit']}],
]

gates = {gate[1]: gate for gate in base_slice.gates}


def slice_net(item):
    kind = item[0]
    if kind == 'new':
        return 'ECO:' + item[1]
    if kind == 'pin':
        return base_slice.resolve(base_slice.flops[item[1]][item[2]])
    if kind == 'in':
        if item[1] in base_slice.flops:
            return base_slice.resolve(base_slice.flops[item[1]][item[2]])
        return base_slice.resolve(gates[item[1]][2][item[2]])
    if kind == 'out':
        return output_of_slice(gates[item[1]])
    return base_slice.resolve(item[1])


def output_of_slice(gate):
    return base_slice.resolve([net for pin, net in gate[2].items() if pin in OUTPUT_PINS][0])


# Every reference is taken before any pin moves
resolved_cells = [(name, master, {pin: slice_net(item) for pin, item in pins.items()}) for name, master, pins in slice_cells]
resolved_rewire = [(instance, pin, slice_net(item)) for instance, pin, item in slice_rewire]
patched = {name: (gate[0], gate[1], dict(gate[2])) for name, gate in gates.items()}
for instance, pin, net in resolved_rewire:
    if instance in base_slice.flops:
        base_slice.flops[instance][pin] = net
    else:
        patched[instance][2][pin] = net
for name, master, pins in resolved_cells:
    if master.startswith('SDFH'):
        base_slice.flops[name] = pins
    else:
        patched[name] = (master, name, pins)
base_slice.gates = list(patched.values())
base_slice.order()

found = set()
for seed in (11, 23):
    values = stimulus(eco_slice, seed, SPARSE + '|.*g[01]_walk\\[')
    found.update(compare(base_slice, base_slice.simulate(carry_over(values, eco_slice, base_slice)), eco_slice, eco_slice.simulate(values)))
print('slice: %d cells, %d pins rewired; %d registers, outputs and gate enables compared over 2 x %d patterns, %d differ %s'
      % (len(slice_cells), len(slice_rewire), len(eco_slice.flops) + sum(len(b) for b in eco_slice.outputs.values()),
         MASK.bit_length(), len(found), sorted(found)[:8]))
if found:
    sys.exit(1)

# Tcl for the ECO stage: every net by the pin that drives it in the base
drivers = {}
for gate in base_slice.gates:
    for pin, net in gate[2].items():
        if pin in OUTPUT_PINS:
            drivers[base_slice.resolve(net)] = (gate[1], pin)
for name, pins in base_slice.flops.items():
    drivers[base_slice.resolve(pins['QN'])] = (name, 'QN')
base_slice_original = Netlist(base_path, 'hre_slice')
original_gates = {gate[1]: gate for gate in base_slice_original.gates}


def tcl(item):
    kind = item[0]
    # most patch cells drive a net of their own name, and a Verilog
    # netlist can't hold a cell and a net of one name
    if kind == 'new':
        return '{new %s_net}' % item[1]
    if kind == 'pin':
        return '{pin {%s} %s}' % (item[1], item[2])
    if kind == 'out':
        return '{pin {%s} Y}' % item[1]
    if kind == 'in':
        pins = base_slice_original.flops.get(item[1]) or original_gates[item[1]][2]
        net = base_slice_original.resolve(pins[item[2]])
    else:
        net = base_slice_original.resolve(item[1])
    return driver_reference(original_drivers[net])


def driver_reference(driver):
    if driver[0] == 'port':
        return '{net {%s}}' % driver[1]
    return '{pin {%s} %s}' % driver


# Buffers from synthesis may be gone from the database, so a net is named by
# the first cell ahead of its buffers
original_drivers = {}
buffer_inputs = {}
for gate in base_slice_original.gates:
    for pin, net in gate[2].items():
        if pin in OUTPUT_PINS:
            original_drivers[base_slice_original.resolve(net)] = (gate[1], pin)
            if gate[0].startswith('BUF'):
                buffer_inputs[base_slice_original.resolve(net)] = base_slice_original.resolve(gate[2]['A'])
for name, pins in base_slice_original.flops.items():
    original_drivers[base_slice_original.resolve(pins['QN'])] = (name, 'QN')
for net in list(original_drivers):
    source = net
    while source in buffer_inputs:
        source = buffer_inputs[source]
    original_drivers[net] = original_drivers.get(source, ('port', source))


def source_pin(instance, pin):
    if instance in base_slice_original.flops:
        net = base_slice_original.flops[instance][pin]
    else:
        net = original_gates[instance][2][pin]
    return driver_reference(original_drivers[base_slice_original.resolve(net)])


lines = ['# Same-home skip as a patch of the base slice, on the base database\'s names.',
         '# Written by eco/make_patch.py from the base and the resynthesized netlists,',
         '# and checked against the latter by simulation; do not edit by hand.',
         '',
         '# Pins moved onto patch nets, each with the pin that drives it in the base',
         'set eco_rewire {']
for instance, pin, item in slice_rewire:
    lines.append('  {{%s} %s %s %s}' % (instance, pin, tcl(item), source_pin(instance, pin)))
lines += ['}', '', '# New cells: name, master, the instance that they are placed beside, pins', 'set eco_cells {']
for name, master, pins in slice_cells:
    # beside the cell that drives its first input from the base, inside its
    # own unit where it has one there
    anchor = None
    unit = 'u_grant/' if name.startswith('eco_s') else 'u_cfg/'
    ordered = sorted(pins.items(), key=lambda entry: not (entry[1][0] != 'new' and unit in tcl(entry[1])))
    for pin, item in ordered:
        if item[0] != 'new' and pin not in OUTPUT_PINS:
            found = re.match(r'\{pin \{(.*)\} \w+\}', tcl(item))
            if found:
                anchor = found.group(1)
                break
    if anchor is None:
        slot = re.match(r'eco_s([01])_', name)
        anchor = 'u_grant/g%s_valid$_SDFF_PN0_' % slot.group(1) if slot else CFG + 'skip_same_home$_SDFFE_PN0P_'
    lines.append('  {{%s} %s {%s}\n    {%s}}' % (name, master, anchor, ' '.join('%s %s' % (pin, tcl(item)) for pin, item in pins.items())))
lines += ['}', '', '# New flops, each on the clock leaf and in the scan chain of the flop it follows', 'set eco_flops {',
          '  {{%sskip_error_flag$_SDFFE_PN0P_} {%sskip_same_home$_SDFFE_PN0P_}}' % (CFG, CFG)]
lines += ['  {{u_grant/%s} {u_grant/%s}}' % pair for pair in new_flops]
lines += ['}']
open(patch_path, 'w').write('\n'.join(lines) + '\n')
print('wrote', patch_path)
