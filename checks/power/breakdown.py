#!/usr/bin/env python3
# Power breakdown of a sign-off power run

import argparse
import collections
import json
import re
import sys
import time

FLOP_CELLS = re.compile(r'sg13g2_s?dfrbpq?_\d')
GATE_CELLS = re.compile(r'sg13g2_slgcp_\d')
DELAY_CELLS = re.compile(r'sg13g2_dlygate')
CLOCK_PASS = re.compile(r'sg13g2_(buf|inv|dlygate|mux2)')
CLOCK_MUXES = {'u_core_clock_mux.u_cell': 'core_clk tree',
               'u_dn_clock_mux.u_cell': 'dn_fclk tree',
               'u_up_clock_mux.u_cell': 'up_fclk tree'}
LOW_LOAD_SHARE = 0.1


class Fault(Exception):
    pass


def progress(text):
    print(f'power-breakdown: {text}', file=sys.stderr, flush=True)


# Read the pin directions of every cell
def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        with open(path) as file:
            for line in file:
                match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]:]+)"?\s*\)', line)
                if match:
                    pin = re.sub(r'\[.*', '', match.group(2))
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
    if not directions:
        raise Fault(f'no cell read from {paths}')
    return directions


# Read instances and their connections from the netlist
def read_netlist(path, directions):
    text = open(path).read()
    body = text[text.index(');') + 2:]
    instances = {}
    statement = re.compile(r'\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);', re.S)
    connection = re.compile(r'\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)
    for match in statement.finditer(body):
        cell, name, pins = match.groups()
        if cell in ('input', 'output', 'wire', 'inout', 'assign', 'endmodule'):
            continue
        if cell not in directions:
            continue
        name = name.lstrip('\\').strip()
        nets = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            if net.startswith('{'):
                nets[pin] = [item.strip().lstrip('\\').strip() for item in net[1:-1].split(',') if item.strip()]
            elif net:
                nets[pin] = [net.lstrip('\\').strip()]
        instances[name] = (cell, nets)
    if len(instances) < 1000:
        raise Fault(f'only {len(instances)} instances read from {path}')
    return instances


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
        elif line.startswith('set "::so::activity'):
            raise Fault(f'unparsed activity line: {line.strip()[:120]}')
    if not activity:
        raise Fault(f'no activity read from {path}')
    return activity


def read_power(path):
    power = {}
    with open(path) as file:
        header = file.readline().rstrip('\n').split('\t')
        if header[:2] != ['instance', 'cell'] or header[-1] != 'total_w':
            raise Fault(f'unexpected header in {path}: {header}')
        for line in file:
            fields = line.rstrip('\n').split('\t')
            if len(fields) != len(header):
                raise Fault(f'unparsed line in {path}: {line.strip()[:120]}')
            power[fields[0]] = (fields[1], float(fields[-1]) * 1e3)
    return power


# Unit of a named register, gate or macro
def unit_of(name):
    if name.startswith(('u_classifier.u_lower.g_rule', 'u_classifier.u_upper.g_rule')):
        return 'rule store'
    match = re.match(r'(u_update\d)\.u_sram(\d)\.', name)
    if match:
        half = 'latency half' if match.group(2) in '01' else 'count half'
        return f'{match.group(1)} SRAMs, {half}'
    if re.match(r'u_tracker\.u_sram', name):
        return 'u_tracker SRAMs'
    match = re.match(r'(u_\w+?)(_reset_sync)?\.', name)
    if match and not match.group(2):
        return match.group(1)
    if match:
        return 'reset synchronizers'
    return None


def table(title, header, rows):
    lines = [f'### {title}', '', '| ' + ' | '.join(header) + ' |', '| ' + ' | '.join('---' for _ in header) + ' |']
    lines += ['| ' + ' | '.join(str(item) for item in row) + ' |' for row in rows]
    return '\n'.join(lines) + '\n'


def sram_log(path):
    lines = open(path).read().splitlines()
    start = end = None
    for line in lines:
        match = re.match(r'FIGURE traffic_start_ns (\S+)', line)
        if match:
            start = float(match.group(1)) * 1000
        match = re.match(r'FIGURE traffic_end_ns (\S+)', line)
        if match:
            end = float(match.group(1)) * 1000
    if start is None or end is None:
        raise Fault(f'no traffic window in {path}')
    counts = collections.defaultdict(collections.Counter)
    for line in lines:
        if not line.startswith('SRAM '):
            continue
        fields = line.split()
        if len(fields) < 5 or fields[2] not in ('read', 'write'):
            raise Fault(f'unparsed line in {path}: {line}')
        name = fields[1].replace('ste_tb.dut.', '').replace('.u_access_monitor', '')
        if not start <= float(fields[3]) < end:
            continue
        counts[name][fields[2]] += 1
        if fields[2] == 'write' and fields[5] == '1':
            counts[name]['changing'] += 1
    if not counts:
        raise Fault(f'no SRAM access in the window of {path}')
    return counts, (end - start) / 1000


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--run', required=True, help='sign-off output folder of a power run')
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--period', type=float, default=8.0)
    parser.add_argument('--sram-log', help='log of the workload with the SRAM access monitor')
    parser.add_argument('--title', default='')
    arguments = parser.parse_args()
    started = time.time()

    report = json.load(open(f'{arguments.run}/report.json'))
    figures = report.get('figures', {})
    for name in ('power_mw', 'sequential_power_mw', 'clock_power_mw', 'macro_power_mw'):
        if name not in figures:
            raise Fault(f'no figure {name} in {arguments.run}/report.json')
    libraries = re.search(r'set ::so::libs \[list (.*)\]', open(f'{arguments.run}/power/power.tcl').read())
    if not libraries:
        raise Fault('no Liberty list in power.tcl')
    directions = read_directions(re.findall(r'"([^"]+)"', libraries.group(1)))
    progress(f'{len(directions)} cells read from Liberty')
    instances = read_netlist(arguments.netlist, directions)
    progress(f'{len(instances)} instances read from {arguments.netlist}')
    activity = read_activity(f'{arguments.run}/activity/activity.tcl')
    power = read_power(f'{arguments.run}/power/instances.tsv')
    progress(f'{len(activity)} pin activities, {len(power)} instance powers')
    missing = [name for name in instances if name not in power]
    if missing:
        raise Fault(f'{len(missing)} netlist instances without power, such as {missing[0]}')

    # Connect drivers and sinks
    driver = {}
    sinks = collections.defaultdict(list)
    for name, (cell, nets) in instances.items():
        for pin, pin_nets in nets.items():
            direction = directions[cell].get(pin)
            if direction is None:
                raise Fault(f'pin {pin} of {cell} not in Liberty')
            for net in pin_nets:
                if direction == 'output':
                    driver[net] = name
                else:
                    sinks[net].append((name, pin))

    def output_nets(name):
        cell, nets = instances[name]
        return [net for pin, pin_nets in nets.items() if directions[cell].get(pin) == 'output' for net in pin_nets]

    # Trace the clock trees from the clock muxes, noting the gate above each flop
    tree_of = {}
    gate_of_flop = {}
    for mux, tree in CLOCK_MUXES.items():
        if mux not in instances:
            raise Fault(f'clock mux {mux} not in the netlist')
        tree_of[mux] = tree
        work = [(net, None) for net in output_nets(mux)]
        while work:
            net, gate = work.pop()
            for sink, pin in sinks.get(net, []):
                cell = instances[sink][0]
                if FLOP_CELLS.match(cell) or cell.startswith('RM_'):
                    if pin in ('CLK', 'A_CLK', 'B_CLK') and FLOP_CELLS.match(cell):
                        gate_of_flop[sink] = gate
                    continue
                if GATE_CELLS.match(cell):
                    if pin == 'CLK':
                        tree_of[sink] = tree
                        work += [(out, sink) for out in output_nets(sink)]
                    continue
                if CLOCK_PASS.match(cell) and sink not in tree_of:
                    tree_of[sink] = tree
                    work += [(out, gate) for out in output_nets(sink)]
    progress(f'{len(tree_of)} clock tree cells, {len(gate_of_flop)} clocked flops')

    # Class of each instance
    def cell_class(name, cell):
        if cell.startswith('RM_'):
            return 'SRAMs'
        if FLOP_CELLS.match(cell):
            return 'flops'
        if GATE_CELLS.match(cell):
            return 'clock gates'
        if name in tree_of:
            return 'clock buffers'
        if DELAY_CELLS.match(cell) or name.startswith(('hold', 'sram_hold')):
            return 'hold buffers'
        if re.match(r'sg13g2_(fill|decap|antenna|tie)', cell):
            return 'physical'
        if re.match(r'sg13g2_(buf|inv)', cell):
            return 'buffers'
        return 'logic'

    # Unit of each unnamed cell: the unit that most of its loads belong to
    label = {}

    def unit_for(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in label:
                stack.pop()
                continue
            named = unit_of(current)
            if current in tree_of:
                label[current] = tree_of[current]
                stack.pop()
                continue
            cell = instances[current][0]
            if named or FLOP_CELLS.match(cell) or GATE_CELLS.match(cell) or cell.startswith('RM_'):
                label[current] = named or 'top registers'
                stack.pop()
                continue
            pending = []
            loads = []
            for net in output_nets(current):
                for sink, pin in sinks.get(net, []):
                    loads.append(sink)
                    if sink not in label:
                        pending.append(sink)
            pending = [sink for sink in pending if sink not in stack]
            if pending:
                stack += pending
                continue
            votes = collections.Counter(label.get(sink, 'outputs') for sink in loads)
            label[current] = votes.most_common(1)[0][0] if votes else 'outputs'
            stack.pop()
        return label[name]

    by_unit = collections.defaultdict(collections.Counter)
    by_class = collections.Counter()
    count_class = collections.Counter()
    for name, (cell, power_mw) in power.items():
        kind = cell_class(name, cell)
        if kind == 'physical':
            unit = 'physical cells'
        elif name in instances:
            unit = unit_for(name)
        else:
            unit = unit_of(name) or 'outputs'
        by_unit[unit][kind] += power_mw
        by_class[kind] += power_mw
        count_class[kind] += 1
    total = sum(by_class.values())
    progress(f'{total:.2f} mW over {len(power)} instances')

    out = [f'## Power breakdown {arguments.title}'.rstrip(), '',
           f'Run {arguments.run}, netlist {arguments.netlist}. Sign-off figures in mW.', '']
    group_names = ['power_mw', 'sequential_power_mw', 'clock_power_mw', 'macro_power_mw', 'combinational_power_mw',
                   'internal_power_mw', 'switching_power_mw', 'leakage_power_mw', 'ir_drop_pct', 'ir_drop_mv',
                   'workload_ns']
    out.append(table('Sign-off groups', ['figure', 'value'],
                     [(name, f'{figures[name]:.3f}') for name in group_names if name in figures]))
    classes = ['SRAMs', 'flops', 'clock gates', 'clock buffers', 'hold buffers', 'buffers', 'logic']
    rows = []
    for unit, parts in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        rows.append([unit, f'{sum(parts.values()):.2f}'] + [f'{parts[kind]:.2f}' if parts[kind] else '' for kind in classes])
    out.append(table('Power by unit and cell class, mW', ['unit', 'total'] + classes, rows))
    out.append(table('Power by cell class', ['class', 'cells', 'mW', 'share'],
                     [(kind, count_class[kind], f'{by_class[kind]:.2f}', f'{100 * by_class[kind] / total:.1f}%')
                      for kind in classes + ['physical']]))

    # Clock gating
    frequency = 1e3 / arguments.period
    gate_groups = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for name, (cell, nets) in instances.items():
        if not GATE_CELLS.match(cell):
            continue
        clock = activity.get(f'{name}.CLK')
        gated = activity.get(f'{name}.GCLK')
        if clock is None or gated is None:
            raise Fault(f'no activity on the clock pins of {name}')
        group = re.sub(r'\[\d+\]', '[*]', name.replace('.u_cell', ''))
        entry = gate_groups[group]
        entry[0] += 1
        entry[2] += gated[0] / clock[0] if clock[0] else 0.0
    flops = [name for name, (cell, nets) in instances.items() if FLOP_CELLS.match(cell)]
    for flop in flops:
        gate = gate_of_flop.get(flop)
        if gate:
            group = re.sub(r'\[\d+\]', '[*]', gate.replace('.u_cell', ''))
            gate_groups[group][1] += 1
            gate_groups[group][3] += power[flop][1]
    rows = [(group, entry[0], entry[1], f'{100 * entry[2] / entry[0]:.2f}%', f'{entry[3]:.2f}')
            for group, entry in sorted(gate_groups.items(), key=lambda item: -item[1][3])]
    gated_flops = sum(1 for flop in flops if gate_of_flop.get(flop))
    out.append(f'{gated_flops} of {len(flops)} flops sit under a clock gate. '
               f'Enabled share is the gated clock\'s toggle rate over its input clock\'s, averaged over the gates of a group.\n')
    out.append(table('Clock gate groups', ['gate group', 'gates', 'flops under it', 'enabled share', 'flop mW'], rows))

    # Ungated flops that seldom load a new value
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0])
    units = collections.defaultdict(lambda: [0, 0, 0.0, 0.0])
    for flop in flops:
        if gate_of_flop.get(flop) is not None:
            continue
        clock = activity.get(f'{flop}.CLK')
        data = activity.get(f'{flop}.Q')
        if clock is None or data is None:
            raise Fault(f'no activity on {flop}')
        if clock[0] == 0:
            continue
        share = data[0] / frequency / 1e6
        unit = unit_of(flop) or 'top'
        units[unit][0] += 1
        units[unit][2] += power[flop][1]
        if share < LOW_LOAD_SHARE:
            units[unit][1] += 1
            units[unit][3] += power[flop][1]
            register = re.sub(r'\$_\w+', '', re.sub(r'\[\d+\]', '', flop))
            registers[register][0] += 1
            registers[register][1] += share
            registers[register][2] += power[flop][1]
    rows = [(unit, entry[0], f'{entry[2]:.2f}', entry[1], f'{entry[3]:.2f}')
            for unit, entry in sorted(units.items(), key=lambda item: -item[1][3])]
    out.append(f'A flop loads a new value in the share of cycles in which its output changes. '
               f'Low means under {LOW_LOAD_SHARE:.0%} of the window\'s cycles.\n')
    out.append(table('Ungated flops by unit', ['unit', 'ungated flops', 'mW', 'low-load flops', 'low-load mW'], rows))
    rows = [(register, entry[0], f'{100 * entry[1] / entry[0]:.2f}%', f'{entry[2]:.2f}')
            for register, entry in sorted(registers.items(), key=lambda item: -item[1][2])[:30]]
    out.append(table('Ungated low-load registers, 30 largest', ['register', 'flops', 'load share', 'mW'], rows))

    # SRAM accesses
    changing = None
    if arguments.sram_log:
        changing, cycles_ns = sram_log(arguments.sram_log)
        cycles = cycles_ns / arguments.period
    rows = []
    for name, (cell, nets) in sorted(instances.items()):
        if not cell.startswith('RM_'):
            continue
        reads = activity.get(f'{name}.A_MEN')
        writes = activity.get(f'{name}.B_MEN')
        if reads is None or writes is None:
            raise Fault(f'no activity on the enables of {name}')
        row = [name.replace('.u_macro', ''), f'{reads[1]:.3f}', f'{writes[1]:.3f}']
        if changing is not None:
            counted = changing.get(name.replace('.u_macro', ''))
            if counted is None:
                raise Fault(f'{name} not in {arguments.sram_log}')
            row += [f'{counted["read"] / cycles:.3f}', f'{counted["write"] / cycles:.3f}',
                    f'{counted["changing"] / cycles:.3f}']
        row.append(f'{power[name][1]:.2f}')
        rows.append(row)
    header = ['SRAM', 'reads per cycle', 'writes per cycle']
    if changing is not None:
        header += ['reads, RTL run', 'writes, RTL run', 'changing writes, RTL run']
    out.append(table('SRAM accesses in the window', header + ['mW'], rows))
    print('\n'.join(out))
    progress(f'done in {time.time() - started:.1f} s')


if __name__ == '__main__':
    try:
        main()
    except (Fault, OSError, ValueError, KeyError) as fault:
        print(f'power-breakdown: FAIL: {fault}', file=sys.stderr)
        sys.exit(1)
