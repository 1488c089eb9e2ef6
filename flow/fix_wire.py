import argparse
import collections

from fix_def import read_def, net_name, routing, layer_of, read_names


def measure(statement):
    # wire length in um on each metal layer and the vias of each cut layer
    lengths = collections.Counter()
    vias = collections.Counter()
    for piece in routing(statement):
        if piece['kind'] == 'segment':
            (x1, y1), (x2, y2) = piece['points']
            lengths[piece['layer']] += (abs(x2 - x1) + abs(y2 - y1)) / 1000
        elif piece['kind'] == 'via':
            vias[layer_of(piece)] += 1
    return lengths, vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True, help='the DEF before the change')
    parser.add_argument('--changed', required=True, help='the DEF after it')
    parser.add_argument('--touched', required=True, help='names of the changed nets')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    touched = read_names(args.touched)
    totals = {}
    for label, path in (('start', args.start), ('changed', args.changed)):
        lengths = collections.Counter()
        vias = collections.Counter()
        for statement in read_def(path)[1]:
            if net_name(statement) in touched:
                length, via = measure(statement)
                lengths.update(length)
                vias.update(via)
        totals[label] = (lengths, vias)
    layers = sorted(set(totals['start'][0]) | set(totals['changed'][0]))
    cuts = sorted(set(totals['start'][1]) | set(totals['changed'][1]))
    lines = [f'{"layer":10} {"start":>10} {"changed":>10} {"added":>10}']
    for layer in layers:
        before, after = totals['start'][0][layer], totals['changed'][0][layer]
        lines.append(f'{layer:10} {before:10.1f} {after:10.1f} {after - before:10.1f}')
    for cut in cuts:
        before, after = totals['start'][1][cut], totals['changed'][1][cut]
        lines.append(f'{cut:10} {before:10d} {after:10d} {after - before:10d}')
    lines.append(f'wire length in um and vias of the {len(touched)} changed nets')
    open(args.out, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
