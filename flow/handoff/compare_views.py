import argparse
import re
import sys

TOLERANCE = 5.0
FIGURES = ('setup', 'hold', 'clock_to_out_max', 'clock_to_out_min')
FIGURE_HEADS = ('setup', 'hold', 'out max', 'out min')

# Port groups by name prefix, in the order of the RTL's port sections.
GROUPS = (
    ('east_request', ('pcie_rq_',)),
    ('east_completion', ('pcie_cpl_',)),
    ('west_detector', ('det_',)),
    ('south_apb', ('apb_', 'irq')),
    ('scan', ('scan_',)),
)


def rtl_ports(path):
    text = open(path).read()
    header = text[text.index('module dundalk_dma'):]
    header = header[:header.index(');')]
    return re.findall(r'^\s*(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)', header, re.M)


# Clocks and resets are left out: the resets are bounded by set_max_delay
# alone. So are scan_mode and scan_en, which case analysis holds in every mode.
def port_group(name):
    if name.endswith(('_clk', '_rst_n')) or name in ('scan_mode', 'scan_en'):
        return None
    for group, prefixes in GROUPS:
        if name.startswith(prefixes):
            return group
    sys.exit(f'port {name} of the RTL top belongs to no group')


def write_ports(args):
    ports = rtl_ports(args.rtl)
    members = {group: [] for group, _ in GROUPS}
    for _, _, _, name in ports:
        group = port_group(name)
        if group:
            members[group].append(name)
    with open(args.groups, 'w') as out:
        out.write('set port_groups {\n')
        for group, _ in GROUPS:
            out.write(f'    {group} {{{" ".join(members[group])}}}\n')
        out.write('}\n')
    names = [name for _, _, _, name in ports]
    with open(args.netlist, 'w') as out:
        out.write(f'module dundalk_dma_top ({", ".join(names)});\n')
        for direction, msb, lsb, name in ports:
            width = f'[{msb}:{lsb}] ' if msb else ''
            out.write(f'  {direction} {width}{name};\n')
        connections = ', '.join(f'.{name}({name})' for name in names)
        out.write(f'  dundalk_dma u_block ({connections});\nendmodule\n')


# Early and late arrival of each clock's rising edge at each reference pin.
def references(log):
    found = {}
    pin = None
    for line in open(log):
        match = re.match(r'REFERENCE (\S+)', line)
        if match:
            pin = match.group(1)
            continue
        if line.startswith('REFERENCES END'):
            break
        match = re.match(r'\((\S+) \^\) r ([-\d.]+):([-\d.]+)', line)
        if pin and match:
            found[(pin, match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return found


# The flat run's constraints, less what names cells and pins inside the block.
# A budget against a reference pin becomes a plain delay: input delays add the
# pin's late arrival (setup) or early arrival (hold), output delays take off
# the early (setup) or late (hold) arrival, as flat timing counts them.
# The views carry their delays without derates, and their checks with them,
# so the mode's overall derates stay and apply to the view's delays.
KEPT = ('create_clock', 'set_clock_uncertainty', 'set_propagated_clock', 'set_load', 'set_case_analysis',
        'set_input_delay', 'set_output_delay', 'set_timing_derate',
        'set_max_delay', 'set_min_delay', 'set_false_path', 'set_multicycle_path')


def write_constraints(args):
    arrivals = references(args.flat_log)
    text = open(args.flat_sdc).read().replace('\\\n', ' ')
    kept = []
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] not in KEPT:
            continue
        reference = re.search(r' -reference_pin \[get_pins \{([^}]*)\}\]', line)
        if reference:
            clock = re.search(r'-clock \[get_clocks \{([^}]*)\}\]', line).group(1)
            key = (reference.group(1), clock)
            if key not in arrivals:
                sys.exit(f'{args.flat_log}: no arrival of {clock} at {key[0]}')
            early, late = arrivals[key]
            late_side = ' -max' in line
            if words[0] == 'set_input_delay':
                delay = float(words[1]) + (late if late_side else early)
            else:
                delay = float(words[1]) - (early if late_side else late)
            line = line[:reference.start()] + line[reference.end():]
            line = f'{words[0]} {delay:.6f} {line.split(None, 2)[2]}'
        if re.search(r'get_(pins|cells|nets|lib_cells)', line):
            continue
        if words[0] == 'set_timing_derate' and '[' in line:
            continue
        kept.append(' '.join(line.split()))
    with open(args.sdc, 'w') as out:
        out.write('\n'.join(kept) + '\n')


def figures(log):
    found = {}
    complete = False
    for line in open(log):
        words = line.split()
        if words[:1] == ['FIGURES'] and words[1:] == ['END']:
            complete = True
        elif words[:1] == ['FIGURE']:
            if words[3] == 'none':
                found[(words[1], words[2])] = None
            else:
                found[(words[1], words[2])] = {'value': float(words[3]), 'kind': words[4], 'basis': words[5]}
    if not complete:
        sys.exit(f'{log}: the figures are incomplete')
    return found


# Clock arrival at each clock's port registers and at all its registers, by
# clock pin: count, min and max of each set, '-' where no arrival was found.
def insertions(log):
    found = {}
    for line in open(log):
        words = line.split()
        if words[:1] == ['INSERTION']:
            pin, _, ports, port_min, port_max, sinks, sink_min, sink_max = words[1:9]
            found[pin] = {'ports': int(ports), 'port': (number(port_min), number(port_max)),
                          'sinks': int(sinks), 'all': (number(sink_min), number(sink_max))}
    if not found:
        sys.exit(f'{log}: no clock insertion')
    return found


def number(word):
    return None if word == '-' else float(word)


# The view's clock tree paths at zero clock transition, rising edge.
def tree_paths(lib):
    found = {}
    pin = None
    kind = None
    for line in open(lib):
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r'\s*timing_type : (m(?:in|ax))_clock_tree_path;', line)
        if match:
            kind = match.group(1)
        match = re.match(r'\s*values\("([-\d.]+)', line)
        if kind and match:
            found.setdefault(pin, {})[kind] = float(match.group(1))
            kind = None
    return found


def cell(value, sign=''):
    return f'{value:>{sign}8.2f}' if value is not None else f'{"-":>8}'


def count(value):
    return f'{value:>8}' if value is not None else f'{"-":>8}'


# Each clock pin's tree paths against the flat run's arrival at the port
# registers. A clock that times no port in the mode keeps the paths over all
# its registers, and is judged against those.
def clock_table(views):
    rows = []
    failures = []
    for name, flat_log, _, lib in views:
        flat = insertions(flat_log)
        view = tree_paths(lib)
        for pin in sorted(set(flat) | set(view)):
            paths = view.get(pin, {})
            figures = flat.get(pin, {'ports': None, 'port': (None, None), 'sinks': None, 'all': (None, None)})
            reference = figures['port'] if figures['ports'] else figures['all']
            differences = []
            verdicts = []
            for index, kind in enumerate(('min', 'max')):
                difference = None
                if pin not in flat:
                    verdicts.append(f'{kind} missing in the flat run')
                elif reference[index] is None:
                    verdicts.append(f'{kind} missing in the flat run')
                elif kind not in paths:
                    verdicts.append(f'{kind} missing in the view')
                else:
                    difference = paths[kind] - reference[index]
                    if abs(difference) > TOLERANCE:
                        verdicts.append(f'{kind} off by {difference:+.2f} ps')
                differences.append(difference)
            if verdicts:
                failures.append(f'{name} {pin}')
                verdict = 'FAIL ' + ', '.join(verdicts)
            else:
                verdict = 'pass' if figures['ports'] else 'pass, no port'
            rows.append((name, pin, figures, paths, differences, verdict))

    heading = (f'{"view":<11} {"clock pin":<14} | {"flat port registers":^26} | {"view tree path":^35}'
               f' | {"flat all registers":^26} | verdict')
    print(heading)
    print(f'{"":<11} {"":<14} | {"count":>8} {"min":>8} {"max":>8} | {"min":>8} {"max":>8} {"diff min":>8} {"diff max":>8}'
          f' | {"count":>8} {"min":>8} {"max":>8} |')
    print('-' * len(heading))
    for name, pin, figures, paths, differences, verdict in rows:
        print(f'{name:<11} {pin:<14} | {count(figures["ports"])} {cell(figures["port"][0])} {cell(figures["port"][1])}'
              f' | {cell(paths.get("min"))} {cell(paths.get("max"))} {cell(differences[0], "+")} {cell(differences[1], "+")}'
              f' | {count(figures["sinks"])} {cell(figures["all"][0])} {cell(figures["all"][1])} | {verdict}')
    print('Rising clock arrival at zero clock transition, in ps, without derates as the views\' arcs are. The view')
    print('is judged against the port registers, or against all registers where the clock times no port.')
    return rows, failures


def compare(args):
    failures = []
    rows = []
    notes = set()
    for name, flat_log, view_log, _ in args.view:
        flat = figures(flat_log)
        view = figures(view_log)
        for group, _ in GROUPS:
            cells = []
            verdicts = []
            for figure in FIGURES:
                key = (group, figure)
                if key not in flat or key not in view:
                    verdicts.append(f'{figure} missing')
                    cells.append(('?', '?', ''))
                    continue
                ours, theirs = flat[key], view[key]
                if ours is None and theirs is None:
                    cells.append(('-', '-', ''))
                    notes.add('-')
                    continue
                if ours is None or theirs is None:
                    verdicts.append(f'{figure} missing in the {"flat run" if ours is None else "view"}')
                    cells.append(('-' if ours is None else f'{ours["value"]:.2f}',
                                  '-' if theirs is None else f'{theirs["value"]:.2f}', ''))
                    continue
                mark = ''
                if ours['basis'] == 'estimate':
                    mark += 'e'
                difference = theirs['value'] - ours['value']
                if ours['kind'] != theirs['kind']:
                    verdicts.append(f'{figure} {ours["kind"]} in the flat run, {theirs["kind"]} in the view')
                elif ours['kind'] == 'bound':
                    mark += 'b'
                elif abs(difference) > TOLERANCE:
                    verdicts.append(f'{figure} off by {difference:+.2f} ps')
                notes.update(mark)
                cells.append((f'{ours["value"]:.2f}{mark}', f'{theirs["value"]:.2f}', f'{difference:+.2f}'))
            verdict = 'FAIL ' + ', '.join(verdicts) if verdicts else 'pass'
            if verdicts:
                failures.append(f'{name} {group}')
            rows.append((name, group, cells, verdict))

    heading = f'{"view":<11} {"group":<16}' + ''.join(f' | {head:^26}' for head in FIGURE_HEADS) + ' | verdict'
    print(heading)
    print(f'{"":<11} {"":<16}' + ' | {:>8} {:>8} {:>8}'.format('flat', 'view', 'diff') * len(FIGURES) + ' |')
    print('-' * len(heading))
    for name, group, cells, verdict in rows:
        print(f'{name:<11} {group:<16}' + ''.join(f' | {a:>8} {b:>8} {c:>8}' for a, b, c in cells) + f' | {verdict}')
    legend = {
        'e': 'e: the flat path passes an SRAM macro, which has a typical view only, so the figure is an estimate',
        'b': 'b: bounded by set_max_delay -ignore_clock_latency alone, which no Liberty arc can express; not judged',
        '-': '-: no such check in either run',
    }
    for mark in 'eb-':
        if mark in notes:
            print(legend[mark])
    print('Setup and hold are slacks of inputs at the mode\'s budgets; out max and out min are the latest and')
    print('earliest output arrivals after the clock edge at the clock pin, in ps.')

    print()
    clock_rows, clock_failures = clock_table(args.view)

    figures_judged = sum(1 for row in rows for cell in row[2] if cell[2] and not cell[0].endswith('b'))
    if failures or clock_failures:
        print(f'LIBERTY CHECK FAIL: {len(failures)} of {len(rows)} groups, {len(clock_failures)} of {len(clock_rows)}'
              f' clock pins, {"; ".join(failures + clock_failures)}')
        return 1
    print(f'LIBERTY CHECK PASS: {len(rows)} groups and {len(clock_rows)} clock pins of {len(args.view)} views,'
          f' {figures_judged} port figures and {2 * len(clock_rows)} insertions within {TOLERANCE:g} ps')
    return 0


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest='step', required=True)
    ports = steps.add_parser('ports')
    ports.add_argument('rtl')
    ports.add_argument('groups')
    ports.add_argument('netlist')
    constraints = steps.add_parser('constraints')
    constraints.add_argument('flat_sdc')
    constraints.add_argument('flat_log')
    constraints.add_argument('sdc')
    table = steps.add_parser('table')
    table.add_argument('--view', nargs=4, action='append', required=True, metavar=('NAME', 'FLAT_LOG', 'VIEW_LOG', 'LIB'))
    args = parser.parse_args()
    if args.step == 'ports':
        write_ports(args)
    elif args.step == 'constraints':
        write_constraints(args)
    else:
        sys.exit(compare(args))


if __name__ == '__main__':
    main()
