#!/usr/bin/env python3
"""Port timing of a block model against the block's own timing"""

import argparse
import bisect
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S).replace('\\\n', ' ')
    tokens = TOKEN.findall(text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_group(kind, args):
        nonlocal position
        group = Group(kind, args)
        while tokens[position] != '}':
            name = tokens[position]
            position += 1
            if tokens[position] == ':':
                group.attributes[name] = value(tokens[position + 1])
                position += 3 if tokens[position + 2] == ';' else 2
                continue
            if tokens[position] != '(':
                raise ValueError(f'unexpected {tokens[position]} after {name}')
            position += 1
            items = []
            while tokens[position] != ')':
                if tokens[position] != ',':
                    items.append(value(tokens[position]))
                position += 1
            position += 1
            if tokens[position] == '{':
                position += 1
                group.groups.append(parse_group(name, items))
            else:
                group.attributes[name] = items
                if tokens[position] == ';':
                    position += 1
        position += 1
        return group

    name = tokens[0]
    args = [value(tokens[2])]
    position = 5
    return parse_group(name, args)


def numbers(items):
    return [[float(field) for field in item.split(',')] for item in items]


def interpolate(axis, point):
    """Index and weight for a linear lookup, extrapolating past the ends"""
    if len(axis) == 1:
        return 0, 0.0
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    return index, (point - axis[index]) / (axis[index + 1] - axis[index])


def lookup(table, templates, variables):
    template = templates[table.args[0]]
    values = numbers(table.attributes['values'])
    axes = []
    for number in (1, 2):
        variable = template.attributes.get(f'variable_{number}')
        if variable is None:
            break
        index = table.attributes.get(f'index_{number}', template.attributes.get(f'index_{number}'))
        axes.append((numbers(index)[0], variables[variable]))
    if len(axes) == 1:
        row = values[0] if len(values) == 1 else [line[0] for line in values]
        axis, point = axes[0]
        index, weight = interpolate(axis, point)
        return row[index] + weight * (row[index + 1] - row[index]) if len(axis) > 1 else row[0]
    (axis_1, point_1), (axis_2, point_2) = axes
    i, u = interpolate(axis_1, point_1)
    j, v = interpolate(axis_2, point_2)
    corner = lambda a, b: values[min(a, len(axis_1) - 1)][min(b, len(axis_2) - 1)]
    return ((1 - u) * (1 - v) * corner(i, j) + u * (1 - v) * corner(i + 1, j)
            + (1 - u) * v * corner(i, j + 1) + u * v * corner(i + 1, j + 1))


def read_model(path, loads, scale_port, scale):
    library = parse_liberty(open(path).read())
    templates = {group.args[0]: group for group in library.find('lu_table_template')}
    cells = library.find('cell')
    if len(cells) != 1:
        sys.exit(f'port timing: {path} holds {len(cells)} cells, not one')
    pins = []
    for group in cells[0].groups:
        if group.kind == 'pin':
            pins.append(group)
        elif group.kind == 'bus':
            pins.extend(group.find('pin'))

    # Evaluate each arc where the block's own timing was run: ideal edges at the ports
    # and each output's own pin load plus its load from the constraints
    model = {}
    scaled = None
    for pin in pins:
        name = pin.args[0]
        load = float(pin.attributes.get('capacitance', 0)) + loads.get(name, 0.0)
        variables = {'related_pin_transition': 0.0, 'constrained_pin_transition': 0.0,
                     'input_net_transition': 0.0, 'total_output_net_capacitance': load}
        for timing in pin.find('timing'):
            kind = timing.attributes.get('timing_type', 'combinational')
            early = 'sdf_cond' in timing.attributes
            if kind.startswith('setup'):
                key, tables, pick = 'setup', ('rise_constraint', 'fall_constraint'), max
            elif kind.startswith('hold'):
                key, tables, pick = 'hold', ('rise_constraint', 'fall_constraint'), max
            elif kind in ('rising_edge', 'falling_edge'):
                key, tables, pick = ('early' if early else 'late'), ('cell_rise', 'cell_fall'), (min if early else max)
            else:
                continue
            found = [lookup(table, templates, variables) for table in timing.groups if table.kind in tables]
            if not found:
                continue
            value = pick(found)
            if scale_port == name and key == 'late' and scaled is None:
                value *= scale
                scaled = (name, key)
            entry = (timing.attributes.get('related_pin'), value)
            previous = model.get((name, key))
            if previous is None or (value > previous[1] if pick is max else value < previous[1]):
                model[(name, key)] = entry
    if scale_port and scaled is None:
        sys.exit(f'port timing: no late arc of {scale_port} to scale')
    return model, len(pins)


def read_constraints(path):
    """Output loads and the design-wide cell derates"""
    loads = {}
    derates = {'late': 1.0, 'early': 1.0}
    for line in open(path):
        match = re.match(r'\s*set_load\s+-pin_load\s+(\S+)\s+(.*)', line)
        if match:
            for port in re.findall(r'get_ports \{([^}]*)\}', match.group(2)):
                loads[port] = float(match.group(1))
        match = re.match(r'\s*set_timing_derate\s+((?:-\S+\s+)*)(\S+)\s*$', line)
        if match and '-net_delay' not in match.group(1):
            for side in ('late', 'early'):
                if f'-{side}' in match.group(1):
                    derates[side] = float(match.group(2))
    return loads, derates


def read_report(path):
    """Worst late and early path of each port, from report_checks per port"""
    sta = {}
    blocks = re.split(r'^port (\S+) (input|output) (max|min)\n', open(path).read(), flags=re.M)
    for at in range(1, len(blocks), 4):
        name, direction, delay, text = blocks[at:at + 4]
        if 'No paths found' in text:
            sta[(name, delay)] = ('none', None, None)
            continue
        if re.search(r'^\s*\S+\s+\S+\s+(max_delay|min_delay)\s*$', text, flags=re.M):
            sta[(name, delay)] = ('exception', None, None)
            continue
        edges = re.findall(r'^\s*(\S+)\s+(\S+)\s+clock (\S+) \((rise|fall) edge\)', text, flags=re.M)
        arrival = float(re.search(r'^\s*(\S+)\s+data arrival time', text, flags=re.M).group(1))
        required = float(re.search(r'^\s*(\S+)\s+data required time', text, flags=re.M).group(1))
        external = re.search(r'^\s*(\S+)\s+\S+\s+\S+ input external delay', text, flags=re.M)
        external = float(external.group(1)) if external else 0.0
        launch, capture = float(edges[0][1]), float(edges[-1][1])
        clock = edges[-1][2]
        if direction == 'input':
            path_delay = arrival - launch - external
            window = required - capture
            value = path_delay - window if delay == 'max' else window - path_delay
        else:
            value = arrival - launch
        sta[(name, delay)] = ('clock', clock, value)
    return sta


def main():
    parser = argparse.ArgumentParser(description='Compare a block model with the block\'s port timing')
    parser.add_argument('--lib', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--sdc', required=True)
    parser.add_argument('--tolerance-ps', type=float, default=5.0)
    parser.add_argument('--tolerance-pct', type=float, default=2.0)
    parser.add_argument('--scale-arc', type=float, default=None,
                        help='scale the late arc of one output in the model, to see the check fail')
    parser.add_argument('--scale-port', default='m_axis_tdata[0]')
    args = parser.parse_args()

    print(f'port timing: reading {args.lib} and {args.report}')
    loads, derates = read_constraints(args.sdc)
    scale_port = args.scale_port if args.scale_arc else None
    model, pin_count = read_model(args.lib, loads, scale_port, args.scale_arc or 1.0)
    sta = read_report(args.report)
    if not sta:
        sys.exit(f'port timing: no port in {args.report}')
    if scale_port:
        print(f'port timing: the late arc of {scale_port} is scaled by {args.scale_arc}')

    # Pair each clocked port path with the model's arc of the same kind
    # The model's clock-to-output arcs are written without the OCV derate, which the top
    # applies to them as to its own cells, so they are derated here the same way. Its
    # setup and hold values already hold the derated paths inside the block.
    # The model is tabled over slew and load and written to 0.01 ps, and its output tables
    # start at the pin's own load, so a lookup at the constraint's load interpolates between
    # points about 10 fF apart. 5 ps or 2% covers that and is still far below the cost of a
    # wrong arc, such as a missing clock latency or uncertainty (25 ps and more).
    compared = 0
    skipped = []
    failures = []
    worst = (0.0, None)
    for (name, delay), (kind, clock, value) in sorted(sta.items()):
        if kind != 'clock':
            skipped.append(f'{name} {delay} ({kind})')
            continue
        if (name, 'late') in model or (name, 'early') in model:
            key = 'late' if delay == 'max' else 'early'
        else:
            key = 'setup' if delay == 'max' else 'hold'
        if (name, key) not in model:
            failures.append(f'{name} {key}: the block is timed ({value:.2f} ps) but the model has no arc')
            continue
        related, expected = model[(name, key)]
        if key in derates:
            expected *= derates[key]
        difference = expected - value
        allowed = max(args.tolerance_ps, args.tolerance_pct / 100 * abs(value))
        compared += 1
        if abs(difference) > abs(worst[0]):
            worst = (difference, f'{name} {key}')
        if abs(difference) > allowed:
            failures.append(f'{name} {key} from {related}: model {expected:.2f} ps, block {value:.2f} ps, '
                            f'{difference:+.2f} ps against {allowed:.2f} allowed')

    print(f'port timing: derates {derates["late"]} late and {derates["early"]} early on clock-to-output arcs')
    print(f'port timing: {pin_count} pins in the model, {compared} arcs compared, '
          f'{len(skipped)} port paths not compared (exceptions or unconstrained)')
    if skipped:
        print(f'port timing: not compared: {", ".join(skipped[:8])}{" and more" if len(skipped) > 8 else ""}')
    print(f'port timing: worst difference {worst[0]:+.2f} ps at {worst[1]}')
    for failure in failures[:20]:
        print(f'port timing: FAIL {failure}')
    if failures or compared == 0:
        print(f'port timing: FAIL, {len(failures)} arcs outside {args.tolerance_ps} ps or {args.tolerance_pct}%')
        sys.exit(1)
    print(f'port timing: PASS within {args.tolerance_ps} ps or {args.tolerance_pct}%')


if __name__ == '__main__':
    main()
