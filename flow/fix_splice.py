import argparse
import collections
import sys

from fix_def import read_def, write_def, net_name, routing, with_routing, upper, layer_of, read_names


def on_held(piece, held):
    if piece['kind'] == 'via':
        return upper(piece['layer']) in held
    return piece['layer'] in held


def coverage(pieces):
    # vias, patches and the merged extent of every line of wire
    vias = sorted((p['layer'], p['points'][0], p['via']) for p in pieces if p['kind'] == 'via')
    patches = sorted(p['text'] for p in pieces if p['kind'] == 'patch')
    lines = collections.defaultdict(list)
    for piece in pieces:
        if piece['kind'] != 'segment':
            continue
        (x1, y1), (x2, y2) = piece['points']
        if x1 == x2:
            lines[(piece['layer'], 'x', x1)].append((min(y1, y2), max(y1, y2)))
        else:
            lines[(piece['layer'], 'y', y1)].append((min(x1, x2), max(x1, x2)))
    merged = {}
    for key, spans in lines.items():
        joined = []
        for start, end in sorted(spans):
            if joined and start <= joined[-1][1]:
                joined[-1] = (joined[-1][0], max(joined[-1][1], end))
            else:
                joined.append((start, end))
        merged[key] = joined
    return vias, patches, sorted(merged.items())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--trimmed', required=True, help='the design with the changed nets cut back')
    parser.add_argument('--route-input', required=True, help='what the router was given')
    parser.add_argument('--routed', required=True, help="the router's result for the changed nets")
    parser.add_argument('--touched', required=True, help='names of the changed nets')
    parser.add_argument('--held', nargs='+', required=True, help='layers whose wires never change')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    touched = read_names(args.touched)
    held = set(args.held)
    given = {net_name(s): s for s in read_def(args.route_input)[1] if net_name(s) in touched}
    routed = {net_name(s): s for s in read_def(args.routed)[1] if net_name(s) in touched}
    head, nets, tail = read_def(args.trimmed)
    faults = []
    out = []
    for statement in nets:
        name = net_name(statement)
        if name not in touched:
            out.append(statement)
            continue
        if name not in given or name not in routed:
            faults.append(f'net {name} is missing from the router input or result')
            out.append(statement)
            continue
        start = routing(statement)
        given_texts = {p['text'] for p in routing(given[name])}
        dead_ends = [p for p in start if p['text'] not in given_texts]
        result = routing(routed[name])

        # The router may join or split collinear wire, so held layers keep
        # the pieces of the start, once their extent is seen to be the same.
        before = [p for p in start if on_held(p, held)]
        after = [p for p in result + dead_ends if on_held(p, held)]
        if coverage(before) != coverage(after):
            faults.append(f'the router changed wire of net {name} on a held layer')
        final = [p for p in result if not on_held(p, held)] + before
        final += [p for p in dead_ends if not on_held(p, held)]
        out.append(with_routing(statement, final))
    write_def(args.out, head, out, tail)
    for fault in faults:
        print(f'FAIL {fault}')
    if faults:
        sys.exit(1)
    print(f'{len(touched)} changed nets put into the design')


if __name__ == '__main__':
    main()
