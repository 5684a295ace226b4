#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

REPAIR = re.compile(r'^(rebuffer|wire|split|load_slew|max_length)\d+$')
SEQUENTIAL = re.compile(r'^(SDF|DFF|DHL|DLL|ICG|ASYNC|tl1_bank|fake)')


def is_logic(master):
    return not SEQUENTIAL.match(master) and not master.startswith(('TAP', 'FILL', 'DECAP', 'TIE'))
LAYERS = ['M1', 'M2', 'M3', 'M4', 'M5', 'M6', 'M7']
GROUPS = [
    'texel outputs to south pins',
    'gather inputs from partitions',
    'through bus: west port to first stage',
    'through bus: between stages',
    'through bus: second stage to east port',
    'fill distribution',
    'others',
]


def fail(message):
    print(f'FAULT {message}')
    sys.exit(1)


def read_lefs(paths):
    """Pin directions and sizes of every macro; pin centres for blocks."""
    macros = {}
    for path in paths:
        macro = pin = None
        text = Path(path).read_text(errors='replace')
        for line in text.splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                macros[macro] = {'pins': {}, 'size': (0.0, 0.0), 'centres': {}}
            elif macro and words[0] == 'SIZE':
                macros[macro]['size'] = (float(words[1]), float(words[3]))
            elif macro and words[0] == 'PIN':
                pin = words[1]
            elif macro and pin and words[0] == 'DIRECTION':
                macros[macro]['pins'][pin] = words[1]
            elif macro and pin and words[0] == 'RECT' and pin not in macros[macro]['centres']:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                macros[macro]['centres'][pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif macro and pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    components = {}
    ports = {}
    nets = {}
    units = 1000.0
    section = None
    current = None
    text = open(path, errors='replace')
    buffer = ''
    for line in text:
        if line.startswith('UNITS DISTANCE MICRONS'):
            units = float(line.split()[3])
        if line.startswith('COMPONENTS'):
            section = 'components'
            continue
        if line.startswith('PINS'):
            section = 'pins'
            continue
        if line.startswith('NETS'):
            section = 'nets'
            continue
        if line.startswith('END COMPONENTS') or line.startswith('END PINS') or line.startswith('END NETS'):
            section = None
            continue
        if section is None:
            continue
        buffer += line
        if not line.rstrip().endswith(';'):
            continue
        record = buffer
        buffer = ''
        words = record.split()
        if not words or words[0] != '-':
            continue
        if section == 'components':
            name, master = unescape(words[1]), words[2]
            match = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', record)
            if match:
                components[name] = (master, int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
        elif section == 'pins':
            name = unescape(words[1])
            direction = re.search(r'\+ DIRECTION (\S+)', record)
            place = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', record)
            ports[name] = (direction.group(1) if direction else 'INPUT',
                           int(place.group(1)) / units if place else 0.0,
                           int(place.group(2)) / units if place else 0.0)
        else:
            nets[unescape(words[1])] = read_net(record, units)
    if not components or not nets:
        fail(f'{path}: no components or nets read')
    return components, ports, nets


def read_net(record, units):
    head, _, routing = record.partition('+ ROUTED')
    connections = [(unescape(a), unescape(b)) for a, b in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)
                   if not a.lstrip('-').isdigit()]
    lengths = collections.Counter()
    if routing:
        routing = re.split(r'\+ (?:SHAPE|SOURCE|USE|WEIGHT|PROPERTY)\b', routing)[0]
        for segment in re.split(r'\bNEW\b', routing):
            segment = re.sub(r'RECT \([^)]*\)', '', segment)
            segment = re.sub(r'VIRTUAL', '', segment)
            words = segment.split()
            if not words:
                continue
            layer = words[0]
            points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', segment)
            last = None
            for x, y in points:
                if last is None:
                    point = (int(x), int(y))
                else:
                    point = (last[0] if x == '*' else int(x), last[1] if y == '*' else int(y))
                    lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
                last = point
    return connections, lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lef', nargs='+', required=True)
    parser.add_argument('--rc', required=True, help="the kit's per-layer wire values (set_layer_rc lines)")
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    for path in [args.def_file, args.rc] + args.lef:
        if not Path(path).exists():
            fail(f'missing input {path}')
    macros = read_lefs(args.lef)
    components, ports, nets = read_def(args.def_file)

    # Wire values per layer as the tool reads them: kohm and fF per um
    rc = {}
    for line in Path(args.rc).read_text().splitlines():
        match = re.match(r'set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)', line)
        if match:
            rc[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)))
    if any(layer not in rc for layer in LAYERS):
        fail(f'{args.rc}: no wire values for every layer of M1 to M7')

    def direction(cell, pin):
        if cell == 'PIN':
            return 'OUTPUT' if ports[pin][0] == 'INPUT' else 'INPUT'
        master = components.get(cell, (None,))[0]
        if master not in macros:
            fail(f'{cell}: master {master} is in no LEF')
        value = macros[master]['pins'].get(pin)
        if value is None:
            fail(f'{cell}/{pin}: no such pin in {master}')
        return value

    def location(cell, pin):
        if cell == 'PIN':
            return ports[pin][1], ports[pin][2]
        master, x, y, orient = components[cell]
        centre = macros[master]['centres'].get(pin)
        if centre is None:
            return x, y
        width, height = macros[master]['size']
        px, py = centre
        if orient in ('MX', 'FS'):
            py = height - py
        elif orient in ('MY', 'FN'):
            px = width - px
        elif orient in ('R180', 'S'):
            px, py = width - px, height - py
        return x + px, y + py

    def unit(cell, pin):
        if cell == 'PIN':
            return 'port'
        match = re.match(r'(u_bank\d+)$', cell)
        if match:
            return 'partition'
        match = re.match(r'(u_[A-Za-z0-9_]+)\.', cell)
        return match.group(1) if match else 'own'

    # Drivers and loads of each net that a repair buffer is on
    repair = {name for name in components if REPAIR.match(name)}
    if not repair:
        fail('no repair buffers in the DEF')
    driver_of = {}
    loads_of = {}
    input_net = {}
    output_net = {}
    for net, (connections, _) in nets.items():
        if not any(cell in repair for cell, _ in connections):
            continue
        drivers = [c for c in connections if direction(*c) == 'OUTPUT']
        if len(drivers) != 1:
            fail(f'net {net} has {len(drivers)} drivers')
        driver_of[net] = drivers[0]
        loads_of[net] = [c for c in connections if c not in drivers]
        for cell, pin in connections:
            if cell in repair:
                (output_net if drivers[0][0] == cell else input_net)[cell] = net

    # Every net's driver and loads, and each logic cell's nets, so that a chain
    # is named by the registers, ports and partitions behind its two ends
    all_driver = {}
    all_loads = {}
    cell_inputs = collections.defaultdict(list)
    cell_output = {}
    for net, (connections, _) in nets.items():
        for connection in connections:
            cell = connection[0]
            is_output = direction(*connection) == 'OUTPUT'
            if is_output:
                all_driver[net] = connection
            else:
                all_loads.setdefault(net, []).append(connection)
            if cell == 'PIN' or not is_logic(components[cell][0]):
                continue
            if is_output:
                cell_output[cell] = net
            else:
                cell_inputs[cell].append(net)

    def cone(connections, forward):
        found = set()
        queue = list(connections)
        seen = set()
        while queue and len(seen) < 2000:
            connection = queue.pop()
            cell = connection[0]
            if cell in seen:
                continue
            seen.add(cell)
            if cell != 'PIN' and cell in cell_output:
                if forward:
                    queue.extend(all_loads.get(cell_output[cell], []))
                else:
                    queue.extend(all_driver[net] for net in cell_inputs[cell] if net in all_driver)
            else:
                found.add(connection)
        return found

    # Chains: repair buffers joined through the nets they share
    parent = {name: name for name in repair}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for net, (connections, _) in nets.items():
        members = [cell for cell, _ in connections if cell in repair]
        for member in members[1:]:
            parent[root(member)] = root(members[0])
    chains = collections.defaultdict(list)
    for name in repair:
        chains[root(name)].append(name)

    rows = []
    for members in chains.values():
        member_set = set(members)
        chain_nets = {input_net[m] for m in members} | {output_net[m] for m in members if m in output_net}
        sources = [driver_of[n] for n in chain_nets if driver_of[n][0] not in member_set]
        if len(sources) != 1:
            fail(f'chain of {members[0]} has {len(sources)} sources')
        source = sources[0]
        loads = [load for n in chain_nets for load in loads_of[n] if load[0] not in member_set]

        # Buffers in series from the source to each load, and the path's hops
        depth = {}
        hops = {}
        start_net = [n for n in chain_nets if driver_of[n] == source][0]
        frontier = [(start_net, 0, [location(*source)])]
        far_load, far_depth, far_path = None, 0, []
        while frontier:
            net, level, path = frontier.pop()
            for cell, pin in loads_of[net]:
                point = location(cell, pin)
                if cell in member_set and cell in output_net:
                    depth[cell] = level + 1
                    frontier.append((output_net[cell], level + 1, path + [point]))
                elif cell not in member_set:
                    hops_path = path + [point]
                    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(hops_path, hops_path[1:]))
                    if far_load is None or level > far_depth or (level == far_depth and length > hops.get('far', 0)):
                        far_load, far_depth, far_path = (cell, pin), level, hops_path
                        hops['far'] = length
        lengths = collections.Counter()
        for net in chain_nets:
            lengths.update(nets[net][1])
        total = sum(lengths.values())
        sx, sy = location(*source)
        reach = max((abs(location(*load)[0] - sx) + abs(location(*load)[1] - sy) for load in loads), default=0.0)
        path_length = hops.get('far', 0.0)
        spacing = path_length / (far_depth + 1) if far_path else 0.0
        starts = cone([source], False)
        ends = cone(loads, True)
        source_units = collections.Counter(unit(*start) for start in starts)
        load_units = collections.Counter(unit(*load) for load in ends)
        source_ports = [pin for cell, pin in starts if cell == 'PIN']
        load_ports = [pin for cell, pin in ends if cell == 'PIN']
        source_unit = '+'.join(sorted(source_units)) if len(source_units) < 4 else f'{len(source_units)} units'
        origin = sorted(starts)[0] if len(starts) == 1 else source

        if len(ends) > 64:
            group = 'others'
        elif any(name.startswith('quad_out') for name in load_ports):
            group = 'texel outputs to south pins'
        elif 'partition' in source_units and 'u_gather' in load_units:
            group = 'gather inputs from partitions'
        elif any(name.startswith('ldst_in') for name in source_ports):
            group = 'through bus: west port to first stage'
        elif 'u_ldst_west' in source_units and 'u_ldst_east' in load_units:
            group = 'through bus: between stages'
        elif 'u_ldst_east' in source_units and any(name.startswith('ldst_out') for name in load_ports):
            group = 'through bus: second stage to east port'
        elif 'u_fill_dist' in source_units:
            group = 'fill distribution'
        else:
            group = 'others'
        masters = collections.Counter(components[m][0] for m in members)
        kinds = collections.Counter(REPAIR.match(m).group(1) for m in members)
        rows.append({
            'group': group, 'source': '/'.join(origin), 'source_unit': source_unit,
            'load_units': '+'.join(sorted(load_units)) if len(load_units) < 4 else f'{len(load_units)} units',
            'loads': len(ends), 'buffers': len(members),
            'depth': far_depth, 'length': total, 'reach': reach, 'path': path_length, 'spacing': spacing,
            'layers': lengths, 'masters': masters, 'kinds': kinds,
        })

    # Tables
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / 'chains.csv', 'w') as handle:
        handle.write('group,source,source_unit,load_units,loads,buffers,in_series,wire_um,reach_um,path_um,spacing_um,'
                     + ','.join(f'{layer}_um' for layer in LAYERS) + ',cells\n')
        for row in sorted(rows, key=lambda r: (GROUPS.index(r['group']), -r['buffers'])):
            handle.write(','.join([row['group'], row['source'], row['source_unit'], row['load_units'], str(row['loads']),
                                   str(row['buffers']), str(row['depth']), f"{row['length']:.1f}", f"{row['reach']:.1f}",
                                   f"{row['path']:.1f}", f"{row['spacing']:.1f}"]
                                  + [f"{row['layers'].get(layer, 0.0):.1f}" for layer in LAYERS]
                                  + [' '.join(f'{m}:{n}' for m, n in row['masters'].most_common())]) + '\n')

    def mean(values):
        values = list(values)
        return sum(values) / len(values) if values else 0.0

    lines = []
    total_buffers = sum(row['buffers'] for row in rows)
    lines.append(f'repair buffers {total_buffers} in {len(rows)} chains, from {args.def_file}')
    lines.append('lengths in um; in series = most buffers between the source and a load; spacing = that path\'s '
                 'pin-to-pin distance over its hops; reach = farthest load from the source')
    lines.append('')
    lines.append(f"{'group':40s} {'chains':>6s} {'buffers':>7s} {'per':>5s} {'series':>6s} {'wire':>7s} {'reach':>7s} "
                 f"{'spacing':>7s} " + ' '.join(f'{layer:>5s}' for layer in LAYERS))
    for group in GROUPS:
        members = [row for row in rows if row['group'] == group]
        if not members:
            lines.append(f'{group:40s} {0:6d}')
            continue
        layers = collections.Counter()
        for row in members:
            layers.update(row['layers'])
        wire = sum(layers.values())
        shares = ' '.join(f"{100 * layers.get(layer, 0.0) / max(wire, 1e-9):5.1f}" for layer in LAYERS)
        lines.append(f"{group:40s} {len(members):6d} {sum(r['buffers'] for r in members):7d} "
                     f"{mean(r['buffers'] for r in members):5.1f} {mean(r['depth'] for r in members):6.1f} "
                     f"{mean(r['length'] for r in members):7.1f} {mean(r['reach'] for r in members):7.1f} "
                     f"{mean(r['spacing'] for r in members if r['spacing']):7.1f} {shares}")
    lines.append('')
    lines.append('layer shares are percent of the group\'s wire length; figures per chain are means')
    lines.append('')
    lines.append('CELLS AND KINDS BY GROUP')
    for group in GROUPS:
        members = [row for row in rows if row['group'] == group]
        masters = collections.Counter()
        kinds = collections.Counter()
        for row in members:
            masters.update(row['masters'])
            kinds.update(row['kinds'])
        lines.append(f"{group}: {' '.join(f'{k}:{n}' for k, n in kinds.most_common())}")
        lines.append(f"    {' '.join(f'{m}:{n}' for m, n in masters.most_common())}")
    lines.append('')
    lines.append('LONGEST CHAINS BY GROUP (buffers in series, wire, reach, layers)')
    for group in GROUPS:
        members = sorted((row for row in rows if row['group'] == group), key=lambda r: -r['depth'])[:5]
        for row in members:
            layers = ' '.join(f"{layer}:{row['layers'][layer]:.0f}" for layer in LAYERS if row['layers'].get(layer))
            lines.append(f"{group:40s} {row['source'][-48:]:48s} -> {row['load_units']:24s} {row['buffers']:3d} "
                         f"{row['depth']:3d} {row['length']:8.1f} {row['reach']:8.1f}  {layers}")
    lines.append('')
    lines.append('OTHERS BY SOURCE AND LOAD UNITS (chains, buffers)')
    others = collections.Counter()
    other_buffers = collections.Counter()
    for row in rows:
        if row['group'] == 'others':
            key = f"{row['source_unit']} -> {row['load_units']}"
            others[key] += 1
            other_buffers[key] += row['buffers']
    for key, count in other_buffers.most_common(20):
        lines.append(f'{key:60s} {others[key]:6d} {count:7d}')
    lines.append('')
    lines.append('WIRE VALUES PER LAYER (ohm/um, fF/um, and the RC of 100 um in ps)')
    for layer in LAYERS:
        resistance, capacitance = rc[layer]
        lines.append(f'{layer}  {resistance:6.1f}  {capacitance:6.3f}  {resistance * 100 * capacitance * 100 * 1e-3:6.1f}')
    (out / 'chains.txt').write_text('\n'.join(lines) + '\n')
    print('\n'.join(lines[:14]))
    print(f'repair chains: {len(rows)} chains, {total_buffers} buffers, in {out}')


if __name__ == '__main__':
    main()
