import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))

from fix_def import read_def, write_def, net_name, routing, with_routing, upper
from fix_trim import Trim, landing_patches, layer_rules, stub_shape

SPARE = re.compile(r'^spare_g(\d+)_')
MEMBER = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')
COMPONENT = re.compile(r'^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?\s+\+\s+(PLACED|FIXED|FIRM|COVER)\s+'
                       r'\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)\s*$')
UNPLACED = re.compile(r'^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\w+)?(?:\s+\+\s+UNPLACED)?\s*$')

# The reason for an unreached pin names held Metal1 within NEAR of it, and
# held Metal2 closer than CLEAR to a place on it, which is the Metal2
# spacing and half the long side of a Via1 pad (nm). Places are tried on a
# grid of STEP.
NEAR = 210
CLEAR = 210 + 145
STEP = 10


class Failure(Exception):
    pass


def dbu(text, units):
    return round(float(text) * units)


def read_cells(path, units):
    cells = {}
    name = macro = pin = None
    pin_name = None
    for number, line in enumerate(open(path), 1):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        key = words[0]
        if key == 'MACRO':
            name = words[1]
            macro = {'size': None, 'pins': {}}
            cells[name] = macro
        elif macro is None:
            continue
        elif key == 'END' and words[1:2] == [name]:
            macro = pin = None
        elif key == 'SIZE':
            macro['size'] = (dbu(words[1], units), dbu(words[3], units))
        elif key == 'ORIGIN' and (float(words[1]) or float(words[2])):
            raise Failure(f'{path}:{number}: macro {name} has an origin other than 0 0')
        elif key == 'PIN':
            pin_name = words[1]
            pin = {'direction': None, 'use': 'SIGNAL', 'shapes': [], 'layer': None}
            macro['pins'][pin_name] = pin
        elif key == 'OBS' or (key == 'END' and words[1:2] == [pin_name]):
            pin = None
        elif pin is None:
            continue
        elif key == 'DIRECTION':
            pin['direction'] = words[1]
        elif key == 'USE':
            pin['use'] = words[1]
        elif key == 'LAYER':
            pin['layer'] = words[1]
        elif key == 'RECT':
            if len(words) != 5:
                raise Failure(f'{path}:{number}: unparsed line: {line.strip()}')
            pin['shapes'].append((pin['layer'], *(dbu(word, units) for word in words[1:])))
        elif key in ('POLYGON', 'VIA'):
            raise Failure(f'{path}:{number}: pin shape not understood: {line.strip()}')
    for name, macro in cells.items():
        for pin in macro['pins'].values():
            del pin['layer']
        macro['pins'] = {key: value for key, value in macro['pins'].items()
                         if value['use'] not in ('POWER', 'GROUND')}
    return cells


def read_vias(path, units):
    # the layer shapes of each fixed via of the technology, relative to its center
    vias = {}
    name = None
    layer = None
    for line in open(path):
        words = line.replace(';', ' ').split()
        if not words:
            continue
        if words[0].upper() == 'VIA' and len(words) >= 2 and name is None:
            name = words[1]
            vias[name] = []
        elif name and words[0] == 'END' and words[1:2] == [name]:
            name = None
        elif name and words[0] == 'LAYER':
            layer = words[1]
        elif name and words[0] == 'RECT':
            vias[name].append((layer, *(dbu(word, units) for word in words[1:5])))
    return vias


def generated_vias(head):
    # vias of the DEF's own VIAS section, made from a via rule
    vias = {}
    text = '\n'.join(head)
    match = re.search(r'^VIAS \d+ ;(.*?)^END VIAS', text, re.S | re.M)
    if not match:
        return vias
    for statement in match.group(1).split(';'):
        words = statement.split()
        if not words:
            continue
        fields = {}
        index = 2
        while index < len(words):
            if words[index] != '+':
                raise Failure(f'via not understood: {statement.strip()}')
            key = words[index + 1]
            size = {'VIARULE': 1, 'CUTSIZE': 2, 'LAYERS': 3, 'CUTSPACING': 2, 'ENCLOSURE': 4,
                    'ROWCOL': 2, 'ORIGIN': 2, 'OFFSET': 4}.get(key)
            if size is None:
                raise Failure(f'via not understood: {statement.strip()}')
            fields[key] = words[index + 2:index + 2 + size]
            index += 2 + size
        cut_x, cut_y = map(int, fields['CUTSIZE'])
        space_x, space_y = map(int, fields['CUTSPACING'])
        rows, columns = map(int, fields['ROWCOL'])
        bottom_x, bottom_y, top_x, top_y = map(int, fields['ENCLOSURE'])
        origin_x, origin_y = map(int, fields.get('ORIGIN', ['0', '0']))
        offsets = list(map(int, fields.get('OFFSET', ['0'] * 4)))
        half_x = (columns * cut_x + (columns - 1) * space_x) // 2
        half_y = (rows * cut_y + (rows - 1) * space_y) // 2
        bottom, cut, top = fields['LAYERS']
        vias[words[1]] = [
            (bottom, origin_x + offsets[0] - half_x - bottom_x, origin_y + offsets[1] - half_y - bottom_y,
             origin_x + offsets[0] + half_x + bottom_x, origin_y + offsets[1] + half_y + bottom_y),
            (top, origin_x + offsets[2] - half_x - top_x, origin_y + offsets[3] - half_y - top_y,
             origin_x + offsets[2] + half_x + top_x, origin_y + offsets[3] + half_y + top_y)]
    return vias


def read_components(head):
    components = {}
    inside = False
    pending = ''
    for line in head:
        if line.startswith('COMPONENTS '):
            inside = True
            continue
        if not inside:
            continue
        if line.startswith('END COMPONENTS'):
            break
        pending = f'{pending} {line.strip()}'.strip()
        if not pending.endswith(';'):
            continue
        statement = pending[:-1].strip()
        pending = ''
        placed = COMPONENT.match(statement)
        if placed:
            name, master, _, x, y, orient = placed.groups()
            components[name.replace('\\', '')] = (master, int(x), int(y), orient)
        elif UNPLACED.match(statement):
            name, master = UNPLACED.match(statement).groups()
            components[name.replace('\\', '')] = (master, None, None, None)
        else:
            raise Failure(f'unparsed component: {statement}')
    if not inside:
        raise Failure('no COMPONENTS section')
    return components


def members(statement):
    # instance, pin and the instance as the DEF spells it
    start = re.search(r'\s\+\s', statement)
    head = statement[:start.start()] if start else statement.rstrip().rstrip(';')
    words = head.split(None, 2)
    if len(words) < 3:
        return []
    return [(inst.replace('\\', ''), pin, inst) for inst, pin in MEMBER.findall(words[2])]


def with_members(statement, kept):
    start = re.search(r'\s\+\s', statement)
    rest = statement[start.start():] if start else ' ;'
    name = statement.split()[1]
    return f'    - {name} ' + ' '.join(f'( {raw} {pin} )' for _, pin, raw in kept) + rest


def pin_shapes(cells, components, inst, pin):
    master, x, y, orient = components[inst]
    if x is None:
        raise Failure(f'{inst} is not placed')
    width, height = cells[master]['size']
    shapes = []
    for layer, x1, y1, x2, y2 in cells[master]['pins'][pin]['shapes']:
        if orient == 'N':
            box = (x1, y1, x2, y2)
        elif orient == 'FS':
            box = (x1, height - y2, x2, height - y1)
        elif orient == 'S':
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == 'FN':
            box = (width - x2, y1, width - x1, y2)
        else:
            raise Failure(f'{inst} has orientation {orient}, which the check does not take')
        shapes.append((layer, x + box[0], y + box[1], x + box[2], y + box[3]))
    return shapes


def pins_of(cells, master, direction):
    return sorted(pin for pin, data in cells[master]['pins'].items() if data['direction'] == direction)


def terminal(shapes):
    return (sorted({shape[0] for shape in shapes}), min(s[1] for s in shapes), min(s[2] for s in shapes),
            max(s[3] for s in shapes), max(s[4] for s in shapes))


def read_plan(path):
    groups = collections.defaultdict(list)
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[:2] == ['group', 'name']:
            continue
        if len(words) != 5 or not words[0].isdigit() or not SPARE.match(words[1]):
            raise Failure(f'{path}:{number}: unparsed line: {line.strip()}')
        groups[int(words[0])].append((words[1], words[2]))
    if not groups:
        raise Failure(f'{path} plans no spare cell')
    return groups


def prepare(args):
    cells = read_cells(args.cell_lef, args.units)
    widths, areas = layer_rules(args.tech_lef)
    groups = read_plan(args.plan)
    head, nets, tail = read_def(args.design)
    components = read_components(head)

    # nets of every spare pin, and the clock nets
    spare_names = {name for group in groups.values() for name, _ in group}
    net_of = {}
    index_of = {}
    clocks = set()
    for index, statement in enumerate(nets):
        name = net_name(statement)
        index_of[name] = index
        if '+ USE CLOCK' in statement:
            clocks.add(name)
        for inst, pin, _ in members(statement):
            if inst in spare_names:
                net_of[(inst, pin)] = name

    for number, group in sorted(groups.items()):
        for name, master in group:
            if name not in components:
                raise Failure(f'spare {name} of the plan is not in {args.design}')
            if components[name][0] != master:
                raise Failure(f'spare {name} is a {components[name][0]}, the plan says {master}')
            if master not in cells:
                raise Failure(f'no cell {master} in {args.cell_lef}')

    used = []
    trial_nets = []
    cut = collections.defaultdict(set)
    tried = 0
    for number, group in sorted(groups.items()):
        ties = {}
        for name, master in group:
            if not pins_of(cells, master, 'INPUT') and pins_of(cells, master, 'OUTPUT'):
                for pin in pins_of(cells, master, 'OUTPUT'):
                    if (name, pin) in net_of:
                        ties[net_of[(name, pin)]] = name

        # A spare is used when an output drives a net or an input is on
        # anything but its group's ties and clock.
        logic = []
        loads = []
        for name, master in group:
            inputs = pins_of(cells, master, 'INPUT')
            outputs = pins_of(cells, master, 'OUTPUT')
            if not inputs:
                continue
            taken = [f'{pin} drives {net_of[(name, pin)]}' for pin in outputs if (name, pin) in net_of]
            tried_inputs = []
            for pin in inputs:
                net = net_of.get((name, pin))
                if net in clocks:
                    continue
                if net is not None and (net not in ties or not outputs):
                    taken.append(f'{pin} on {net}')
                else:
                    tried_inputs.append(pin)
            if taken:
                used.append(f'{name} used: {", ".join(taken)}')
                continue
            if outputs:
                logic.append((name, outputs, tried_inputs))
            loads.append((name, tried_inputs))

        # Each output drives a trial net of its own, and each input joins the
        # net of another spare of the group, one input of a cell to a net, so
        # that pins of one cell keep apart as they would in use.
        drivers = [(name, pin) for name, outputs, _ in logic for pin in outputs]
        loads_of = collections.defaultdict(list)
        position = {name: index for index, (name, _) in enumerate(drivers)}
        diode = 0
        for name, inputs in loads:
            if not inputs:
                continue
            if not drivers:
                raise Failure(f'group {number} has no unused spare to drive {name}')
            if name in position:
                start = position[name]
            else:
                start = (4 * diode) % len(drivers)
                diode += 1
            order = [drivers[(start + 1 + step) % len(drivers)] for step in range(len(drivers))]
            others = [driver for driver in order if driver[0] != name] or order
            for k, pin in enumerate(inputs):
                loads_of[others[k % len(others)]].append((name, pin))
                if (name, pin) in net_of:
                    cut[net_of[(name, pin)]].add((name, pin))
        for driver in drivers:
            trial_nets.append((f'{driver[0]}_{driver[1]}_reach', driver, loads_of[driver]))
            tried += 1 + len(loads_of[driver])

    # tie nets lose the inputs that move, and their wire is cut back to the
    # pins that they keep, as the change stage does
    out = args.out
    os.makedirs(out, exist_ok=True)
    stubs = []
    pins = []
    changed = []
    bare_ties = 0
    for net, moved in sorted(cut.items()):
        index = index_of[net]
        statement = nets[index]
        kept = [member for member in members(statement) if (member[0], member[1]) not in moved]
        statement = with_members(statement, kept)
        shapes = {(inst, pin): pin_shapes(cells, components, inst, pin) for inst, pin, _ in kept}

        # A tie left with no load loses all of its wire, because the wire
        # cut back to its pin would stay held and shut in the spares below.
        if len(kept) > 1:
            trim = Trim(args.held, [terminal(value) for value in shapes.values()])
            pieces = routing(statement)
            kept_pieces = trim.prune(pieces, holding=True)
            bare = {piece['text'] for piece in trim.prune(pieces, holding=False)}
            dead = [piece for piece in kept_pieces if piece['text'] not in bare]
            dead += landing_patches(dead, widths, areas)
            nets[index] = with_routing(statement, [piece for piece in kept_pieces if piece['text'] in bare])
            stubs += [stub_shape(net, piece, widths) for piece in dead]
        else:
            nets[index] = with_routing(statement, [])
            bare_ties += 1
        changed.append(net)
        for (inst, pin), boxes in shapes.items():
            pins += [(net, 'tie', inst, pin, *box) for box in boxes]
    for name, driver, loads in trial_nets:
        connections = ' '.join(f'( {inst} {pin} )' for inst, pin in [driver] + loads)
        nets.append(f'    - {name} {connections} + USE SIGNAL ;')
        changed.append(name)
        for role, (inst, pin) in [('output', driver)] + [('input', load) for load in loads]:
            pins += [(name, role, inst, pin, *box) for box in pin_shapes(cells, components, inst, pin)]
    count = re.match(r'^NETS (\d+) ;$', head[-1])
    if not count:
        raise Failure(f'unparsed line: {head[-1]}')
    head[-1] = f'NETS {len(nets)} ;'

    write_def(os.path.join(out, 'route_input.def'), head, nets, tail)
    with open(os.path.join(out, 'stubs.txt'), 'w') as channel:
        channel.write(''.join(line + '\n' for line in stubs))
    with open(os.path.join(out, 'touched.txt'), 'w') as channel:
        channel.write(''.join(name + '\n' for name in changed))
    with open(os.path.join(out, 'pins.txt'), 'w') as channel:
        channel.write(''.join(' '.join(map(str, row)) + '\n' for row in pins))
    with open(os.path.join(out, 'used.txt'), 'w') as channel:
        channel.write(''.join(line + '\n' for line in used))
    for line in used:
        print(line)
    print(f'groups: {len(groups)}, trial nets: {len(trial_nets)}, spare pins to reach: {tried}, '
          f'spares used and left out: {len(used)}, tie nets cut back: {len(cut)}, '
          f'of them left with no load: {bare_ties}, held dead ends: {len(stubs)}')


def overlap(a, b, margin=0):
    return a[0] <= b[2] + margin and b[0] <= a[2] + margin and a[1] <= b[3] + margin and b[1] <= a[3] + margin


def piece_shapes(piece, widths, vias):
    x, y = piece['points'][0]
    if piece['kind'] == 'via':
        if piece['via'] not in vias:
            raise Failure(f'unknown via {piece["via"]}')
        return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in vias[piece['via']]
                if layer in widths]
    if piece['kind'] == 'patch':
        x1, y1, x2, y2 = map(int, re.findall(r'-?\d+', piece['text'].split('RECT')[1]))
        return [(piece['layer'], x + x1, y + y1, x + x2, y + y2)]
    half = widths[piece['layer']] // 2
    (x1, y1), (x2, y2) = piece['points']
    return [(piece['layer'], min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]


def special_shapes(head, vias):
    # wiring of the special nets, which holds the supply grid and any held
    # wire that is not a signal net's own
    text = '\n'.join(head)
    match = re.search(r'^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS', text, re.S | re.M)
    shapes = []
    if not match:
        return shapes
    for statement in match.group(1).split(';'):
        if '+ ROUTED' not in statement:
            continue
        name = statement.split()[1].replace('\\', '')
        for chunk in re.split(r'\bNEW\b', statement.split('+ ROUTED', 1)[1]):
            words = chunk.replace('(', ' ( ').replace(')', ' ) ').split()
            layer, width = words[0], int(words[1])
            index = 2
            points = []
            via = None
            while index < len(words):
                if words[index] == '+' and words[index + 1] == 'SHAPE':
                    index += 3
                elif words[index] == '(':
                    values = words[index + 1:index + 3]
                    x = x if values[0] == '*' else int(values[0])
                    y = y if values[1] == '*' else int(values[1])
                    points.append((x, y))
                    index = words.index(')', index) + 1
                elif index == len(words) - 1 and points:
                    via = words[index]
                    index += 1
                else:
                    raise Failure(f'special wiring not understood: {chunk.strip()}')
            if via:
                if via not in vias:
                    raise Failure(f'unknown via {via}')
                x, y = points[0]
                shapes += [(name, layer_name, x + x1, y + y1, x + x2, y + y2)
                           for layer_name, x1, y1, x2, y2 in vias[via]]
            elif len(points) == 2:
                (x1, y1), (x2, y2) = points
                half = width // 2
                if x1 == x2:
                    shapes.append((name, layer, x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    shapes.append((name, layer, min(x1, x2), y1 - half, max(x1, x2), y1 + half))
            else:
                raise Failure(f'special wiring not understood: {chunk.strip()}')
    return shapes


def connected(pins, shapes):
    # Shapes of one pin or one via belong together, and shapes on one layer
    # join where they touch.
    nodes = [(key, shape) for key, boxes in pins.items() for shape in boxes]
    nodes += [(('piece', number), shape) for number, shape in shapes]
    parent = list(range(len(nodes)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    first = {}
    for index, (key, shape) in enumerate(nodes):
        if key in first:
            parent[find(index)] = find(first[key])
        first.setdefault(key, index)
    for a in range(len(nodes)):
        for b in range(a + 1, len(nodes)):
            if nodes[a][1][0] == nodes[b][1][0] and overlap(nodes[a][1][1:], nodes[b][1][1:]):
                parent[find(a)] = find(b)
    groups = collections.defaultdict(set)
    for index, (key, _) in enumerate(nodes):
        if isinstance(key, str):
            groups[find(index)].add(key)
    return sorted(groups.values(), key=len, reverse=True)


def read_markers(path):
    markers = []
    text = open(path).read()
    kind = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line.startswith('violation type:'):
            kind = line.split(':', 1)[1].strip()
        elif line.startswith('srcs:'):
            continue
        elif line.startswith('bbox'):
            match = re.match(r'bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) - \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\) on Layer (\S+)$', line)
            if not match or kind is None:
                raise Failure(f'{path}:{number}: unparsed line: {line}')
            box = [round(float(value) * 1000) for value in match.groups()[:4]]
            markers.append((kind, match.group(5), box))
            kind = None
        else:
            raise Failure(f'{path}:{number}: unparsed line: {line}')
    return markers


def check(args):
    out = args.dir
    widths, _ = layer_rules(args.tech_lef)
    vias = read_vias(args.tech_lef, args.units)
    held = set(args.held)

    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    roles = {}
    for number, line in enumerate(open(os.path.join(out, 'pins.txt')), 1):
        words = line.split()
        if len(words) != 9:
            raise Failure(f'pins.txt:{number}: unparsed line: {line.strip()}')
        net, role, inst, pin, layer = words[:5]
        pins[net][f'{inst}/{pin}'].append((layer, *map(int, words[5:])))
        roles[f'{inst}/{pin}'] = (net, role)
    touched = [line.strip() for line in open(os.path.join(out, 'touched.txt')) if line.strip()]

    held_lines = open(os.path.join(out, 'held.txt')).read().splitlines()
    held_faults = [line for line in held_lines if line.startswith('FAIL')]
    if not any(line.startswith('held nets:') for line in held_lines):
        raise Failure('held.txt gives no count of held nets')

    # The router step may move a pin to another net of its group, and takes
    # off those that it cannot enter.
    shapes_of = {key: boxes for net in pins.values() for key, boxes in net.items()}
    members_of = collections.defaultdict(dict)
    for net, keys in pins.items():
        for key, boxes in keys.items():
            if roles[key][1] == 'tie':
                members_of[net][key] = boxes
    placed = set()
    for number, line in enumerate(open(os.path.join(out, 'trial.txt')), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in roles:
            raise Failure(f'trial.txt:{number}: unparsed line: {line.strip()}')
        members_of[words[1]][words[0]] = shapes_of[words[0]]
        placed.add(words[0])
    unreached = set()
    for number, line in enumerate(open(os.path.join(out, 'unreached.txt')), 1):
        if line.split() and line.split()[0] not in roles:
            raise Failure(f'unreached.txt:{number}: unparsed line: {line.strip()}')
        unreached.update(line.split())
    pins = members_of

    markers = read_markers(os.path.join(out, 'route_drc.rpt'))
    head, nets, _ = read_def(os.path.join(out, 'routed.def'))
    vias.update(generated_vias(head))
    routed = {net_name(statement): statement for statement in nets}

    faults = list(held_faults)
    reasons = collections.defaultdict(list)
    for key, (_, role) in roles.items():
        if role == 'tie':
            continue
        if key in unreached:
            reasons[key].append('the router finds no way into it')
        elif key not in placed:
            reasons[key].append('the router step lost it')
    for net, keys in pins.items():
        if len(keys) == 1 and roles[next(iter(keys))][1] != 'tie':
            reasons[next(iter(keys))].append('no other pin of its group was left to join it')
    for name in touched:
        if name not in routed:
            faults.append(f'FAIL net {name} is missing from the routed design')
            for key in pins[name]:
                reasons[key].append('its net is missing from the result')
            continue
        pieces = routing(routed[name])
        on_held = [piece for piece in pieces
                   if (upper(piece['layer']) if piece['kind'] == 'via' else piece['layer']) in held]
        if on_held:
            for key in pins[name]:
                reasons[key].append(f'its net has new wire on {on_held[0]["layer"]} or above')
        shapes = [(number, shape) for number, piece in enumerate(pieces)
                  for shape in piece_shapes(piece, widths, vias)]
        islands = connected(pins[name], shapes)
        main = islands[0] if islands and (len(islands[0]) > 1 or len(pins[name]) == 1) else set()
        for key in pins[name]:
            if key not in main:
                reasons[key].append('open')
    for kind, layer, box in markers:
        near = [key for net in touched for key, boxes in pins[net].items()
                if any(shape[0] == layer and overlap(shape[1:], box) for shape in boxes)]
        faults.append(f'FAIL router marker {kind} on {layer} at '
                      f'({box[0] / 1000:.3f}, {box[1] / 1000:.3f}) - ({box[2] / 1000:.3f}, {box[3] / 1000:.3f})'
                      + (f', at {" ".join(sorted(near))}' if near else ''))
        for key in near:
            reasons[key].append(f'router marker {kind} on {layer}')

    if reasons:
        explain(args, shapes_of, reasons, vias, widths)

    tried = [key for key, (_, role) in roles.items() if role != 'tie']
    reached = [key for key in tried if key not in reasons]
    with open(os.path.join(out, 'reach.txt'), 'w') as channel:
        for key in sorted(roles):
            net, role = roles[key]
            state = 'reached' if key not in reasons else 'not reached: ' + '; '.join(reasons[key])
            channel.write(f'{key} {role} {net} {state}\n')
    for key in sorted(reasons):
        net, role = roles[key]
        what = 'tie pin' if role == 'tie' else 'spare'
        faults.append(f'FAIL {what} {key} is not reached: {"; ".join(reasons[key])}')
    for line in faults:
        print(line)
    print(f'spare pins tried: {len(tried)}, reached: {len(reached)}, not reached: {len(tried) - len(reached)}, '
          f'router markers: {len(markers)}, held wire moved: {len(held_faults)}')
    return 1 if faults else 0


def explain(args, shapes_of, reasons, vias, widths):
    # held wire of other nets over or beside each unreached pin, from the
    # router's input
    head, nets, _ = read_def(args.route_input)
    vias.update(generated_vias(head))
    touched = {line.strip() for line in open(os.path.join(args.dir, 'touched.txt'))}
    lower = set(args.access_layers)
    boxes = {key: shapes_of[key] for key in reasons}
    found = collections.defaultdict(set)
    candidates = [(name, layer, x1, y1, x2, y2) for name, layer, x1, y1, x2, y2 in special_shapes(head, vias)
                  if layer in lower]

    # only nets whose extent comes near an unreached pin are read in full
    windows = [(min(s[1] for s in shapes) - 2 * NEAR, min(s[2] for s in shapes) - 2 * NEAR,
                max(s[3] for s in shapes) + 2 * NEAR, max(s[4] for s in shapes) + 2 * NEAR)
               for shapes in boxes.values()]
    for statement in nets:
        name = net_name(statement)
        if name in touched or '+ ROUTED' not in statement:
            continue
        wiring = re.sub(r'RECT \([^)]*\)', '', statement.split('+ ROUTED', 1)[1])
        xs = [int(x) for x in re.findall(r'\(\s*(-?\d+)\s', wiring)]
        ys = [int(y) for y in re.findall(r'\s(-?\d+)\s*\)', wiring)]
        extent = (min(xs) - 1000, min(ys) - 1000, max(xs) + 1000, max(ys) + 1000)
        if not any(overlap(extent, window) for window in windows):
            continue

        # a clock net's default-width pieces are marked TAPER
        for piece in routing(re.sub(r'\bTAPER\b', '', statement)):
            candidates += [(name, *shape) for shape in piece_shapes(piece, widths, vias) if shape[0] in lower]
    for key, shapes in boxes.items():
        near = [(name, layer, box) for name, layer, *box in candidates
                if any(overlap(pin_box, box, CLEAR) for _, *pin_box in shapes)]
        over = sorted({(layer, name) for name, layer, box in near if layer == 'Metal2'})
        beside = sorted({(layer, name) for name, layer, box in near
                         if any(layer == pin_layer and overlap(pin_box, box, NEAR) for pin_layer, *pin_box in shapes)})
        places = free = 0
        blocking = [box for name, layer, box in near if layer == 'Metal2']
        for _, x1, y1, x2, y2 in shapes:
            for x in range(x1, x2 + 1, STEP):
                for y in range(y1, y2 + 1, STEP):
                    places += 1
                    free += not any(b[0] - CLEAR <= x <= b[2] + CLEAR and b[1] - CLEAR <= y <= b[3] + CLEAR
                                    for b in blocking)
        names = ', '.join(name for _, name in over)
        if over and not free:
            reasons[key].append(f'held Metal2 of {names} leaves no place on the pin for a Via1')
        elif over:
            reasons[key].append(f'held Metal2 of {names} leaves {100 * free / places:.0f}% of the pin '
                                f'for a Via1')
        if beside:
            reasons[key].append('held ' + ', '.join(f'{layer} of {name}' for layer, name in beside) +
                                f' within {NEAR / 1000:.2f} um')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('step', choices=['prepare', 'check'])
    parser.add_argument('--def', dest='design', help='the routed layout, which is only read')
    parser.add_argument('--plan', help="the spare stage's plan of groups")
    parser.add_argument('--cell-lef', help='the standard cell LEF')
    parser.add_argument('--tech-lef', required=True)
    parser.add_argument('--held', nargs='+', required=True, help='layers whose wires never change')
    parser.add_argument('--access-layers', nargs='+', default=['Metal1', 'Metal2'],
                        help='layers whose held wires are named as the reason for an unreached pin')
    parser.add_argument('--out', help='folder of the trial, for prepare')
    parser.add_argument('--dir', help='folder of the trial, for check')
    parser.add_argument('--units', type=int, default=1000)
    args = parser.parse_args()
    try:
        if args.step == 'prepare':
            for option in ('design', 'plan', 'cell_lef', 'out'):
                if getattr(args, option) is None:
                    raise Failure(f'prepare needs --{option.replace("_", "-")}')
            prepare(args)
            return 0
        if args.dir is None:
            raise Failure('check needs --dir')
        args.route_input = os.path.join(args.dir, 'route_input.def')
        return check(args)
    except (OSError, ValueError, KeyError, IndexError, Failure) as error:
        print(f'FAIL {error}')
        return 1


if __name__ == '__main__':
    sys.exit(main())
