#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_record.py   Hand-off views compared with the layout and sign-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict


class RecordError(Exception):
    pass


def open_file(path):
    if not os.path.isfile(path):
        raise RecordError(f'missing file: {path}')
    return open(path)


def unparsed(path, number, line):
    raise RecordError(f'{path}:{number}: cannot parse: {line.rstrip()}')




# ============================================================================
# Pins
# ============================================================================

# Edge, layer and span along the edge (as shares of the die side, from the
# south-west corner) of each pin group in the floorplan. Supply pins are the
# met5 straps.
PIN_GROUPS = [
    ('lane',        r'lane_[ab][01]_',                 'west',  'met3', 0.0, 1.0),
    ('pixel',       r'pix[01]_',                       'north', 'met2', 0.0, 1.0),
    ('apb',         r'(apb_|pclk$|presetn$)',          'south', 'met2', 0.10, 0.42),
    ('scan',        r'scan_',                          'south', 'met2', 0.43, 0.52),
    ('core corner', r'(core_clk$|core_rst_n$|freq_)',  'south', 'met2', None, None),
    ('supply',      r'(VPWR|VGND)$',                   None,    'met5', None, None),
]
# The core clock group takes the last 300 um before the 40 um kept free at
# the south-east corner.
CORNER_REACH_UM = 340.0
SIGNAL_OBSTRUCTIONS = ['met1', 'met2', 'met3', 'met4']


def pin_group(name):
    for group in PIN_GROUPS:
        if re.match(group[1], name):
            return group
    raise RecordError(f'pin {name} belongs to no floorplan group')


def read_lef(path):
    macro = {'pins': {}, 'obstructions': set(), 'size': None}
    pin = None
    layer = None
    in_obs = False
    with open_file(path) as lef:
        try:
            for number, line in enumerate(lef, 1):
                words = line.replace(';', ' ').split()
                if not words or words[0].startswith('#'):
                    continue
                key = words[0]
                if key == 'SIZE':
                    macro['size'] = (float(words[1]), float(words[3]))
                elif key == 'PIN':
                    pin = {'name': words[1], 'rects': [], 'use': None, 'direction': None}
                    macro['pins'][words[1]] = pin
                elif key == 'OBS':
                    in_obs = True
                elif key == 'LAYER':
                    layer = words[1]
                    if in_obs:
                        macro['obstructions'].add(layer)
                elif key == 'RECT' and pin is not None and not in_obs:
                    if len(words) != 5:
                        unparsed(path, number, line)
                    pin['rects'].append((layer, *map(float, words[1:5])))
                elif key == 'USE' and pin is not None:
                    pin['use'] = words[1]
                elif key == 'DIRECTION' and pin is not None:
                    pin['direction'] = words[1]
                elif key == 'END' and pin is not None and len(words) > 1 and words[1] == pin['name']:
                    pin = None
        except (ValueError, IndexError, TypeError):
            unparsed(path, number, line)
    if macro['size'] is None or not macro['pins']:
        raise RecordError(f'{path}: no macro size or pins')
    return macro


def read_def_pins(path):
    pins = {}
    die = None
    units = None
    pin = None
    in_pins = False
    point = r'\(\s*(-?\d+)\s+(-?\d+)\s*\)'
    with open_file(path) as text:
        try:
            for number, line in enumerate(text, 1):
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('DIEAREA'):
                    found = re.findall(point, line)
                    if len(found) != 2:
                        unparsed(path, number, line)
                    die = tuple(int(value) for value in found[1])
                elif line.startswith('PINS '):
                    in_pins = True
                elif line.startswith('END PINS'):
                    break
                elif in_pins:
                    stripped = line.strip()
                    if stripped.startswith('- '):
                        match = re.match(r'- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+) \+ USE (\S+)', stripped)
                        if not match:
                            unparsed(path, number, line)
                        pin = {'name': match.group(1), 'direction': match.group(2), 'use': match.group(3),
                               'shapes': [], 'rects': []}
                        pins[pin['name']] = pin
                    elif stripped.startswith('+ LAYER'):
                        match = re.match(r'\+ LAYER (\S+) ' + point + r' ' + point, stripped)
                        if not match:
                            unparsed(path, number, line)
                        pin['shapes'].append((match.group(1), *map(int, match.groups()[1:])))
                    elif stripped.startswith(('+ PLACED', '+ FIXED')):
                        match = re.match(r'\+ (PLACED|FIXED) ' + point + r' N ;', stripped)
                        if not match:
                            unparsed(path, number, line)
                        x, y = int(match.group(2)), int(match.group(3))
                        for layer, x1, y1, x2, y2 in pin['shapes']:
                            pin['rects'].append((layer, (x + x1) / units, (y + y1) / units,
                                                 (x + x2) / units, (y + y2) / units))
                    elif stripped not in ('+ PORT', ''):
                        unparsed(path, number, line)
        except (ValueError, IndexError, TypeError):
            unparsed(path, number, line)
    if die is None or units is None or not pins:
        raise RecordError(f'{path}: no die area, units or pins')
    return (die[0] / units, die[1] / units), pins


def edge_of(rect, width, height):
    layer, x1, y1, x2, y2 = rect
    edges = []
    if x1 <= 0.0:
        edges.append('west')
    if x2 >= width:
        edges.append('east')
    if y1 <= 0.0:
        edges.append('south')
    if y2 >= height:
        edges.append('north')
    return '+'.join(edges) if edges else 'inside'


def compare_pins(lef, die, def_pins):
    faults = []
    width, height = die
    if abs(lef['size'][0] - width) > 1e-3 or abs(lef['size'][1] - height) > 1e-3:
        faults.append(f'LEF size {lef["size"]} differs from the die {die}')

    lef_names = set(lef['pins'])
    def_names = set(def_pins)
    for name in sorted(def_names - lef_names):
        faults.append(f'{name} is in the DEF only')
    for name in sorted(lef_names - def_names):
        faults.append(f'{name} is in the LEF only')

    groups = defaultdict(lambda: {'count': 0, 'edges': set(), 'layers': set(), 'low': None, 'high': None})
    for name in sorted(lef_names & def_names):
        lef_pin = lef['pins'][name]
        def_pin = def_pins[name]
        lef_rects = sorted(tuple(round(v, 3) if isinstance(v, float) else v for v in rect) for rect in lef_pin['rects'])
        def_rects = sorted(tuple(round(v, 3) if isinstance(v, float) else v for v in rect) for rect in def_pin['rects'])
        if lef_rects != def_rects:
            faults.append(f'{name}: shapes differ, LEF {lef_rects[:2]} against DEF {def_rects[:2]}')
        if lef_pin['direction'] != def_pin['direction'] or lef_pin['use'] != def_pin['use']:
            faults.append(f'{name}: direction or use differs')

        label, _, edge, layer, low, high = pin_group(name)
        summary = groups[label]
        summary['count'] += 1
        for rect in lef_pin['rects']:
            summary['layers'].add(rect[0])
            if rect[0] != layer:
                faults.append(f'{name} is on {rect[0]}, not {layer}')
            if edge is None:
                continue
            found = edge_of(rect, width, height)
            summary['edges'].add(found)
            if found != edge:
                faults.append(f'{name} lies on the {found} edge, not the {edge} edge')
            centre = (rect[1] + rect[3]) / 2
            share = centre / width if edge in ('south', 'north') else (rect[2] + rect[4]) / 2 / height
            summary['low'] = min(share, summary['low'] if summary['low'] is not None else share)
            summary['high'] = max(share, summary['high'] if summary['high'] is not None else share)
            if low is not None and not low <= share <= high:
                faults.append(f'{name} at {share:.1%} of the width, outside {low:.0%} to {high:.0%}')
            if label == 'core corner' and centre < width - CORNER_REACH_UM:
                faults.append(f'{name} at x = {centre:.2f} um, more than {CORNER_REACH_UM:.0f} um from the corner')

    obstructed = lef['obstructions']
    for layer in SIGNAL_OBSTRUCTIONS:
        if layer not in obstructed:
            faults.append(f'{layer} is not obstructed')
    if 'met5' in obstructed:
        faults.append('met5 is obstructed over the supply pins')
    return groups, faults


# ============================================================================
# Constraints
# ============================================================================

def read_view_sdc(path):
    periods = {}
    uncertainty = {}
    port_clock = {}
    with open_file(path) as sdc:
        try:
            for number, line in enumerate(sdc, 1):
                if line.startswith('create_clock'):
                    match = re.match(r'create_clock -name (\S+) -period (\S+)', line)
                    if not match:
                        unparsed(path, number, line)
                    periods[match.group(1)] = float(match.group(2))
                elif line.startswith('set_clock_uncertainty -setup'):
                    match = re.match(r'set_clock_uncertainty -setup (\S+) (\S+)\s*$', line)
                    if not match:
                        unparsed(path, number, line)
                    uncertainty[match.group(2)] = float(match.group(1))
                elif line.startswith(('set_input_delay', 'set_output_delay')):
                    match = re.search(r'-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]\s*$', line)
                    if not match:
                        unparsed(path, number, line)
                    port_clock[match.group(2)] = match.group(1)
        except (ValueError, IndexError, TypeError):
            unparsed(path, number, line)
    if not periods or not port_clock:
        raise RecordError(f'{path}: no clocks or port budgets')
    return periods, uncertainty, port_clock


# ============================================================================
# Timing reports
# ============================================================================

def read_session(path):
    """Worst slack by check and port paths of a fresh timer session."""
    worst = {}
    ports = {}
    with open_file(path) as report:
        lines = list(enumerate(report, 1))
    if not lines or not lines[0][1].startswith('views '):
        raise RecordError(f'{path}: not a view timing report')
    try:
        for number, line in lines[1:]:
            words = line.split()
            if words[0] == 'worst' and len(words) == 4:
                worst[(words[1], words[2])] = float(words[3])
            elif words[0] == 'port' and len(words) == 10:
                side, kind, port, end, role = words[1:6]
                arrival, required, port_arrival, slack = map(float, words[6:10])
                ports[(side, kind, port)] = {'end': end, 'role': role, 'arrival': arrival, 'required': required,
                                             'port_arrival': port_arrival, 'slack': slack}
            else:
                unparsed(path, number, line)
    except (ValueError, IndexError, TypeError):
        unparsed(path, number, line)
    if ('max', 'setup') not in worst or ('min', 'hold') not in worst:
        raise RecordError(f'{path}: no setup or hold slack')
    return worst, ports


def read_model(path):
    times = {}
    with open_file(path) as report:
        lines = list(enumerate(report, 1))
    if not lines or not lines[0][1].startswith('model '):
        raise RecordError(f'{path}: not a model timing report')
    try:
        for number, line in lines[1:]:
            words = line.split()
            if words[0] != 'model' or len(words) != 6:
                unparsed(path, number, line)
            times[(words[2], words[3])] = float(words[5])
    except (ValueError, IndexError, TypeError):
        unparsed(path, number, line)
    if not times:
        raise RecordError(f'{path}: no port times')
    return times


def read_signoff(path):
    """Worst slack by check, and by port, from sign-off's timing table."""
    worst = {}
    at_port = {}
    ended = False
    with open_file(path) as table:
        try:
            for number, line in enumerate(table, 1):
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'end':
                    ended = True
                if fields[0] != 'slack':
                    continue
                if len(fields) != 7:
                    unparsed(path, number, line)
                side, role, _, slack, end, start = fields[1:7]
                key = (side, role.replace(' ', '_'))
                slack = float(slack)
                worst[key] = min(slack, worst.get(key, slack))
                for port in (end, start):
                    at_port[(side, port)] = min(slack, at_port.get((side, port), slack))
        except (ValueError, IndexError, TypeError):
            unparsed(path, number, line)
    if not ended or not worst:
        raise RecordError(f'{path}: incomplete sign-off timing table')
    return worst, at_port


# ============================================================================
# Record
# ============================================================================

CORNER_NAMES = {'ss': 'ss_100C_1v60', 'ff': 'ff_n40C_1v95'}

# A model arc further than this from the flat time of its port is a fault.
# The largest seen was 7 ps, and a model without the chip level's derate
# was 0.25 ns off.
ARC_TOLERANCE_NS = 0.020
MODES = ['func', 'shift']
ARC_GROUPS = [
    ('lane_a0 data setup', 'input',  r'lane_a0_data\['),
    ('lane_a1 data setup', 'input',  r'lane_a1_data\['),
    ('lane_b0 data setup', 'input',  r'lane_b0_data\['),
    ('lane_b1 data setup', 'input',  r'lane_b1_data\['),
    ('pix0 clock to out',  'output', r'pix0_'),
    ('pix1 clock to out',  'output', r'pix1_'),
    ('freq clock to out',  'output', r'freq_'),
    ('APB in setup',       'input',  r'apb_(paddr|psel|penable|pwrite|pwdata)'),
    ('APB out clock to out', 'output', r'apb_(prdata|pready|pslverr)'),
]


def flat_time(kind, path, period, uncertainty):
    """The port path as an arc from the clock port: arrival for an output;
    for an input, the time the data must reach the port ahead of the capturing
    edge, without the clock uncertainty."""
    if kind == 'output':
        return path['arrival']
    return (path['arrival'] - path['port_arrival']) + (period - path['required']) - uncertainty


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = '  '.join('=' * width for width in widths)
    lines = [rule, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append('  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return '\n'.join(lines)


def main():
    parser = argparse.ArgumentParser(description='Compare the hand-off views with the layout and sign-off.')
    parser.add_argument('--views', required=True)
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--signoff', required=True)
    parser.add_argument('--runs', required=True)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    out = []
    faults = []

    # LEF against DEF
    lef = read_lef(os.path.join(args.views, 'perak_dprx.lef'))
    die, def_pins = read_def_pins(args.def_file)
    groups, pin_faults = compare_pins(lef, die, def_pins)
    faults += pin_faults
    rows = []
    for label, _, edge, layer, low, high in PIN_GROUPS:
        summary = groups.get(label)
        if not summary:
            faults.append(f'no pins in group {label}')
            continue
        span = '-' if summary['low'] is None else f'{summary["low"]:.1%} to {summary["high"]:.1%}'
        rows.append([label, summary['count'], '+'.join(sorted(summary['edges'])) or 'straps',
                     '+'.join(sorted(summary['layers'])), span])
    out.append(f'Pins: {len(lef["pins"])} in the LEF, {len(def_pins)} in the DEF, '
               f'{len(pin_faults)} differences. Obstructed: {" ".join(sorted(lef["obstructions"]))}.')
    out.append(table(['Group', 'Pins', 'Edge', 'Layer', 'Span along edge'], rows))

    # Liberty arcs against flat timing
    periods, uncertainty, port_clock = read_view_sdc(os.path.join(args.views, 'perak_dprx_func.sdc'))
    rows = []
    for corner in ['ss', 'ff']:
        model = read_model(os.path.join(args.runs, f'model_{corner}.txt'))
        _, flat_ports = read_session(os.path.join(args.runs, f'flat_func_{corner}.txt'))
        _, signoff_ports = read_signoff(os.path.join(args.signoff, 'timing', 'func', CORNER_NAMES[corner], 'sta.tsv'))
        for label, kind, pattern in ARC_GROUPS:
            members = [port for (side, found_kind, port) in flat_ports
                       if side == 'max' and found_kind == kind and re.match(pattern, port)]
            if not members:
                raise RecordError(f'no {kind} paths for {label} at {corner}')
            differences = []
            for port in members:
                if (kind, port) not in model:
                    raise RecordError(f'the {corner} model times no {kind} {port}')
                clock = port_clock[port]
                flat = flat_time(kind, flat_ports[('max', kind, port)], periods[clock], uncertainty.get(clock, 0.0))
                differences.append((flat, port, model[(kind, port)]))
            flat, port, model_time = max(differences)
            spread = max(abs(a - m) for a, _, m in differences)
            for found, name, modelled in differences:
                if abs(modelled - found) > ARC_TOLERANCE_NS:
                    faults.append(f'{corner} {name}: model {modelled:.3f} ns against flat {found:.3f} ns')
            path = flat_ports[('max', kind, port)]
            signoff_slack = signoff_ports.get(('max', port))
            rows.append([corner, label, port, f'{model_time:.3f}', f'{flat:.3f}', f'{model_time - flat:+.3f}',
                         f'{spread:.3f}', f'{path["slack"]:.3f}',
                         '-' if signoff_slack is None else f'{signoff_slack:.3f}'])
    out.append('Liberty arcs (ns) against flat timing of the views; the port shown is the worst of its group.')
    out.append(table(['Corner', 'Arc', 'Port', 'Liberty', 'Flat', 'Difference', 'Largest in group',
                      'Flat slack', 'Sign-off slack'], rows))

    # Worst slack by mode and corner
    rows = []
    for mode in MODES:
        for corner in ['ss', 'ff']:
            view_worst, _ = read_session(os.path.join(args.runs, f'flat_{mode}_{corner}.txt'))
            cross_worst, _ = read_session(os.path.join(args.runs, f'spef_{mode}_{corner}.txt'))
            signoff_worst, _ = read_signoff(os.path.join(args.signoff, 'timing', mode, CORNER_NAMES[corner], 'sta.tsv'))
            for side, role in [('max', 'setup'), ('min', 'hold'), ('max', 'recovery'), ('min', 'removal'),
                               ('max', 'output_setup'), ('min', 'output_hold')]:
                if (side, role) not in signoff_worst:
                    if role in ('setup', 'hold'):
                        raise RecordError(f'sign-off {mode} {corner} has no {role} slack')
                    continue
                for name, source in (('views', view_worst), ('cross-check', cross_worst)):
                    if (side, role) not in source:
                        raise RecordError(f'{name} {mode} {corner} has no {role} slack')
                signoff = signoff_worst[(side, role)]
                view = view_worst[(side, role)]
                cross = cross_worst[(side, role)]
                if view < 0:
                    faults.append(f'{mode} {corner} {role} slack {view:.3f} ns from the views')
                rows.append([mode, corner, role.replace('_', ' '), f'{signoff:+.3f}', f'{view:+.3f}',
                             f'{view - signoff:+.3f}', f'{cross:+.3f}', f'{cross - signoff:+.3f}'])
    out.append('Worst slack (ns): sign-off, views in a fresh session, and the views with sign-off\'s parasitics.')
    out.append(table(['Mode', 'Corner', 'Check', 'Sign-off', 'Views', 'Difference', 'Sign-off RC', 'Difference'],
                     rows))

    for fault in faults:
        out.append(f'FAULT: {fault}')
    out.append(f'VIEW RECORD {"FAILED" if faults else "DONE"}: {len(faults)} faults')
    text = '\n\n'.join(out) + '\n'
    with open(args.out, 'w') as record:
        record.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except RecordError as error:
        print(f'VIEW RECORD FAILED: {error}')
        sys.exit(1)
