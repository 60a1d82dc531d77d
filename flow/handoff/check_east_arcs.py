import argparse
import os
import re
import sys
import tomllib

# The port groups are the Liberty check's own. Importing them must leave no
# bytecode folder in the checkout.
sys.dont_write_bytecode = True
from compare_views import GROUPS, rtl_ports

# Clock pin of the east port in each mode. The slow views' latest east output
# is held to the specification's output valid time after the edge at that pin.
EAST_CLOCK = {'full': 'pcie_gen5_clk', 'half': 'pcie_gen4_clk', 'shift': 'scan_clk'}
OUTPUT_LIMIT = {'full_slow': 320.0, 'half_slow': 640.0}
HOLD_LIMIT = 0.0

# SHIFT counts every budget from a register inside the block, so an east
# input may need hold from the scan clock pin there. Its figures are printed
# but not judged.
HOLD_MODES = ('full', 'half')

EAST_GROUPS = ('east_request', 'east_completion')
TRANSITIONS = ('input_net_transition', 'related_pin_transition', 'constrained_pin_transition')


class ParseError(Exception):
    pass


# LIBERTY
# Every statement must be a group, a simple or complex attribute, or the end
# of a group. Anything else stops the view's check, so that no figure is
# taken from a file that was only partly understood.
def statements(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    pending = ''
    start = 0
    for number, line in enumerate(text.split('\n'), 1):
        if not pending:
            start = number
        if line.rstrip().endswith('\\'):
            pending += line.rstrip()[:-1] + ' '
            continue
        line = (pending + line).strip()
        pending = ''
        if line:
            yield start, line
    if pending:
        raise ParseError(f'line {start}: continued past the end of the file')


def numbers(arguments, number):
    if not re.fullmatch(r'\s*"[^"]*"(\s*,\s*"[^"]*")*\s*', arguments):
        raise ParseError(f'line {number}: not a list of quoted numbers: {arguments[:60]}')
    rows = []
    for row in re.findall(r'"([^"]*)"', arguments):
        try:
            rows.append([float(word) for word in row.split(',')])
        except ValueError:
            raise ParseError(f'line {number}: not a number in "{row[:60]}"')
    return rows


def read_view(path):
    root = {'kind': 'file', 'name': '', 'attributes': {}, 'children': []}
    stack = [root]
    for number, line in statements(path):
        group = re.fullmatch(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', line)
        simple = re.fullmatch(r'(\w+)\s*:\s*(.*?)\s*;', line)
        complex_ = re.fullmatch(r'(\w+)\s*\((.*)\)\s*;', line)
        if group:
            node = {'kind': group.group(1), 'name': group.group(2), 'attributes': {}, 'children': [], 'line': number}
            stack[-1]['children'].append(node)
            stack.append(node)
        elif line == '}':
            if len(stack) == 1:
                raise ParseError(f'line {number}: closes no group')
            stack.pop()
        elif simple:
            stack[-1]['attributes'][simple.group(1)] = (simple.group(2).strip('"'), number)
        elif complex_:
            stack[-1]['attributes'][complex_.group(1)] = (complex_.group(2), number)
        else:
            raise ParseError(f'line {number}: not understood: {line[:80]}')
    if len(stack) != 1:
        raise ParseError(f'group {stack[-1]["kind"]} from line {stack[-1]["line"]} is never closed')
    return root


def children(node, kind):
    return [child for child in node['children'] if child['kind'] == kind]


def templates(library):
    found = {}
    for template in children(library, 'lu_table_template'):
        variables = []
        indices = []
        for axis in (1, 2, 3):
            if f'variable_{axis}' not in template['attributes']:
                break
            variables.append(template['attributes'][f'variable_{axis}'][0])
            text, number = template['attributes'].get(f'index_{axis}', ('', template['line']))
            indices.append(numbers(text, number)[0] if text else None)
        found[template['name']] = (variables, indices)
    return found


# A table's indices are its own where it gives them, else its template's.
def table(node, known):
    if node['name'] == 'scalar':
        variables, indices = [], []
    elif node['name'] in known:
        variables, indices = known[node['name']]
        indices = list(indices)
    else:
        raise ParseError(f'line {node["line"]}: unknown template {node["name"]}')
    for axis in range(len(variables)):
        if f'index_{axis + 1}' in node['attributes']:
            text, number = node['attributes'][f'index_{axis + 1}']
            indices[axis] = numbers(text, number)[0]
        if indices[axis] is None:
            raise ParseError(f'line {node["line"]}: no index_{axis + 1} for {node["kind"]}')
    if 'values' not in node['attributes']:
        raise ParseError(f'line {node["line"]}: {node["kind"]} has no values')
    values = numbers(*node['attributes']['values'])
    shape = [len(index) for index in indices]
    if len(shape) > 2:
        raise ParseError(f'line {node["line"]}: {len(shape)}-dimensional {node["kind"]}')
    expected = [1, shape[0]] if len(shape) == 1 else ([1, 1] if not shape else shape)
    if len(values) != expected[0] or any(len(row) != expected[1] for row in values):
        raise ParseError(f'line {node["line"]}: {node["kind"]} values do not fit its indices {shape}')
    return variables, indices, values


def pins(cell):
    found = {}
    for node in cell['children']:
        members = children(node, 'pin') if node['kind'] == 'bus' else [node] if node['kind'] == 'pin' else []
        for pin in members:
            direction = pin['attributes'].get('direction', node['attributes'].get('direction', ('', 0)))[0]
            capacitance, number = pin['attributes'].get('capacitance', ('0', pin['line']))
            try:
                capacitance = float(capacitance)
            except ValueError:
                raise ParseError(f'line {number}: capacitance {capacitance} is not a number')
            found[pin['name']] = {'direction': direction, 'capacitance': capacitance, 'timing': children(pin, 'timing')}
    return found


# LOOKUP
# Linear along each axis, and straight on past the ends, as the timer reads
# a table.
def between(index, point):
    if len(index) == 1:
        return 0, 0, 0.0
    low = 0
    while low < len(index) - 2 and point > index[low + 1]:
        low += 1
    return low, low + 1, (point - index[low]) / (index[low + 1] - index[low])


def look_up(variables, indices, values, load):
    points = []
    for variable in variables:
        if variable in TRANSITIONS:
            points.append(0.0)
        elif variable == 'total_output_net_capacitance':
            points.append(load)
        else:
            raise ParseError(f'table variable {variable} has no value at the check point')
    if not variables:
        return values[0][0]
    if len(variables) == 1:
        low, high, part = between(indices[0], points[0])
        row = values[0]
        return row[low] + part * (row[high] - row[low])
    low, high, part = between(indices[0], points[0])
    row = [values[low][column] + part * (values[high][column] - values[low][column]) for column in range(len(indices[1]))]
    low, high, part = between(indices[1], points[1])
    return row[low] + part * (row[high] - row[low])


# PORTS
def east_ports(path):
    prefixes = tuple(prefix for group, names in GROUPS if group in EAST_GROUPS for prefix in names)
    found = {'input': [], 'output': []}
    for direction, msb, lsb, name in rtl_ports(path):
        if not name.startswith(prefixes):
            continue
        if msb:
            found[direction] += [f'{name}[{bit}]' for bit in range(int(msb), int(lsb) - 1, -1)]
        else:
            found[direction].append(name)
    return found


def unread_inputs(path):
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    return {name for allowed in config.get('allow', []) if allowed.get('what') == 'unread_input'
            for name in allowed.get('names', [])}


def output_load(path):
    loads = re.findall(r'^set_load\s+(\S+)\s+\[all_outputs\]', open(path).read(), re.M)
    if len(loads) != 1:
        sys.exit(f'{path}: expected one set_load on all outputs, found {len(loads)}')
    return float(loads[0])


def arcs(pin, clock, kind):
    for arc in pin['timing']:
        attributes = arc['attributes']
        if attributes.get('related_pin', ('',))[0] == clock and attributes.get('timing_type', ('',))[0] == kind:
            yield arc


# FIGURES
# Clock to output is read at the block's own port conditions: the output
# load of the constraints and an ideal edge at the clock pin, as the views
# were written. The timer adds the view pin's own capacitance to the load,
# and so does the check. Hold is judged over the whole table, since the top
# may drive the clock and the inputs with any transition that the views allow.
def figures(name, path, ports, unread, load):
    mode = name.split('_')[0]
    clock = EAST_CLOCK[mode]
    library = read_view(path)
    libraries = children(library, 'library')
    if len(libraries) != 1:
        raise ParseError(f'{len(libraries)} library groups')
    cells = [cell for cell in children(libraries[0], 'cell') if cell['name'] == 'dundalk_dma']
    if len(cells) != 1:
        raise ParseError('no cell dundalk_dma')
    known = templates(libraries[0])
    view_pins = pins(cells[0])
    problems = {'out max': [], 'hold': []}
    if view_pins.get(clock, {}).get('direction') != 'input':
        raise ParseError(f'no input pin {clock}')

    outputs = []
    for port in ports['output']:
        if port not in view_pins:
            problems['out max'].append(f'no pin {port}')
            continue
        delays = []
        for arc in arcs(view_pins[port], clock, 'rising_edge'):
            for node in arc['children']:
                if node['kind'] in ('cell_rise', 'cell_fall'):
                    delays.append(look_up(*table(node, known), load + view_pins[port]['capacitance']))
        if delays:
            outputs.append((max(delays), port))
        else:
            problems['out max'].append(f'no rising_edge arc from {clock} to {port}')

    holds = []
    skipped = 0
    for port in ports['input']:
        if port not in view_pins:
            problems['hold'].append(f'no pin {port}')
            continue
        values = []
        for arc in arcs(view_pins[port], clock, 'hold_rising'):
            for node in arc['children']:
                if node['kind'] in ('rise_constraint', 'fall_constraint'):
                    values += [value for row in table(node, known)[2] for value in row]
        if values:
            holds.append((max(values), port))
        elif port in unread or port.split('[')[0] in unread:
            skipped += 1
        else:
            problems['hold'].append(f'no hold_rising arc from {port} to {clock}')
    return clock, outputs, holds, skipped, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--rtl', required=True, help='the RTL top, for the east ports')
    parser.add_argument('--signoff', required=True, help='sign-off configuration, for the unread inputs')
    parser.add_argument('--sdc', required=True, help='constraints with the output load')
    parser.add_argument('--view', nargs=2, action='append', required=True, metavar=('NAME', 'LIB'))
    args = parser.parse_args()
    ports = east_ports(args.rtl)
    unread = unread_inputs(args.signoff)
    load = output_load(args.sdc)

    failures = []
    judged = 0
    for name, path in args.view:
        if name.split('_')[0] not in EAST_CLOCK or name.split('_')[-1] not in ('slow', 'fast'):
            failures.append(name)
            print(f'EAST {name} FAIL: not a view name of a mode and corner')
            continue
        if not os.path.exists(path):
            failures.append(name)
            print(f'EAST {name} FAIL: no view at {path}')
            continue
        try:
            clock, outputs, holds, skipped, problems = figures(name, path, ports, unread, load)
        except ParseError as error:
            failures.append(name)
            print(f'EAST {name} FAIL: {path}: {error}')
            continue

        hold_limit = HOLD_LIMIT if name.split('_')[0] in HOLD_MODES else None
        rows = [('out max', outputs, OUTPUT_LIMIT.get(name), f'{len(outputs)} outputs'),
                ('hold', holds, hold_limit, f'{len(holds)} inputs, {skipped} unread')]
        for figure, found, limit, counted in rows:
            value, port = max(found) if found else (None, '-')
            if problems[figure] or value is None or (limit is not None and value > limit):
                verdict = 'FAIL'
                failures.append(f'{name} {figure}')
            else:
                verdict = 'PASS' if limit is not None else 'not judged'
            judged += limit is not None
            text = f'{value:8.2f}' if value is not None else f'{"-":>8}'
            limit_text = f'limit {limit:g}' if limit is not None else ''
            print(f'EAST {name:<10} {figure:<7} {clock:<13} {text} ps  {port:<20} {limit_text:<9}  {counted:<22} {verdict}')
            for problem in problems[figure][:10]:
                print(f'EAST {name} {figure} FAIL: {problem}')
            if len(problems[figure]) > 10:
                print(f'EAST {name} {figure} FAIL: {len(problems[figure]) - 10} more')

    print(f'Clock to output with an ideal clock edge and {load:g} fF besides the pin\'s own capacitance, hold as the worst')
    print('of the whole table. Figures in ps, without derates.')
    if failures:
        print(f'EAST ARC CHECK FAIL: {"; ".join(failures)}')
        return 1
    print(f'EAST ARC CHECK PASS: {judged} figures of {len(args.view)} views within their limits')
    return 0


if __name__ == '__main__':
    sys.exit(main())
