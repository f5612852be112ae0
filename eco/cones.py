"""Finds the registers, ports and clock-gate enables whose function the
patched RTL changes, and writes the edit that copies their fan-in cones
from the patched netlist into the released one.

Usage: cones.py LIBERTY NEW_NETLIST OLD_NETLIST CRITICAL_NETS NET_ARRIVALS WORK_DIR EDIT_TCL REPORT
"""

import os
import re
import subprocess
import sys

import netlist

HELD = {'scan_en': 0, 'scan_mode': 0}
CONSTANTS = ("1'b0", "1'b1")
SKIPPED_PORTS = re.compile(r'scan_out\[\d+\]')


def endpoints(design, names=None):
    """Pins whose function must agree, keyed alike in both netlists: each
    register's and clock gate's inputs but its clock, each macro input bit
    and each output port but the scan outputs."""
    names = names or {}
    found = {}
    for name, instance in design.instances.items():
        cell = design.cells.get(instance.master)
        key_name = names.get(name, name)
        for pin, bits in instance.pins.items():
            if cell is None:
                if design.drivers.get(bits[0] if bits else None, (None, None))[1] == pin:
                    continue
                for position, net in enumerate(bits):
                    index = len(bits) - 1 - position
                    if design.drivers.get(net, (None,))[0] == name:
                        continue
                    found[f'{key_name}/{pin}[{index}]'] = net
            elif cell.sequential and pin in cell.inputs and pin not in ('CLK', 'SCD', 'SCE'):
                found[f'{key_name}/{pin}'] = bits[0]
    for bit, (net, direction) in design.ports.items():
        if direction == 'output' and not SKIPPED_PORTS.fullmatch(bit):
            found['port:' + bit] = net
    return found


def leaf_key(design, net, names):
    driver = design.drivers.get(net)
    if driver is None:
        return 'undriven'
    if driver[0] == 'port':
        return 'port:' + driver[1]
    suffix = f'[{driver[2]}]' if driver[2] is not None else ''
    return f'{names.get(driver[0], driver[0])}/{driver[1]}{suffix}'


def identifier(text, table, prefix='p'):
    if text not in table:
        table[text] = f'{prefix}{len(table)}'
    return table[text]


def write_comparison(design, names, pins, module, path, leaves):
    """The combinational part of design that drives pins, as a module with
    the leaves as inputs and the pins as outputs, for Yosys."""
    signatures = netlist.Signatures(design, HELD, names)
    local = {}
    lines = []
    inputs = set()
    seen = set()
    stack = list(pins.values())
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ("1'b0", "1'b1"):
            continue
        if signatures.is_leaf(net):
            driver = design.drivers.get(net)
            if driver and driver[0] == 'port' and driver[1] in HELD:
                lines.append(f'  assign {identifier(net, local, module)} = 1\'b{HELD[driver[1]]};')
            else:
                key = leaf_key(design, net, names)
                inputs.add(identifier(key, leaves))
                lines.append(f'  assign {identifier(net, local, module)} = {leaves[key]};')
            continue
        name, pin, _ = design.drivers[net]
        instance = design.instances[name]
        cell = design.cells[instance.master]
        expression = cell.outputs[pin].replace('!', '~').replace('*', '&').replace('+', '|')
        for input_pin in sorted(cell.inputs, key=len, reverse=True):
            bits = instance.pins.get(input_pin)
            source = bits[0] if bits else "1'b0"
            stack.append(source)
            expression = re.sub(rf'\b{input_pin}\b', f'@{identifier(source, local, module)}@', expression)
        expression = expression.replace('@', '')
        if expression.strip() in ('0', '1'):
            expression = "1'b" + expression.strip()
        lines.append(f'  assign {identifier(net, local, module)} = {expression};')
    for constant in ("1'b0", "1'b1"):
        if constant in local:
            lines.append(f'  assign {local[constant]} = {constant};')
    outputs = []
    for key, net in sorted(pins.items()):
        port = identifier('pin:' + key, leaves)
        outputs.append(port)
        source = net if net in CONSTANTS else identifier(net, local, module)
        lines.append(f'  assign {port} = {source};')
    return inputs, outputs, lines


def write_module(module, path, inputs, outputs, lines):
    with open(path, 'w') as handle:
        ports = sorted(inputs) + outputs
        handle.write(f'module {module}({", ".join(ports)});\n')
        for port in sorted(inputs):
            handle.write(f'  input {port};\n')
        for port in outputs:
            handle.write(f'  output {port};\n')
        for line in lines:
            net = line.split()[1]
            handle.write(f'  wire {net};\n')
        handle.write('\n'.join(lines) + '\nendmodule\n')


def unproven(work, new, old, names, pins_new, pins_old, merged):
    """Keys of the pins whose functions ABC cannot prove equal."""
    leaves = {}
    shared = sorted(set(pins_new) & set(pins_old))
    gate = write_comparison(new, names, {key: pins_new[key] for key in shared}, 'gate', None, leaves)
    gold = write_comparison(old, merged, {key: pins_old[key] for key in shared}, 'gold', None, leaves)
    # Each side's leaves that the other lacks are unconnected inputs of it.
    inputs = gate[0] | gold[0]
    write_module('gate', os.path.join(work, 'gate.v'), inputs, gate[1], gate[2])
    write_module('gold', os.path.join(work, 'gold.v'), inputs, gold[1], gold[2])
    # One miter output for each pair of pins, swept by FRAIG: an output left
    # constant 0 is proved equal, any other is taken as changed.
    with open(os.path.join(work, 'miter.v'), 'w') as handle:
        ports = sorted(inputs)
        handle.write(f'module miter({", ".join(ports + [f"x{port}" for port in gold[1]])});\n')
        for port in ports:
            handle.write(f'  input {port};\n')
        for port in gold[1]:
            handle.write(f'  output x{port};\n  wire g{port};\n  wire w{port};\n')
            handle.write(f'  assign x{port} = g{port} ^ w{port};\n')
        connections = ', '.join(f'.{port}({port})' for port in ports)
        handle.write(f'  gold u_gold ({connections}, {", ".join(f".{port}(g{port})" for port in gold[1])});\n')
        handle.write(f'  gate u_gate ({connections}, {", ".join(f".{port}(w{port})" for port in gate[1])});\n')
        handle.write('endmodule\n')
    subprocess.run(['yosys', '-q', '-l', 'miter.log', '-p',
                    'read_verilog gold.v gate.v miter.v; hierarchy -top miter; flatten; proc; '
                    'opt_clean; techmap; opt_clean; write_blif miter_in.blif'],
                   cwd=work, check=True, timeout=1800, capture_output=True)
    subprocess.run(['yosys-abc', '-c', 'read_blif miter_in.blif; strash; fraig -C 100000; '
                    'write_blif miter.blif; print_stats'],
                   cwd=work, check=True, timeout=3600, capture_output=True)
    text = open(os.path.join(work, 'miter.blif')).read().replace('\\\n', ' ')
    outputs = []
    covers = {}
    current = None
    for line in text.split('\n'):
        if line.startswith('.outputs'):
            outputs = line.split()[1:]
        elif line.startswith('.names'):
            parts = line.split()[1:]
            current = parts[-1]
            covers[current] = (parts[:-1], [])
        elif line.startswith('.'):
            current = None
        elif current and line.strip():
            covers[current][1].append(line.strip())
    if sorted(outputs) != sorted(f'x{port}' for port in gold[1]):
        raise RuntimeError(f'miter has {len(outputs)} outputs for {len(shared)} pins')
    by_port = {value: key for key, value in leaves.items()}
    failed = set()
    for output in outputs:
        inputs_of, cover = covers.get(output, (None, None))
        if inputs_of == [] and all(line == '0' for line in cover):
            continue
        failed.add(by_port[output[1:]][4:])
    return failed, len(shared), len(shared) - len(failed)


# CUT POINTS
# A net of a changed cone whose function a net of the released netlist
# already has is taken from there. Candidates come from equal random
# simulation values and are then proved by the same miter. Nets on paths
# with little setup slack are never taken: in the first trial a cut on the
# output of an sg13g2_inv_1 took 45 ps from a gate enable of u_fab_in.

def escaped(name):
    return name.replace('[', '\\[').replace(']', '\\]')


# A cut net's latest arrival (slow corner, from the clock's source) plus a
# level's delay for each cell the cone still puts after it must stay within
# the period and the mean register latency, less the setup time and a
# margin.
LEVEL_NS = 0.35
ARRIVAL_BOUND_NS = 8.333 + 2.1 - 0.5 - 0.5


def depths(new, signatures, roots):
    """Cells of the cone between each of its nets and the nearest root
    that the net feeds, counted along the longest way."""
    depth = {net: 0 for net in roots}
    frontier = list(roots)
    while frontier:
        following = []
        for net in frontier:
            if net in CONSTANTS or signatures.is_leaf(net):
                continue
            instance = new.instances[new.drivers[net][0]]
            for pin in new.cells[instance.master].inputs:
                source = (instance.pins.get(pin) or [None])[0]
                if source and depth.get(source, -1) < depth[net] + 1:
                    depth[source] = depth[net] + 1
                    following.append(source)
        frontier = following
    return depth


def cut_points(work, new, old, names, merged, signatures, roots, critical, arrivals):
    old_signatures = netlist.Signatures(old, HELD, merged)
    level = depths(new, signatures, roots)
    by_value = {}
    for net, driver in old.drivers.items():
        if driver[0] == 'port' or escaped(net) in critical:
            continue
        instance = old.instances[driver[0]]
        if not old.cells.get(instance.master) or instance.master.startswith('sg13g2_tie'):
            continue
        by_value.setdefault(old_signatures.value(net), []).append(net)
    cone = []
    seen = set(roots)
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in CONSTANTS or signatures.is_leaf(net):
            continue
        cone.append(net)
        instance = new.instances[new.drivers[net][0]]
        for pin in new.cells[instance.master].inputs:
            source = (instance.pins.get(pin) or [None])[0]
            if source and source not in seen:
                seen.add(source)
                stack.append(source)
    proposed = {}
    for net in cone:
        if net in roots:
            continue
        candidates = [name for name in by_value.get(signatures.value(net), [])
                      if arrivals.get(escaped(name), 0.0) + LEVEL_NS * level.get(net, 0) <= ARRIVAL_BOUND_NS]
        if candidates:
            # the candidate with the fewest loads
            proposed[net] = min(candidates, key=lambda name: (len(old.loads.get(name, [])), name))
    if not proposed:
        return {}
    folder = os.path.join(work, 'cuts')
    os.makedirs(folder, exist_ok=True)
    failed, _, _ = unproven(folder, new, old, names, {net: net for net in proposed},
                            {net: target for net, target in proposed.items()}, merged)
    return {net: target for net, target in proposed.items() if net not in failed}


# EDIT

SCAN_MASTERS = {'sg13g2_dfrbpq_1': 'sg13g2_sdfrbpq_1', 'sg13g2_dfrbpq_2': 'sg13g2_sdfrbpq_2'}


def buffered_copies(design, net):
    """net and every net that buffers drive from it."""
    copies = [net]
    index = 0
    while index < len(copies):
        for name, pin, _ in design.loads.get(copies[index], []):
            if name == 'port':
                continue
            instance = design.instances[name]
            cell = design.cells.get(instance.master)
            if cell and not cell.sequential and list(cell.outputs.values()) == ['A'] and pin == 'A':
                output = instance.pins[next(iter(cell.outputs))][0]
                if output not in copies:
                    copies.append(output)
        index += 1
    return copies


def tcl_list(items):
    return '{' + ' '.join('{' + str(item) + '}' for item in items) + '}'


def main():
    liberty, new_path, old_path, critical_path, arrivals_path, work, edit_path, report_path = sys.argv[1:9]
    critical = set(open(critical_path).read().split())
    arrivals = {}
    for line in open(arrivals_path):
        name, value = line.split()
        arrivals[name] = float(value)
    os.makedirs(work, exist_ok=True)
    cells = netlist.read_liberty(liberty)
    new = netlist.Netlist(new_path, 'frgw', cells)
    old = netlist.Netlist(old_path, 'frgw', cells)
    names = netlist.register_names(new, old, HELD)
    merged = netlist.merged_registers(new, old, names, HELD)
    pins_new = endpoints(new, names)
    pins_old = endpoints(old, merged)
    changed, compared, proved = unproven(work, new, old, names, pins_new, pins_old, merged)
    added = sorted(name for name, instance in new.instances.items()
                   if cells.get(instance.master) and cells[instance.master].sequential
                   and name not in names)

    # CONES
    # Each changed pin, and each input of an added register, is driven from
    # a copy of its cone in the patched netlist, down to registers, macros,
    # ports and constants.
    signatures = netlist.Signatures(new, HELD, names)
    roots = []
    for key in sorted(changed):
        instance, pin = key.rsplit('/', 1)
        if key.startswith('port:') or instance not in old.instances:
            raise RuntimeError(f'changed pin {key} is not a register or clock-gate input')
        new_instance = next(name for name, target in names.items() if target == instance)
        roots.append((instance, pin, new.instances[new_instance].pins[pin][0]))
    for name in added:
        instance = new.instances[name]
        if instance.master not in SCAN_MASTERS:
            raise RuntimeError(f'added register {name} is a {instance.master}')
        roots.append((name, 'D', instance.pins['D'][0]))
    cuts = cut_points(work, new, old, names, merged, signatures, [net for _, _, net in roots], critical, arrivals)
    cone_cells = []
    cone_nets = {}
    leaves = {}
    stack = [net for _, _, net in roots]
    while stack:
        net = stack.pop()
        if net in cone_nets or net in leaves or net in CONSTANTS:
            continue
        if net in cuts:
            leaves[net] = ('cut', buffered_copies(old, cuts[net]))
            continue
        if signatures.is_leaf(net):
            key = leaf_key(new, net, names)
            name, pin = key.rsplit('/', 1) if not key.startswith('port:') else (None, None)
            if key.startswith('port:'):
                source = old.ports[key[5:]][0]
            elif name in old.instances and pin in old.instances[name].pins:
                source = old.instances[name].pins[pin][0]
            elif name in added:
                source = None
            else:
                raise RuntimeError(f'leaf {key} has no driver in the released netlist')
            leaves[net] = (key, buffered_copies(old, source) if source else [new.instances[name].pins[pin][0]])
            continue
        driver, _, _ = new.drivers[net]
        instance = new.instances[driver]
        cone_nets[net] = f'eco1_net_{len(cone_nets) + 1}'
        if driver not in [cell[0] for cell in cone_cells]:
            cone_cells.append((driver, instance.master))
            for pin in cells[instance.master].inputs:
                if instance.pins.get(pin):
                    stack.append(instance.pins[pin][0])

    # Nets of the reset and scan-enable pins of the released netlist, by
    # function, for the added registers.
    old_signatures = netlist.Signatures(old, HELD, merged)
    reset_nets = {}
    scan_enable_nets = set()
    for instance in old.instances.values():
        if instance.master in SCAN_MASTERS.values():
            net = instance.pins['RESET_B'][0]
            reset_nets.setdefault(old_signatures.value(net), set()).add(net)
            scan_enable_nets.add(instance.pins['SCE'][0])

    def reference(net):
        if net in CONSTANTS:
            return f'tie {net[-1]}'
        if net in cone_nets:
            return f'new {cone_nets[net]}'
        key, copies = leaves[net]
        return 'leaf ' + ' '.join(copies)

    lines = ['# Generated by eco/cones.py from the patched netlist. Do not edit.']
    cell_names = {}
    for index, (driver, master) in enumerate(cone_cells, 1):
        cell_names[driver] = f'eco1_cell_{index}'
    lines.append('set eco_cells {')
    for driver, master in cone_cells:
        instance = new.instances[driver]
        connections = []
        for pin, bits in sorted(instance.pins.items()):
            if not bits:
                continue
            connections.append('{' + pin + ' ' + reference(bits[0]) + '}' if pin in cells[master].inputs
                               else '{' + pin + ' new ' + cone_nets[bits[0]] + '}')
        lines.append(f'  {{{cell_names[driver]} {master} {{{" ".join(connections)}}}}}')
    lines.append('}')
    lines.append('set eco_changed {')
    for instance, pin, net in roots:
        if instance in old.instances:
            lines.append(f'  {{{{{instance}}} {pin} {{{reference(net)}}}}}')
    lines.append('}')
    lines.append('set eco_registers {')
    for name in added:
        instance = new.instances[name]
        reset = instance.pins['RESET_B'][0]
        resets = sorted(reset_nets.get(signatures.value(reset), []))
        if not resets:
            raise RuntimeError(f'no reset net of the released netlist equals that of {name}')
        clock = instance.pins['CLK'][0]
        twins = sorted({old.instances[names[load[0]]].pins['CLK'][0] for load in new.loads[clock]
                        if load[0] in names and load[1] == 'CLK'})
        if not twins:
            raise RuntimeError(f'no register of the released netlist shares the clock of {name}')
        output = instance.pins['Q'][0]
        lines.append(f'  {{{{{name}}} {SCAN_MASTERS[instance.master]} {{{output}}} {{{reference(instance.pins["D"][0])}}} '
                     f'{{{" ".join(resets)}}} {{{" ".join(twins)}}}}}')
    lines.append('}')
    lines.append(f'set eco_scan_enable_nets {{{" ".join(sorted(scan_enable_nets))}}}')
    with open(edit_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')

    area = sum(cells[master].area for _, master in cone_cells)
    with open(report_path, 'w') as handle:
        handle.write(f'pins compared: {compared}, proved equal: {proved}, changed: {len(changed)}\n')
        for key in sorted(changed):
            handle.write(f'changed {key}\n')
        for name in added:
            handle.write(f'added register {name}\n')
        for name, target in sorted(names.items()):
            if name != target and not re.fullmatch(r'_\d+_', name):
                handle.write(f'renamed register {name} is {target}\n')
        for name, target in sorted(merged.items()):
            handle.write(f'merged register {name} equals {target}\n')
        handle.write(f'cone cells: {len(cone_cells)}, area {area:.1f} um2\n')
        handle.write(f'added registers: {len(added)}\n')
        handle.write(f'leaf nets: {len(leaves)}\n')
    print(open(report_path).read(), end='')


if __name__ == '__main__':
    main()
