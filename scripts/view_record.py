#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_record.py   Hand-off views compared with the layout and sign-off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import defaultdict
from itertools import zip_longest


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
    macro = {'name': None, 'pins': {}, 'obstructions': set(), 'size': None, 'foreign': None, 'origin': None}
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
                elif key == 'MACRO':
                    macro['name'] = words[1]
                elif key in ('FOREIGN', 'ORIGIN') and pin is None:
                    macro[key.lower()] = tuple(words[1:])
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
# GDS pins
# ============================================================================

# GDS layer, pin datatype and label datatype of each routing layer, from the
# layer map of the platform's KLayout technology that the GDS was written
# with ($FLOW_HOME/platforms/sky130hd/sky130hd.lyt: met1.pin 68/16,
# met1.label 68/5 and so on, and its DEF reader's pin datatype 16 and label
# datatype 5).
GDS_PIN_LAYERS = {
    'li1':  (67, 16, 5),
    'met1': (68, 16, 5),
    'met2': (69, 16, 5),
    'met3': (70, 16, 5),
    'met4': (71, 16, 5),
    'met5': (72, 16, 5),
}
# A planted pin rectangle is moved east, by one manufacturing grid step
# unless told otherwise.
PLANT_MOVE_UM = 0.005


def read_gds_pins(path, top_name):
    """Pin boxes and labels of the top cell alone, by layer, in database
    units. The cells' own pins lie in the cells and are not read."""
    try:
        import klayout.db as db
    except ImportError:
        raise RecordError('the klayout module is needed to read the GDS')
    if not os.path.isfile(path):
        raise RecordError(f'missing file: {path}')

    layer_map = db.LayerMap()
    targets = {}
    for layer, (number, pin_type, label_type) in GDS_PIN_LAYERS.items():
        for role, datatype in (('pin', pin_type), ('label', label_type)):
            layer_map.map(db.LayerInfo(number, datatype), len(targets))
            targets[(number, datatype)] = (layer, role)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(path, options)
    except RuntimeError as error:
        raise RecordError(f'{path}: cannot read: {error}')
    tops = list(layout.top_cells())
    if len(tops) != 1 or tops[0].name != top_name:
        raise RecordError(f'{path}: top cells {[cell.name for cell in tops]}, not {top_name} alone')

    boxes = defaultdict(list)
    labels = []
    odd = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layer, role = targets[(info.layer, info.datatype)]
        for shape in tops[0].shapes(index).each():
            if role == 'label' or shape.is_text():
                if role == 'label' and shape.is_text():
                    labels.append((layer, shape.text_string, shape.text_pos.x, shape.text_pos.y))
                continue
            if shape.is_box():
                box = shape.box
            elif (shape.is_polygon() or shape.is_path()) and shape.polygon.is_box():
                box = shape.polygon.bbox()
            else:
                odd.append((layer, shape.bbox))
                continue
            boxes[layer].append((box.left, box.bottom, box.right, box.top))
    return layout.dbu, boxes, labels, odd


def compare_gds_pins(lef, dbu, boxes, labels, odd):
    """Every LEF rectangle must have an equal GDS pin shape on its layer and
    every pin a label of its name inside one of its rectangles. Every GDS pin
    shape and label must belong to a LEF pin."""
    faults = []
    if lef['foreign'] is None or lef['foreign'][0] != lef['name'] or \
            any(float(value) != 0.0 for value in lef['foreign'][1:3]) or \
            (lef['origin'] is not None and any(float(value) != 0.0 for value in lef['origin'][:2])):
        faults.append(f'LEF origin or foreign cell {lef["foreign"]} is not {lef["name"]} at 0 0')
    for layer, bbox in odd:
        faults.append(f'GDS {layer} pin shape at {bbox} is not a rectangle')

    unmatched = {layer: defaultdict(int) for layer in GDS_PIN_LAYERS}
    for layer, found in boxes.items():
        for box in found:
            unmatched[layer][box] += 1
    summary = defaultdict(lambda: {'pins': set(), 'rects': 0, 'shapes': 0, 'equal': 0, 'labels': 0, 'inside': 0})
    for layer, found in boxes.items():
        summary[layer]['shapes'] = len(found)

    by_name = defaultdict(list)
    for label in labels:
        by_name[label[1]].append(label)
        summary[label[0]]['labels'] += 1

    for name in sorted(lef['pins']):
        pin_boxes = []
        for layer, *corners in lef['pins'][name]['rects']:
            summary[layer]['pins'].add(name)
            summary[layer]['rects'] += 1
            if layer not in GDS_PIN_LAYERS:
                faults.append(f'{name}: LEF layer {layer} has no GDS pin layer')
                continue
            box = tuple(int(round(value / dbu)) for value in corners)
            pin_boxes.append((layer, box))
            if unmatched[layer].get(box, 0) > 0:
                unmatched[layer][box] -= 1
                summary[layer]['equal'] += 1
            else:
                faults.append(f'{name}: LEF {layer} rectangle {" ".join(f"{value:.3f}" for value in corners)} '
                              f'has no equal GDS pin shape')
        own = by_name.get(name, [])
        if not own:
            faults.append(f'{name}: no GDS label')
        for layer, _, x, y in own:
            if any(found == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3] for found, box in pin_boxes):
                summary[layer]['inside'] += 1
            else:
                faults.append(f'{name}: GDS label on {layer} at {x * dbu:.3f} {y * dbu:.3f} '
                              f'lies outside its LEF rectangles')

    for layer, left in unmatched.items():
        for box, count in sorted(left.items()):
            if count > 0:
                faults.append(f'GDS {layer} pin shape {" ".join(f"{value * dbu:.3f}" for value in box)} '
                              f'is in no LEF pin')
    for name in sorted(set(by_name) - set(lef['pins'])):
        for layer, _, x, y in by_name[name]:
            faults.append(f'GDS label {name} on {layer} at {x * dbu:.3f} {y * dbu:.3f} is missing from the LEF')
    return summary, faults


def plant_pin(lef_path, name, move, copy_path):
    """A copy of the LEF with the first rectangle of one pin moved."""
    with open_file(lef_path) as lef:
        lines = lef.readlines()
    in_pin = False
    for number, line in enumerate(lines):
        words = line.split()
        if words[:2] == ['PIN', name]:
            in_pin = True
        elif in_pin and words[:2] == ['END', name]:
            raise RecordError(f'{lef_path}: pin {name} has no rectangle to move')
        elif in_pin and words and words[0] == 'RECT':
            x1, y1, x2, y2 = (float(value) for value in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = f'{indent}RECT  {x1 + move:.3f} {y1:.3f} {x2 + move:.3f} {y2:.3f} ;\n'
            break
    else:
        raise RecordError(f'{lef_path}: no rectangle of pin {name} to move')
    with open(copy_path, 'w') as copy:
        copy.writelines(lines)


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
                elif line.startswith(('set_clock_uncertainty -setup', 'set_clock_uncertainty -hold')):
                    match = re.match(r'set_clock_uncertainty -(setup|hold) (\S+) (\S+)\s*$', line)
                    if not match:
                        unparsed(path, number, line)
                    uncertainty[(match.group(1), match.group(3))] = float(match.group(2))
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
    """Port times of a model session, by side, kind and port, and its corner."""
    times = {}
    with open_file(path) as report:
        lines = list(enumerate(report, 1))
    if not lines or not lines[0][1].startswith('model '):
        raise RecordError(f'{path}: not a model timing report')
    corner = lines[0][1].split()[1]
    try:
        for number, line in lines[1:]:
            words = line.split()
            if words[0] != 'model' or len(words) != 6 or words[1] not in ('max', 'min'):
                unparsed(path, number, line)
            times[(words[1], words[2], words[3])] = float(words[5])
    except (ValueError, IndexError, TypeError):
        unparsed(path, number, line)
    for side in ('max', 'min'):
        if not any(key[0] == side for key in times):
            raise RecordError(f'{path}: no {side} port times')
    return corner, times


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


def same_spef(first, second):
    """Whether two SPEF files hold the same lines, the date line aside."""
    with open_file(first) as one, open_file(second) as other:
        for line_one, line_other in zip_longest(one, other):
            if line_one != line_other and not (line_one or '').startswith('*DATE') \
                    and not (line_other or '').startswith('*DATE'):
                return False
    return True


# ============================================================================
# Liberty
# ============================================================================

def closing_brace(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index
    raise RecordError('unbalanced braces in the Liberty model')


def shift_hold(lib_path, port, shift, copy_path):
    """A copy of the model with every hold constraint of one input moved by
    shift ns."""
    with open_file(lib_path) as lib:
        text = lib.read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise RecordError(f'{lib_path}: no pin {port}')
    end = closing_brace(text, start)
    number = r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?'

    def moved(values):
        return 'values(' + re.sub(number, lambda found: f'{float(found.group()) + shift:.5f}', values.group(1)) + ')'

    pieces = []
    position = start
    shifted = 0
    while True:
        timing = text.find('timing()', position, end)
        if timing < 0:
            break
        timing_end = closing_brace(text, timing)
        group = text[timing:timing_end]
        if re.search(r'timing_type\s*:\s*hold_(rising|falling)\s*;', group):
            group = re.sub(r'values\(([^)]*)\)', moved, group)
            shifted += 1
        pieces.append(text[position:timing] + group)
        position = timing_end
    if shifted == 0:
        raise RecordError(f'{lib_path}: pin {port} has no hold arc')
    with open(copy_path, 'w') as copy:
        copy.write(text[:start] + ''.join(pieces) + text[position:])
    print(f'view_record.py: hold arcs of {port} moved by {shift:+.3f} ns in {shifted} timing groups of {copy_path}')


# ============================================================================
# Record
# ============================================================================

CORNER_NAMES = {'ss': 'ss_100C_1v60', 'ff': 'ff_n40C_1v95'}

# A model arc further than this from the flat time of its port is a fault.
# The largest seen was 7 ps, and a model whose delay arcs lacked the block's
# derate was 0.25 ns off.
ARC_TOLERANCE_NS = 0.020
# Hold and minimum clock-to-output arcs are held to the same bound. On the
# 1.0 views they came within 4 ps, and without the block's derate the
# minimum clock-to-output arcs were 72 to 316 ps off.
MIN_ARC_TOLERANCE_NS = ARC_TOLERANCE_NS
MODES = ['func', 'shift']
ARC_GROUPS = [
    ('lane_a0 data', 'input',  r'lane_a0_data\['),
    ('lane_a1 data', 'input',  r'lane_a1_data\['),
    ('lane_b0 data', 'input',  r'lane_b0_data\['),
    ('lane_b1 data', 'input',  r'lane_b1_data\['),
    ('pix0',         'output', r'pix0_'),
    ('pix1',         'output', r'pix1_'),
    ('freq',         'output', r'freq_'),
    ('APB in',       'input',  r'apb_(paddr|psel|penable|pwrite|pwdata)'),
    ('APB out',      'output', r'apb_(prdata|pready|pslverr)'),
]
ARC_NAMES = {
    ('max', 'input'):  'setup',
    ('max', 'output'): 'clock to out',
    ('min', 'input'):  'hold',
    ('min', 'output'): 'min clock to out',
}


def flat_time(side, kind, path, period, uncertainty):
    """The port path as an arc from the clock port: arrival for an output;
    for an input, the time the data must reach the port ahead of the capturing
    edge (max) or stay after it (min), without the clock uncertainty."""
    if kind == 'output':
        return path['arrival']
    if side == 'min':
        return path['required'] - (path['arrival'] - path['port_arrival']) - uncertainty
    return (path['arrival'] - path['port_arrival']) + (period - path['required']) - uncertainty


def compare_arcs(side, corner, model, flat_ports, signoff_ports, periods, uncertainty, port_clock):
    """One row a port group, with its worst port, and a fault for every port
    whose model arc is further than the bound from its flat time."""
    rows = []
    faults = []
    check = 'setup' if side == 'max' else 'hold'
    tolerance = ARC_TOLERANCE_NS if side == 'max' else MIN_ARC_TOLERANCE_NS
    for group, kind, pattern in ARC_GROUPS:
        label = f'{group} {ARC_NAMES[(side, kind)]}'
        members = [port for (found_side, found_kind, port) in flat_ports
                   if found_side == side and found_kind == kind and re.match(pattern, port)]
        if not members:
            raise RecordError(f'no {side} {kind} paths for {label} at {corner}')
        differences = []
        for port in members:
            if (side, kind, port) not in model:
                raise RecordError(f'the {corner} model times no {side} {kind} {port}')
            clock = port_clock[port]
            flat = flat_time(side, kind, flat_ports[(side, kind, port)], periods[clock],
                             uncertainty.get((check, clock), 0.0))
            differences.append((flat, port, model[(side, kind, port)]))
        # The worst port needs the most time at the port, but the earliest
        # output at min.
        if side == 'min' and kind == 'output':
            flat, port, model_time = min(differences)
        else:
            flat, port, model_time = max(differences)
        spread = max(abs(a - m) for a, _, m in differences)
        for found, name, modelled in differences:
            if abs(modelled - found) > tolerance:
                if side == 'max':
                    faults.append(f'{corner} {name}: model {modelled:.3f} ns against flat {found:.3f} ns')
                else:
                    faults.append(f'{corner} {name} {ARC_NAMES[(side, kind)]}: model {modelled:.3f} ns '
                                  f'against flat {found:.3f} ns, more than {tolerance * 1000:.0f} ps apart')
        path = flat_ports[(side, kind, port)]
        signoff_slack = signoff_ports.get((side, port))
        rows.append([corner, label, port, f'{model_time:.3f}', f'{flat:.3f}', f'{model_time - flat:+.3f}',
                     f'{spread:.3f}', f'{path["slack"]:.3f}',
                     '-' if signoff_slack is None else f'{signoff_slack:.3f}'])
    return rows, faults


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
    parser.add_argument('--pin-span', nargs=3, action='append', default=[], metavar=('GROUP', 'LOW', 'HIGH'),
                        help="a level's own span of a pin group, as shares of the die side")
    parser.add_argument('--views')
    parser.add_argument('--def', dest='def_file')
    parser.add_argument('--signoff')
    parser.add_argument('--runs')
    parser.add_argument('--out')
    parser.add_argument('--model', action='append', default=[], metavar='FILE',
                        help='model times of one corner, in place of the run folder\'s')
    parser.add_argument('--plant-pin', metavar='PIN', help='move one rectangle of PIN in a copy of the LEF')
    parser.add_argument('--plant-move', type=float, default=PLANT_MOVE_UM, metavar='UM',
                        help=f'distance of the planted move, {PLANT_MOVE_UM} um unless given')
    parser.add_argument('--plant-label', metavar='PIN', help='rename the GDS labels of PIN')
    parser.add_argument('--shift-hold', nargs=4, metavar=('PORT', 'NS', 'LIB', 'COPY'),
                        help='write a copy of LIB with the hold arcs of PORT moved by NS, and stop')
    args = parser.parse_args()
    spans = {group: (float(low), float(high)) for group, low, high in args.pin_span}
    unknown = set(spans) - {entry[0] for entry in PIN_GROUPS}
    if unknown:
        parser.error(f'no pin group named {", ".join(sorted(unknown))}')
    PIN_GROUPS[:] = [(label, pattern, edge, layer, *spans.get(label, (low, high)))
                     for label, pattern, edge, layer, low, high in PIN_GROUPS]

    if args.shift_hold:
        port, shift, lib_path, copy_path = args.shift_hold
        shift_hold(lib_path, port, float(shift), copy_path)
        return 0
    for name in ('views', 'def_file', 'signoff', 'runs', 'out'):
        if getattr(args, name) is None:
            parser.error(f'--{name.replace("_file", "")} is needed')

    out = []
    faults = []

    # LEF against DEF
    lef_path = os.path.join(args.views, 'perak_dprx.lef')
    if args.plant_pin:
        planted = os.path.join(os.path.dirname(os.path.abspath(args.out)), 'perak_dprx_planted.lef')
        plant_pin(lef_path, args.plant_pin, args.plant_move, planted)
        lef_path = planted
        out.append(f'Planted: {args.plant_pin} moved east by {args.plant_move * 1000:.0f} nm in {planted}.')
    lef = read_lef(lef_path)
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

    # LEF against GDS
    dbu, boxes, labels, odd = read_gds_pins(os.path.join(args.views, 'perak_dprx.gds'), lef['name'])
    if args.plant_label:
        renamed = [label for label in labels if label[1] == args.plant_label]
        if not renamed:
            raise RecordError(f'no GDS label {args.plant_label} to rename')
        labels = [(layer, f'{text}_planted' if text == args.plant_label else text, x, y)
                  for layer, text, x, y in labels]
        out.append(f'Planted: the GDS labels of {args.plant_label} renamed {args.plant_label}_planted, '
                   f'{len(renamed)} in all.')
    summary, gds_faults = compare_gds_pins(lef, dbu, boxes, labels, odd)
    faults += gds_faults
    rows = []
    for layer in GDS_PIN_LAYERS:
        counts = summary.get(layer)
        if counts and (counts['rects'] or counts['shapes'] or counts['labels']):
            rows.append([layer, len(counts['pins']), counts['rects'], counts['shapes'], counts['equal'],
                         counts['labels'], counts['inside']])
    out.append(f'GDS pins: {len(lef["pins"])} LEF pins with {sum(row[2] for row in rows)} rectangles against '
               f'{sum(row[3] for row in rows)} pin shapes and {len(labels)} labels of the GDS top cell, '
               f'{len(gds_faults)} differences.')
    out.append(table(['Layer', 'LEF pins', 'LEF rectangles', 'GDS pin shapes', 'Equal', 'GDS labels',
                      'Inside their pin'], rows))

    # Liberty arcs against flat timing
    periods, uncertainty, port_clock = read_view_sdc(os.path.join(args.views, 'perak_dprx_func.sdc'))
    models = {}
    for corner in ['ss', 'ff']:
        models[corner] = read_model(os.path.join(args.runs, f'model_{corner}.txt'))[1]
    for path in args.model:
        corner, times = read_model(path)
        if corner not in models:
            raise RecordError(f'{path}: no model corner {corner}')
        models[corner] = times
    arc_rows = {'max': [], 'min': []}
    for corner in ['ss', 'ff']:
        _, flat_ports = read_session(os.path.join(args.runs, f'flat_func_{corner}.txt'))
        _, signoff_ports = read_signoff(os.path.join(args.signoff, 'timing', 'func', CORNER_NAMES[corner], 'sta.tsv'))
        for side in ['max', 'min']:
            rows, arc_faults = compare_arcs(side, corner, models[corner], flat_ports, signoff_ports,
                                            periods, uncertainty, port_clock)
            arc_rows[side] += rows
            faults += arc_faults
    header = ['Corner', 'Arc', 'Port', 'Liberty', 'Flat', 'Difference', 'Largest in group',
              'Flat slack', 'Sign-off slack']
    out.append('Liberty arcs (ns) against flat timing of the views; the port shown is the worst of its group.')
    out.append(table(header, arc_rows['max']))
    out.append(f'Liberty hold and minimum clock-to-output arcs (ns) against flat timing of the views, '
               f'within {MIN_ARC_TOLERANCE_NS * 1000:.0f} ps; the port shown is the worst of its group.')
    out.append(table(header, arc_rows['min']))

    # Parasitics of the views against sign-off's extraction
    spef_faults = []
    for corner in ['ss', 'ff']:
        view_spef = os.path.join(args.views, f'perak_dprx_{corner}.spef')
        signoff_spef = os.path.join(args.signoff, 'parasitics', f'{CORNER_NAMES[corner]}.spef')
        if not same_spef(view_spef, signoff_spef):
            spef_faults.append(f'{view_spef} differs from sign-off\'s {signoff_spef}')
    faults += spef_faults
    out.append(f'Parasitics: {2 - len(spef_faults)} of 2 SPEF views equal sign-off\'s extraction '
               f'line for line, the date line aside.')

    # Worst slack by mode and corner
    rows = []
    for mode in MODES:
        for corner in ['ss', 'ff']:
            view_worst, _ = read_session(os.path.join(args.runs, f'flat_{mode}_{corner}.txt'))
            cross_worst, _ = read_session(os.path.join(args.runs, f'layout_{mode}_{corner}.txt'))
            signoff_worst, _ = read_signoff(os.path.join(args.signoff, 'timing', mode, CORNER_NAMES[corner], 'sta.tsv'))
            for side, role in [('max', 'setup'), ('min', 'hold'), ('max', 'recovery'), ('min', 'removal'),
                               ('max', 'output_setup'), ('min', 'output_hold')]:
                if (side, role) not in signoff_worst:
                    if role in ('setup', 'hold'):
                        raise RecordError(f'sign-off {mode} {corner} has no {role} slack')
                    continue
                for name, source in (('views', view_worst), ('layout extraction', cross_worst)):
                    if (side, role) not in source:
                        raise RecordError(f'{name} {mode} {corner} has no {role} slack')
                signoff = signoff_worst[(side, role)]
                view = view_worst[(side, role)]
                cross = cross_worst[(side, role)]
                if view < 0:
                    faults.append(f'{mode} {corner} {role} slack {view:.3f} ns from the views')
                rows.append([mode, corner, role.replace('_', ' '), f'{signoff:+.3f}', f'{view:+.3f}',
                             f'{view - signoff:+.3f}', f'{cross:+.3f}', f'{cross - signoff:+.3f}'])
    out.append('Worst slack (ns): sign-off, views in a fresh session, and the views with the layout\'s own '
               'extraction in place of sign-off\'s.')
    out.append(table(['Mode', 'Corner', 'Check', 'Sign-off', 'Views', 'Difference', 'Layout RC', 'Difference'],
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
