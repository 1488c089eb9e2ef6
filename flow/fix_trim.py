import argparse
import collections
import re
import sys

from fix_def import read_def, write_def, net_name, routing, with_routing, upper, read_names


def layer_rules(lef):
    # default width in nm and least area in um2 of each layer
    widths = {}
    areas = {}
    layer = None
    for line in open(lef):
        words = line.replace(';', ' ').split()
        if words[:1] == ['LAYER'] and len(words) > 1:
            layer = words[1]
        elif words[:1] == ['END']:
            layer = None
        elif layer and words[:1] == ['WIDTH'] and len(words) == 2 and layer not in widths:
            widths[layer] = round(float(words[1]) * 1000)
        elif layer and words[:1] == ['AREA'] and len(words) == 2:
            areas[layer] = float(words[1])
    return widths, areas


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2)


def nodes_of(piece):
    x, y = piece['points'][0]
    if piece['kind'] == 'via':
        return [(piece['layer'], x, y), (upper(piece['layer']), x, y)]
    return [(piece['layer'], px, py) for px, py in piece['points']]


class Trim:
    def __init__(self, held_layers, terminals):
        self.held_layers = set(held_layers)
        self.terminals = terminals

    def is_terminal(self, node, holding):
        layer, x, y = node
        if holding and layer in self.held_layers:
            return True
        return any(layer in layers and x1 <= x <= x2 and y1 <= y <= y2
                   for layers, x1, y1, x2, y2 in self.terminals)

    def held(self, piece):
        if piece.get('anchor'):
            return True
        if piece['kind'] == 'via':
            return upper(piece['layer']) in self.held_layers
        return piece['layer'] in self.held_layers

    def mark_anchors(self, pieces):
        # metal under a held via stays with it, so that the via keeps its landing
        for piece in pieces:
            piece['anchor'] = False
        bottoms = {(p['layer'], *p['points'][0]) for p in pieces
                   if p['kind'] == 'via' and upper(p['layer']) in self.held_layers}
        for piece in pieces:
            if piece['kind'] == 'via' or piece['layer'] in self.held_layers:
                continue
            if piece['kind'] == 'patch':
                piece['anchor'] = (piece['layer'], *piece['points'][0]) in bottoms
            else:
                start, end = piece['points']
                piece['anchor'] = any(layer == piece['layer'] and on_segment((x, y), start, end)
                                      for layer, x, y in bottoms)


    def prune(self, pieces, holding):
        # Leaves that reach no pin are taken off until none is left. A
        # segment that runs past its last live point is cut back to it.
        pieces = [dict(piece) for piece in pieces]
        if holding:
            self.mark_anchors(pieces)
        alive = [True] * len(pieces)
        nodes = set()
        for piece in pieces:
            if piece['kind'] != 'patch':
                nodes.update(nodes_of(piece))
        touch = []
        for piece in pieces:
            if piece['kind'] == 'segment':
                start, end = piece['points']
                touch.append(sorted(n for n in nodes if n[0] == piece['layer'] and on_segment(n[1:], start, end)))
            elif piece['kind'] == 'via':
                touch.append(nodes_of(piece))
            else:
                touch.append([])
        changed = True
        while changed:
            changed = False
            count = collections.Counter()
            for index, touched in enumerate(touch):
                if alive[index]:
                    count.update(touched)
            for index, touched in enumerate(touch):
                piece = pieces[index]
                if not alive[index] or piece['kind'] == 'patch' or (holding and self.held(piece)):
                    continue
                live = [n for n in touched if count[n] > 1 or self.is_terminal(n, holding)]
                if len(live) <= 1:
                    alive[index] = False
                    changed = True
                elif piece['kind'] == 'segment' and not (touched[0] in live and touched[-1] in live):
                    start = (min(n[1] for n in live), min(n[2] for n in live))
                    end = (max(n[1] for n in live), max(n[2] for n in live))
                    piece['points'] = [start, end]
                    piece['text'] = f"{piece['layer']} ( {start[0]} {start[1]} ) ( {end[0]} {end[1]} )"
                    touch[index] = [n for n in touched if n in live]
                    changed = True
        count = collections.Counter()
        for index, touched in enumerate(touch):
            if alive[index]:
                count.update(touched)
        for index, piece in enumerate(pieces):
            if piece['kind'] == 'patch':
                node = (piece['layer'], *piece['points'][0])
                alive[index] = count[node] > 0 or self.is_terminal(node, holding) or \
                    (holding and self.held(piece))
        return [piece for index, piece in enumerate(pieces) if alive[index]]


def landing_patches(dead, widths, areas):
    # A held via left at a dead end lands on a patch of a quarter more than
    # the least area of its layer, because the wire that it landed on is gone.
    patches = []
    for piece in dead:
        if piece['kind'] != 'via' or piece.get('anchor'):
            continue
        layer = piece['layer']
        x, y = piece['points'][0]
        half_width = widths[layer] // 2
        half_length = -(-round(1.25 * areas[layer] * 1e6 / widths[layer]) // 2)
        text = f'{layer} ( {x} {y} ) RECT ( {-half_length} {-half_width} {half_length} {half_width} )'
        patches.append({'layer': layer, 'points': [(x, y)], 'kind': 'patch', 'text': text, 'via': None})
    return patches


def stub_shape(net, piece, widths):
    layer = piece['layer']
    x, y = piece['points'][0]
    if piece['kind'] == 'via':
        return f"{net} via {piece['via']} {x} {y}"
    if piece['kind'] == 'patch':
        dx1, dy1, dx2, dy2 = map(int, re.findall(r'-?\d+', piece['text'].split('RECT')[1]))
        return f'{net} rect {layer} {x + dx1} {y + dy1} {x + dx2} {y + dy2}'
    half = widths[layer] // 2
    (x1, y1), (x2, y2) = piece['points']
    return f'{net} rect {layer} {min(x1, x2) - half} {min(y1, y2) - half} {max(x1, x2) + half} {max(y1, y2) + half}'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='design', required=True, help='the design after the edits')
    parser.add_argument('--terminals', required=True, help='pins that each changed net still reaches')
    parser.add_argument('--lef', required=True, help='the technology LEF, for the wire widths')
    parser.add_argument('--held', nargs='+', required=True, help='layers whose wires never change')
    parser.add_argument('--out', required=True, help='the design with the changed nets cut back')
    parser.add_argument('--route-input', required=True, help='the same without the held dead ends')
    parser.add_argument('--stubs', required=True, help='shapes of the held dead ends')
    args = parser.parse_args()

    widths, areas = layer_rules(args.lef)
    terminals = collections.defaultdict(list)
    for line in open(args.terminals):
        words = line.split()
        if words:
            terminals[words[0].replace('\\', '')].append((words[1].split(','), *map(int, words[2:6])))

    head, nets, tail = read_def(args.design)
    trimmed = list(nets)
    route_input = list(nets)
    stubs = []
    found = set()
    for index, statement in enumerate(nets):
        name = net_name(statement)
        if name not in terminals:
            continue
        found.add(name)
        pieces = routing(statement)
        trim = Trim(args.held, terminals[name])
        kept = trim.prune(pieces, holding=True)
        bare = {piece['text'] for piece in trim.prune(pieces, holding=False)}
        dead = [piece for piece in kept if piece['text'] not in bare]
        patches = landing_patches(dead, widths, areas)
        dead += patches
        kept += patches
        trimmed[index] = with_routing(statement, kept)
        route_input[index] = with_routing(statement, [p for p in kept if p['text'] in bare])
        stubs += [stub_shape(name, piece, widths) for piece in dead]
        print(f'{name}: {len(pieces)} pieces, {len(kept)} kept, {len(dead)} held dead ends')
    missing = set(terminals) - found
    if missing:
        sys.exit(f'FAIL changed nets not in {args.design}: {" ".join(sorted(missing))}')
    write_def(args.out, head, trimmed, tail)
    write_def(args.route_input, head, route_input, tail)
    open(args.stubs, 'w').write(''.join(line + '\n' for line in stubs))


if __name__ == '__main__':
    main()
