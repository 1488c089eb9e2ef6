import re

LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def upper(layer):
    return LAYERS[LAYERS.index(layer) + 1]


def net_name(statement):
    return statement.split()[1].replace('\\', '')


def read_def(path):
    # the lines before NETS, one statement a net, and the lines from END NETS on
    head, nets, tail = [], [], []
    where = head
    pending = []
    for line in open(path).read().split('\n'):
        if where is head and line.startswith('NETS '):
            head.append(line)
            where = nets
            continue
        if where is nets and line.startswith('END NETS'):
            if pending:
                raise ValueError(f'{path}: unfinished net statement before END NETS')
            where = tail
        if where is nets:
            pending.append(line)
            if line.rstrip().endswith(';'):
                nets.append('\n'.join(pending))
                pending = []
            continue
        where.append(line)
    if where is not tail:
        raise ValueError(f'{path}: no NETS section')
    return head, nets, tail


def write_def(path, head, nets, tail):
    open(path, 'w').write('\n'.join(head + nets + tail))


def parse_pieces(body):
    # Each NEW of the router's DEF is one segment, one via or one patch.
    pieces = []
    for chunk in re.split(r'\bNEW\b', body):
        words = chunk.replace('(', ' ( ').replace(')', ' ) ').split()
        if not words:
            continue
        points = []
        extra = []
        x = y = None
        index = 1
        while index < len(words):
            if words[index] == '(':
                end = words.index(')', index)
                values = words[index + 1:end]
                x = x if values[0] == '*' else int(values[0])
                y = y if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = end + 1
            elif words[index] == 'RECT':
                extra.append('RECT')
                index += 7
            else:
                extra.append(words[index])
                index += 1
        if 'RECT' in extra:
            kind = 'patch'
        elif len(points) == 1 and len(extra) == 1:
            kind = 'via'
        elif len(points) == 2 and not extra:
            kind = 'segment'
        else:
            raise ValueError(f'routing piece not understood: {chunk.strip()}')
        pieces.append({'layer': words[0], 'points': points, 'kind': kind, 'text': chunk.strip(),
                       'via': extra[0] if kind == 'via' else None})
    return pieces


def routing(statement):
    if '+ ROUTED' not in statement:
        return []
    return parse_pieces(statement.split('+ ROUTED', 1)[1].rstrip().rstrip(';'))


def with_routing(statement, pieces):
    head = statement.split('+ ROUTED', 1)[0].rstrip()
    if head.endswith(';'):
        head = head[:-1].rstrip()
    if not pieces:
        return head + ' ;'
    return head + '\n      + ROUTED ' + '\n      NEW '.join(piece['text'] for piece in pieces) + ' ;'


def layer_of(piece):
    # a via counts on its cut layer
    if piece['kind'] == 'via':
        return piece['via'].split('_')[0]
    return piece['layer']


def read_names(path):
    return {line.strip().replace('\\', '') for line in open(path) if line.strip()}
