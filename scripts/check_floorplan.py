#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py   Floorplan and scan targets of a placed DEF
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

# ============================================================================
# Settings
# ============================================================================


def read_settings(path, values=None):
    """Top-level 'set' commands of the flow settings, with $name and
    $::env(NAME) substituted; values in brackets are skipped. Values read
    from an earlier file are kept unless this one sets them again."""
    text = open(path).read()
    values = dict(values or {})
    position = 0
    pattern = re.compile(r'^set\s+(\S+)\s+', re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            break
        name = match.group(1)
        start = match.end()
        if text[start] == '{':
            depth = 0
            for end in range(start, len(text)):
                depth += {'{': 1, '}': -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[start + 1:end]
            position = end + 1
        else:
            end = text.index('\n', start)
            value = text[start:end].strip()
            position = end
            if value.startswith('['):
                continue
            value = re.sub(r'\$::env\((\w+)\)', lambda m: os.environ.get(m.group(1), ''), value)
            value = re.sub(r'\$\{?(\w+)\}?', lambda m: values.get(m.group(1), m.group(0)), value)
        values[name] = value
    return values


def tcl_words(text):
    """Words of a Tcl list, each with its outer braces taken off."""
    words = []
    word = None
    depth = 0
    for char in text:
        if depth == 0 and char.isspace():
            if word is not None:
                words.append(word)
            word = None
            continue
        if char == '{':
            depth += 1
            if depth == 1:
                word = word or ''
                continue
        elif char == '}':
            depth -= 1
            if depth == 0:
                continue
        word = (word or '') + char
    if word is not None:
        words.append(word)
    return words


# ============================================================================
# LEF and DEF
# ============================================================================


def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                name = words[1]
                macros[name] = {'class': '', 'size': (0.0, 0.0), 'pins': {}}
            elif name and words[0] == 'CLASS' and pin is None:
                macros[name]['class'] = ' '.join(words[1:]).rstrip(' ;')
            elif name and words[0] == 'SIZE':
                macros[name]['size'] = (float(words[1]), float(words[3]))
            elif name and words[0] == 'PIN':
                pin = words[1]
            elif name and pin and words[0] == 'DIRECTION':
                macros[name]['pins'][pin] = words[1]
            elif name and pin and words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == 'END' and len(words) > 1 and words[1] == name:
                name = None
    return macros


def def_statements(text, section):
    start = text.index(f'\n{section} ')
    end = text.index(f'\nEND {section}', start)
    body = text[text.index('\n', start + 1):end]
    return [statement.strip() for statement in body.split(';') if statement.strip().startswith('-')]


def read_def(path):
    text = open(path).read()
    design = {}
    design['units'] = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = [int(v) for v in re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text).groups()]
    design['die'] = die

    design['rows'] = []
    for match in re.finditer(r'^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)', text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design['rows'].append((x, y, x + count_x * step_x, y + count_y * max(step_y, 1)))

    components = {}
    for statement in def_statements(text, 'COMPONENTS'):
        words = statement.split()
        entry = {'master': words[2], 'place': None, 'orient': None, 'halo': None}
        placed = re.search(r'\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)', statement)
        if placed:
            entry['place'] = (int(placed.group(1)), int(placed.group(2)))
            entry['orient'] = placed.group(3)
        halo = re.search(r'\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)', statement)
        if halo:
            entry['halo'] = tuple(int(v) for v in halo.groups())
        components[words[1]] = entry
    design['components'] = components

    pins = {}
    for statement in def_statements(text, 'PINS'):
        words = statement.split()
        layer = re.search(r'\+ LAYER (\S+)', statement)
        placed = re.search(r'\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)', statement)
        use = re.search(r'\+ USE (\S+)', statement)
        net = re.search(r'\+ NET (\S+)', statement)
        pins[words[1]] = {
            'layer': layer.group(1) if layer else None,
            'place': (int(placed.group(1)), int(placed.group(2))) if placed else None,
            'use': use.group(1) if use else 'SIGNAL',
            'net': net.group(1) if net else None,
        }
    design['pins'] = pins

    nets = {}
    for statement in def_statements(text, 'NETS'):
        name = statement.split()[1]
        nets[name] = re.findall(r'\( (\S+) (\S+) \)', statement.split('+')[0])
    design['nets'] = nets

    design['blockages'] = []
    if '\nBLOCKAGES ' in text:
        body = text[text.index('\nBLOCKAGES '):text.index('\nEND BLOCKAGES')]
        for statement in body.split(';'):
            rect = re.search(r'RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', statement)
            if rect and re.search(r'-\s+PLACEMENT', statement):
                design['blockages'].append({'box': tuple(int(v) for v in rect.groups()),
                                            'soft': '+ SOFT' in statement})

    special_layers = defaultdict(set)
    for statement in def_statements(text, 'SPECIALNETS'):
        name = statement.split()[1]
        special_layers[name].update(re.findall(r'(?:ROUTED|NEW) (\S+) ', statement))
    design['special_layers'] = special_layers
    return design


# ============================================================================
# Checks
# ============================================================================


class Checker:
    def __init__(self):
        self.misses = 0

    def expect(self, condition, text):
        print(('pass  ' if condition else 'MISS  ') + text)
        if not condition:
            self.misses += 1

    def note(self, text):
        print('      ' + text)


def component_area(design, macros, include_taps):
    area = 0.0
    for entry in design['components'].values():
        macro = macros[entry['master']]
        if not include_taps and 'WELLTAP' in macro['class']:
            continue
        area += macro['size'][0] * macro['size'][1]
    return area


def core_box(design):
    rows = design['rows']
    return (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))


def check_outline(check, settings, design, sized, macros):
    units = design['units']
    llx, lly, urx, ury = design['die']
    aspect = (urx - llx) / (ury - lly)
    target = float(settings['die_aspect'])
    check.expect(abs(aspect / target - 1.0) <= 0.01, f'die aspect {aspect:.4f}, target {target} within 1%')

    core = core_box(sized)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / units / units
    utilization = component_area(sized, macros, include_taps=False) / core_area
    target = float(settings['core_utilization'])
    tolerance = float(settings['utilization_tolerance'])
    check.expect(abs(utilization - target) <= tolerance,
                 f'utilization at the floorplan {utilization:.4f}, target {target} +- {tolerance}')


DEF_ORIENT = {'R0': 'N', 'MX': 'FS', 'MY': 'FN', 'R180': 'S'}


def check_rows_of_macros(check, settings, design, macros):
    """Two rows of SRAMs at the south and north core edges, each bank in its
    planned column and orientation, the columns at the planned strip widths."""
    units = design['units']
    master = settings['sram_master']
    halo = round(float(settings['sram_halo']) * units)
    columns = int(settings['sram_columns'])
    stream_columns = {int(key): [int(c) for c in tcl_words(value)]
                      for key, value in zip(*[iter(tcl_words(settings['sram_stream_columns']))] * 2)}
    orients = {key: tcl_words(value) for key, value in zip(*[iter(tcl_words(settings['sram_orient']))] * 2)}
    strips = [float(width) for width in tcl_words(settings['sram_strip_widths'])]
    srams = {name: entry for name, entry in design['components'].items() if entry['master'] == master}
    check.expect(len(srams) == 8, f'{len(srams)} SRAMs placed, 8 expected')
    if not srams:
        return

    width, height = (round(v * units) for v in macros[master]['size'])
    core = core_box(design)
    row_levels = sorted({entry['place'][1] for entry in srams.values() if entry['place']})
    column_levels = sorted({entry['place'][0] for entry in srams.values() if entry['place']})
    check.expect(len(row_levels) == 2 and len(column_levels) == columns,
                 f'SRAMs in {len(column_levels)} columns and {len(row_levels)} rows, {columns} by 2 expected')
    if len(row_levels) == 2:
        channels = (row_levels[0] - core[1], core[3] - row_levels[1] - height)
        planned = float(settings['edge_channel']) * units
        grid = float(settings['sram_top_grid']) * units
        check.expect(all(abs(channel - planned) <= grid for channel in channels),
                     f'edge channels {channels[0] / units:.2f} and {channels[1] / units:.2f} um, '
                     f'{planned / units:.2f} um planned within a row grid step')

    # Each gap as planned within one site, west strip to east strip
    if len(column_levels) == columns:
        edges = [core[0]] + [x for level in column_levels for x in (level, level + width)] + [core[2]]
        gaps = [(edges[2 * k + 1] - edges[2 * k]) / units for k in range(columns + 1)]
        site = 0.46
        wrong = [f'{gap:.2f}/{plan:.2f}' for gap, plan in zip(gaps, strips) if abs(gap - plan) > site + 0.01]
        check.expect(not wrong, 'strips and gaps ' + ', '.join(f'{gap:.2f}' for gap in gaps)
                     + f' um as planned within a site{" (" + ", ".join(wrong) + ")" if wrong else ""}')

    for name, entry in sorted(srams.items()):
        match = re.search(r'u_line_buffer_([01])[./]u_bank([0-3])[./]u_macro$', name.replace('\\', ''))
        if not match or not entry['place']:
            check.expect(False, f'{name} is placed and belongs to the array')
            continue
        stream, bank = int(match.group(1)), int(match.group(2))
        row = 'south' if bank < 2 else 'north'
        column = stream_columns[stream][bank % 2]
        expected_orient = DEF_ORIENT[orients[row][column]]
        found_row = ('south' if entry['place'][1] == row_levels[0] else 'north') if len(row_levels) == 2 else '?'
        found_column = column_levels.index(entry['place'][0]) if entry['place'][0] in column_levels else -1
        check.expect(found_row == row and found_column == column and entry['orient'] == expected_orient,
                     f'{name} in the {found_row} row, column {found_column} as {entry["orient"]}, '
                     f'{row} row, column {column} as {expected_orient} planned')
        check.expect(entry['halo'] is not None and min(entry['halo']) >= halo,
                     f'{name} halo {entry["halo"]}, at least {halo} expected')

        x, y = entry['place']
        keepout = (x - halo + 1, y - halo + 1, x + width + halo - 1, y + height + halo - 1)
        crossing = [r for r in design['rows']
                    if r[0] < keepout[2] and keepout[0] < r[2] and r[1] < keepout[3] and keepout[1] < r[3]]
        check.expect(not crossing, f'{name} keep-out is free of rows ({len(crossing)} rows inside)')


def check_macros(check, settings, design, macros):
    if 'sram_orient' in settings:
        check_rows_of_macros(check, settings, design, macros)
        return
    units = design['units']
    master = settings['sram_master']
    halo = round(float(settings['sram_halo']) * units)
    orient_of_row = dict(zip(*[iter(settings['sram_row_orient'].split())] * 2))
    srams = {name: entry for name, entry in design['components'].items() if entry['master'] == master}
    check.expect(len(srams) == 8, f'{len(srams)} SRAMs placed, 8 expected')
    if not srams:
        return

    row_levels = sorted({entry['place'][1] for entry in srams.values() if entry['place']})
    column_levels = sorted({entry['place'][0] for entry in srams.values() if entry['place']})
    check.expect(len(row_levels) == 4 and len(column_levels) == 2,
                 f'SRAMs in {len(column_levels)} columns and {len(row_levels)} rows, 2 by 4 expected')

    width, height = (round(v * units) for v in macros[master]['size'])
    core = core_box(design)
    east = max(column_levels) + width
    check.expect(core[2] - east <= halo + units, f'east column {(core[2] - east) / units:.2f} um from the core edge')

    for name, entry in sorted(srams.items()):
        match = re.search(r'u_line_buffer_([01])[./]u_bank([0-3])[./]u_macro$', name.replace('\\', ''))
        if not match or not entry['place']:
            check.expect(False, f'{name} is placed and belongs to the array')
            continue
        stream, bank = int(match.group(1)), int(match.group(2))
        expected_row = (1 if stream == 1 else 3) + bank // 2
        row = row_levels.index(entry['place'][1]) + 1 if entry['place'][1] in row_levels else 0
        check.expect(entry['orient'] in ('N', 'FS'), f'{name} orientation {entry["orient"]} is R0 (N) or MX (FS)')
        expected_orient = {'R0': 'N', 'MX': 'FS'}[orient_of_row[str(expected_row)]]
        check.expect(row == expected_row and entry['orient'] == expected_orient,
                     f'{name} in row {row} as {entry["orient"]}, row {expected_row} as {expected_orient} planned')
        check.expect(entry['halo'] is not None and min(entry['halo']) >= halo,
                     f'{name} halo {entry["halo"]}, at least {halo} expected')

        x, y = entry['place']
        keepout = (x - halo + 1, y - halo + 1, x + width + halo - 1, y + height + halo - 1)
        crossing = [row for row in design['rows']
                    if row[0] < keepout[2] and keepout[0] < row[2] and row[1] < keepout[3] and keepout[1] < row[3]]
        check.expect(not crossing, f'{name} keep-out is free of rows ({len(crossing)} rows inside)')


def side_of(design, place):
    llx, lly, urx, ury = design['die']
    x, y = place
    distances = {'west': x - llx, 'east': urx - x, 'south': y - lly, 'north': ury - y}
    return min(distances, key=distances.get)


def check_pins(check, design):
    pins = design['pins']
    die_width = design['die'][2] - design['die'][0]
    groups = {
        'lane_a0': r'lane_a0_', 'lane_a1': r'lane_a1_', 'lane_b0': r'lane_b0_', 'lane_b1': r'lane_b1_',
        'pixel': r'pix[01]_', 'apb': r'(apb_|pclk$|presetn$)', 'test': r'scan_',
        'corner': r'(freq_|core_clk$|core_rst_n$)',
    }
    planned = {'lane_a0': 'west', 'lane_a1': 'west', 'lane_b0': 'west', 'lane_b1': 'west',
               'pixel': 'north', 'apb': 'south', 'test': 'south', 'corner': 'south'}
    members = defaultdict(list)
    for name, pin in pins.items():
        if pin['use'] in ('POWER', 'GROUND'):
            continue
        for group, pattern in groups.items():
            if re.match(pattern, name):
                members[group].append(pin)
                break
        else:
            check.expect(False, f'pin {name} belongs to a planned group')

    for group, side in planned.items():
        placed = [pin for pin in members[group] if pin['place']]
        sides = {side_of(design, pin['place']) for pin in placed}
        check.expect(placed and sides == {side} and len(placed) == len(members[group]),
                     f'{group} pins ({len(members[group])}) on the {side} edge, found {sorted(sides)}')

    def mean(group, axis):
        values = [pin['place'][axis] for pin in members[group] if pin['place']]
        return sum(values) / len(values) if values else 0.0

    lanes = [mean(lane, 1) for lane in ('lane_a0', 'lane_a1', 'lane_b0', 'lane_b1')]
    check.expect(lanes == sorted(lanes, reverse=True), 'lanes A0, A1, B0, B1 from north to south')
    apb_x = [pin['place'][0] for pin in members['apb'] if pin['place']]
    test_x = [pin['place'][0] for pin in members['test'] if pin['place']]
    corner_x = [pin['place'][0] for pin in members['corner'] if pin['place']]
    if apb_x and test_x and corner_x:
        check.expect(max(apb_x) < die_width / 2, 'APB pins in the west half of the south edge')
        check.expect(min(test_x) > max(apb_x), 'test pins east of the APB group')
        check.expect(min(corner_x) > 0.75 * die_width, 'core clock and frequency word at the south-east corner')


def check_layers(check, settings, design, limits):
    signal_low, signal_high = settings['signal_layers'].split('-')
    supply_top = settings['supply_top_layer']
    check.expect(signal_high == limits['routing']['top_layer'],
                 f'signal layers end at {signal_high}, limit {limits["routing"]["top_layer"]}')
    check.expect(supply_top == limits['routing']['top_supply_layer'],
                 f'supply top layer {supply_top}, limit {limits["routing"]["top_supply_layer"]}')
    order = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']
    high_pins = [name for name, pin in design['pins'].items()
                 if pin['use'] not in ('POWER', 'GROUND') and pin['layer']
                 and order.index(pin['layer']) > order.index(signal_high)]
    check.expect(not high_pins, f'no signal pin above {signal_high} ({len(high_pins)} found)')
    for net in (settings['power_net'], settings['ground_net']):
        layers = design['special_layers'].get(net, set())
        check.expect(supply_top in layers and signal_low in layers,
                     f'{net} has {signal_low} rails and {supply_top} straps ({sorted(layers)})')
        supply_pins = [pin for pin in design['pins'].values() if pin['net'] == net]
        check.expect(supply_pins and all(pin['layer'] == supply_top for pin in supply_pins),
                     f'{net} block pins on {supply_top} ({len(supply_pins)} pins)')


def check_chains(check, settings, design, macros):
    components = design['components']
    nets_of = defaultdict(dict)
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            if owner != 'PIN':
                nets_of[owner][pin] = net

    def direction(owner, pin):
        return macros[components[owner]['master']]['pins'].get(pin, 'INPUT')

    def driver(net):
        for owner, pin in design['nets'].get(net, []):
            if owner != 'PIN' and direction(owner, pin) == 'OUTPUT':
                return owner
        return None

    domain_of_net = {}

    def domain(net):
        if net in domain_of_net:
            return domain_of_net[net]
        result = None
        owner = driver(net)
        if owner:
            match = re.match(r'u_clock_mux_(\w+)\.u_mux$', owner.replace('\\', ''))
            if match:
                result = match.group(1)
            else:
                for pin in ('CLK', 'A', 'A_N'):
                    if pin in nets_of[owner]:
                        result = domain(nets_of[owner][pin])
                        break
        domain_of_net[net] = result
        return result

    def is_repeater(owner):
        return re.search(r'__(buf|clkbuf|clkdlybuf|inv|clkinv|dlygate|dlymetal)\w*_\d+$', components[owner]['master'])

    def next_links(net):
        """Scan inputs and scan outputs reached from a net through repeaters."""
        found, ports, frontier, seen = [], [], [net], set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design['nets'].get(current, []):
                if owner == 'PIN':
                    if re.match(re.escape(settings['scan_out_port']) + r'\[\d+\]$', pin):
                        ports.append(pin)
                elif pin == 'SCD':
                    found.append(owner)
                elif is_repeater(owner) and direction(owner, pin) == 'INPUT':
                    for out_pin, out_net in nets_of[owner].items():
                        if direction(owner, out_pin) == 'OUTPUT':
                            frontier.append(out_net)
        return found, ports

    expected = dict(zip(*[iter(settings['scan_chains'].split())] * 2))
    total_chains = sum(int(v) for v in expected.values())
    limit = int(settings['scan_chain_limit'])
    scan_flops = {name for name, pins in nets_of.items() if 'SCD' in pins}
    chained = set()
    per_domain = defaultdict(int)

    for index in range(total_chains):
        port = f'{settings["scan_in_port"]}[{index}]'
        start_net = design['pins'].get(port, {}).get('net')
        flops, ends = next_links(start_net) if start_net else ([], [])
        chain = []
        while len(flops) == 1 and not ends and flops[0] not in chain:
            chain.append(flops[0])
            flops, ends = next_links(nets_of[flops[0]].get('Q', nets_of[flops[0]].get('Q_N')))
        well_formed = bool(chain) and ends == [f'{settings["scan_out_port"]}[{index}]'] and not flops
        check.expect(well_formed, f'chain {index} runs from {port} to its scan output ({len(chain)} flops)')
        if not chain:
            continue
        domains = {domain(nets_of[flop].get('CLK')) for flop in chain}
        chain_domain = next(iter(domains))
        check.expect(len(domains) == 1 and chain_domain in expected,
                     f'chain {index} stays in one domain ({sorted(str(d) for d in domains)})')
        check.expect('stage_1' not in chain[-1], f'chain {index} ends on {chain[-1]}, not a first stage')
        check.expect(len(chain) <= limit, f'chain {index} holds {len(chain)} flops, at most {limit}')
        per_domain[chain_domain] += 1
        chained.update(chain)

    for name, count in expected.items():
        check.expect(per_domain[name] == int(count), f'domain {name} has {per_domain[name]} chains, {count} planned')
    check.expect(chained == scan_flops, f'{len(chained)} of {len(scan_flops)} scan flops are on chains')


def is_physical(master_name, macro):
    return (macro['class'].split()[-1:] in (['WELLTAP'], ['SPACER'])
            or re.search(r'__(decap|fill|tap)', master_name) is not None)


def centre(entry, macro, units):
    width, height = macro['size']
    if entry['orient'] in ('E', 'W', 'FE', 'FW'):
        width, height = height, width
    x, y = entry['place']
    return x + width * units / 2, y + height * units / 2


def check_spares(check, settings, design, macros):
    units = design['units']
    prefix = settings['spare_prefix']
    reach = float(settings['spare_reach']) * units
    components = design['components']

    masters = tcl_words(settings['spare_masters'])
    function_of = {master: function
                   for function, names in zip(masters[0::2], masters[1::2]) for master in tcl_words(names)}
    function_of[settings['spare_tie_master']] = 'tie'
    patch = tcl_words(settings['spare_patch_cells'])
    patch = {function: int(count) for function, count in zip(patch[0::2], patch[1::2])}
    basic = [function for function, count in patch.items()
             if count and count >= float(settings['spare_minimum_share']) * sum(patch.values())]

    # Clusters by number
    pattern = re.compile(re.escape(prefix) + r'_(\d+)_(tie|\d+)$')
    clusters = defaultdict(list)
    for name in components:
        match = pattern.match(name)
        if match:
            clusters[int(match.group(1))].append(name)
    check.expect(bool(clusters), f'{len(clusters)} spare clusters in the DEF')
    if not clusters:
        return
    last = max(clusters)
    missing = [number for number in range(last + 1) if number not in clusters]
    for number in missing:
        check.expect(False, f'spare cluster {number} is missing from clusters 0 to {last}')
    if not missing:
        check.expect(True, f'spare clusters 0 to {last}, none missing')

    def place_of(name):
        return centre(components[name], macros[components[name]['master']], units)

    centres = {}
    for number, names in clusters.items():
        xs, ys = zip(*(place_of(name) for name in names))
        centres[number] = (sum(xs) / len(xs), sum(ys) / len(ys))

    # Mix, where a cluster with no register near it has gates for its flops
    mixes = {}
    for number, names in clusters.items():
        counts = defaultdict(int)
        for name in names:
            counts[function_of.get(components[name]['master'], 'other')] += 1
        mixes[number] = dict(counts)
    flopped = [mix for mix in mixes.values() if mix.get('flop')]
    usual = max(flopped or list(mixes.values()), key=lambda mix: flopped.count(mix))
    without_flop = dict(usual)
    without_flop['gate'] = without_flop.get('gate', 0) + without_flop.pop('flop', 0)
    odd = sorted(number for number, mix in mixes.items() if mix not in (usual, without_flop))
    text = ', '.join(f'{usual[f]} {f}' + ('s' if usual[f] > 1 else '') for f in patch if f in usual)
    plain = sum(1 for mix in mixes.values() if mix == without_flop and mix != usual)
    check.expect(not odd, f'every spare cluster holds {text} and a tie, {plain} with gates for the flops'
                 + (f' (clusters {odd[:8]} differ)' if odd else ''))
    short = [f for f in basic if usual.get(f, 0) < 1] + ([] if usual.get('tie') == 1 else ['tie'])
    check.expect(not short and 'other' not in usual,
                 f'a cluster has a tie and each function over {settings["spare_minimum_share"]} of the patch'
                 + (f' (short of {short})' if short else ''))

    # Inputs tied, flop clocks on a clock, no scan flop
    pin_net = {}
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    # A spare that a metal-only change uses has its inputs on signal nets and
    # its output on a net with loads. Every other spare keeps its inputs tied.
    loads = defaultdict(int)
    for net, connections in design['nets'].items():
        for owner, pin in connections:
            if owner != 'PIN' and owner in components:
                direction = macros[components[owner]['master']]['pins'].get(pin)
                if direction == 'INPUT':
                    loads[net] += 1
    faults = []
    used = defaultdict(list)
    free = defaultdict(list)
    for number, names in clusters.items():
        tie = f'{prefix}_{number}_tie'
        low = pin_net.get((tie, 'LO'))
        for name in names:
            if name == tie:
                continue
            master = components[name]['master']
            macro = macros[master]
            if 'SCD' in macro['pins']:
                faults.append(f'{name} is a scan flop')
            inputs = [pin for pin, direction in macro['pins'].items() if direction == 'INPUT']
            outputs = [pin for pin, direction in macro['pins'].items() if direction == 'OUTPUT']
            flop = function_of.get(master) == 'flop'
            signals = [pin for pin in inputs if not (flop and pin == 'CLK') and pin_net.get((name, pin)) != low]
            if flop and (pin_net.get((name, 'CLK')) in (None, low)):
                faults.append(f'{name}/CLK on {pin_net.get((name, "CLK"))}')
            if not signals:
                free[number].append(master)
                continue
            used[number].append(master)
            driven = [pin for pin in outputs if loads.get(pin_net.get((name, pin)), 0) > 0]
            if not driven or low is None or any(pin_net.get((name, pin)) is None for pin in inputs):
                faults.append(f'{name} is joined only in part')
    check.expect(not faults, f'free spares tied to their cluster\'s tie, used spares joined, flop clocks on a clock '
                 f'({len(faults)} faults' + (f', first {faults[:3]})' if faults else ')'))
    used_count = sum(len(masters) for masters in used.values())
    free_count = sum(len(masters) for masters in free.values())
    for number in sorted(used):
        short = lambda master: re.sub(r'^sky130_fd_sc_hd__', '', master)
        check.note(f'cluster {number}: used {" ".join(short(m) for m in sorted(used[number]))}, '
                   f'free {" ".join(short(m) for m in sorted(free[number])) or "none"}')
    check.note(f'spares used {used_count} in {len(used)} clusters, free {free_count}')

    # Keep-outs: SRAMs with halos, hard blockages
    keepouts = [blockage['box'] for blockage in design['blockages'] if not blockage['soft']]
    logic = []
    spares = 0
    for name, entry in components.items():
        macro = macros[entry['master']]
        if not entry['place'] or is_physical(entry['master'], macro):
            continue
        if macro['class'].startswith('BLOCK'):
            width, height = (round(v * units) for v in macro['size'])
            x, y = entry['place']
            left, bottom, right, top = entry['halo'] or (0, 0, 0, 0)
            keepouts.append((x - left, y - bottom, x + width + right, y + height + top))
        elif pattern.match(name):
            spares += 0 if name.endswith('_tie') else 1
        else:
            logic.append((name, centre(entry, macro, units)))

    share = spares / len(logic) if logic else 0.0
    target = float(settings['spare_share'])
    # Repair adds cells after the spare stage, so a later DEF may read a little under the target.
    check.expect(share >= 0.9 * target,
                 f'{spares} spares for {len(logic)} logic cells ({100 * share:.2f}%), target {100 * target:.2f}%')

    # Reach of every logic cell
    buckets = defaultdict(list)
    for x, y in centres.values():
        buckets[(int(x // reach), int(y // reach))].append((x, y))
    farthest, farthest_name, beyond, unmeasured = 0.0, None, 0, 0
    for name, (x, y) in logic:
        if any(x0 < x < x1 and y0 < y < y1 for x0, y0, x1, y1 in keepouts):
            unmeasured += 1
            continue
        i, j = int(x // reach), int(y // reach)
        near = [point for di in (-1, 0, 1) for dj in (-1, 0, 1) for point in buckets.get((i + di, j + dj), [])]
        distance = min(math.hypot(px - x, py - y) for px, py in (near or centres.values()))
        if distance > reach:
            beyond += 1
        if distance > farthest:
            farthest, farthest_name = distance, name
    check.expect(beyond == 0,
                 f'farthest logic cell {farthest / units:.1f} um from a spare cluster ({farthest_name}), '
                 f'{beyond} cells over {reach / units:.0f} um, {unmeasured} in keep-outs not measured')


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_file', required=True, help='placed DEF with stitched chains')
    parser.add_argument('--sized-def', required=True, help='scan-inserted DEF that the outline was sized for')
    parser.add_argument('--settings', required=True, action='append',
                        help='layout settings; a later file adds to an earlier one')
    parser.add_argument('--limits', default='signoff/perak_dprx.limits.toml')
    arguments = parser.parse_args()

    for path in (arguments.def_file, arguments.sized_def, *arguments.settings, arguments.limits):
        if not os.path.exists(path):
            print(f'MISS  {path} is missing')
            return 1

    settings = {}
    for path in arguments.settings:
        settings = read_settings(path, settings)
    with open(arguments.limits, 'rb') as handle:
        limits = tomllib.load(handle)
    macros = read_lef([settings['cell_lef'], settings['sram_lef']])
    design = read_def(arguments.def_file)
    sized = read_def(arguments.sized_def)

    check = Checker()
    check_outline(check, settings, design, sized, macros)
    check_macros(check, settings, design, macros)
    check_pins(check, design)
    check_layers(check, settings, design, limits)
    check_chains(check, settings, design, macros)
    if 'spare_prefix' in settings:
        check_spares(check, settings, design, macros)

    print(f'floorplan check: {check.misses} misses')
    return 1 if check.misses else 0


if __name__ == '__main__':
    sys.exit(main())
