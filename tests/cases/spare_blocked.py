import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'scripts'))

from spare_reach import read_cells, read_components, pin_shapes

# A held wire of a net of its own covers the pin and this much around it
# (nm), so that no Via1 can land on the pin.
MARGIN = 300


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='design', required=True)
    parser.add_argument('--cell-lef', required=True)
    parser.add_argument('--pin', required=True, help='instance/pin of the spare to shut in')
    parser.add_argument('--layers', nargs='+', default=['Metal2'])
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    lines = open(args.design).read().split('\n')
    end = lines.index('END NETS') if 'END NETS' in lines else len(lines)
    components = read_components(lines[:end])
    inst, pin = args.pin.split('/')
    shapes = pin_shapes(read_cells(args.cell_lef, 1000), components, inst, pin)
    x1 = min(shape[1] for shape in shapes) - MARGIN
    y1 = min(shape[2] for shape in shapes) - MARGIN
    x2 = max(shape[3] for shape in shapes) + MARGIN
    y2 = max(shape[4] for shape in shapes) + MARGIN
    height = (y2 - y1 + 1) // 2 * 2
    middle = y1 + height // 2

    start = next(index for index, line in enumerate(lines) if re.match(r'^SPECIALNETS \d+ ;$', line))
    count = int(lines[start].split()[1])
    lines[start] = f'SPECIALNETS {count + 1} ;'
    wires = [f'{layer} {height} + SHAPE STRIPE ( {x1} {middle} ) ( {x2} {middle} )' for layer in args.layers]
    block = ['    - spare_blocked + USE SIGNAL', '      + ROUTED ' + '\n      NEW '.join(wires) + ' ;']
    close = lines.index('END SPECIALNETS')
    lines[close:close] = block
    open(args.out, 'w').write('\n'.join(lines))
    print(f'{args.pin} covered on {" ".join(args.layers)} by '
          f'({x1 / 1000:.3f}, {y1 / 1000:.3f}) - ({x2 / 1000:.3f}, {y2 / 1000:.3f})')


if __name__ == '__main__':
    main()
