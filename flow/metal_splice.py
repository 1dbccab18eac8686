#!/usr/bin/env python3
# Metal-only splice and record

import argparse
import collections
import os
import re
import sys

SPARE = re.compile(r'^spare_(\d+)_(\d+)_([A-Za-z0-9]+)_(\d+)$')
POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)')


def sections(path):
    """Split a DEF into its head, its named sections and its tail, as lists of lines."""
    head, parts, order = [], {}, []
    current = None
    with open(path) as stream:
        for line in stream:
            word = line.split(' ', 1)[0].strip()
            if current is None and word in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'NETS', 'VIAS',
                                            'NONDEFAULTRULES', 'BLOCKAGES', 'FILLS'):
                current = word
                parts[current] = [line]
                order.append(current)
            elif current is not None:
                parts[current].append(line)
                if line.startswith('END ' + current):
                    current = None
            elif not order:
                head.append(line)
            else:
                parts.setdefault('tail', []).append(line)
    return head, parts, order


def entries(lines):
    """Net entries of a NETS or SPECIALNETS section, in order, as (name, lines)."""
    found = []
    for line in lines[1:-1]:
        if line.startswith('    - '):
            found.append((line.split()[1], [line]))
        else:
            found[-1][1].append(line)
    return found


def split_entry(lines):
    """Connections and routing of a net entry; the routing starts at its first '+ ROUTED'."""
    for index, line in enumerate(lines):
        if line.lstrip().startswith('+ ROUTED') or line.lstrip().startswith('+ FIXED') or line.lstrip().startswith('+ COVER'):
            return lines[:index], lines[index:]
    return lines, []


def connections(lines):
    text = ' '.join(lines)
    text = text.split(' + ', 1)[0]
    return re.findall(r'\( (\S+) (\S+) \)', text)


def statements(routing):
    """Routing statements with every '*' written out, one string each."""
    text = ' '.join(line.strip() for line in routing).rstrip(';').strip()
    pieces = re.split(r'(?:^|\s)(?:\+ ROUTED|\+ FIXED|\+ COVER|NEW)\s', ' ' + text)
    found = []
    for piece in pieces:
        piece = piece.strip()
        if not piece:
            continue
        previous = None
        out = []
        position = 0
        for match in POINT.finditer(piece):
            out.append(piece[position:match.start()])
            x, y, extension = match.groups()
            if previous is not None:
                x = previous[0] if x == '*' else x
                y = previous[1] if y == '*' else y
            point = '( %s %s%s )' % (x, y, ' ' + extension if extension else '')
            if 'RECT' not in piece[max(0, match.start() - 6):match.start()]:
                previous = (x, y)
            out.append(point)
            position = match.end()
        out.append(piece[position:])
        found.append(' '.join(''.join(out).split()))
    return found


def statement_layers(statement, via_layers):
    words = statement.split()
    layers = {words[0]}
    for word in words[1:]:
        if word in via_layers:
            layers.update(via_layers[word])
    return layers


def statement_length(statement):
    words = statement.split()
    if 'RECT' in words:
        return 0.0
    points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement)]
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:])) / 1000.0


def statement_vertices(statement, via_layers):
    """Layer and place of each point of a routing statement; a via adds its metal layers."""
    words = statement.split()
    points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement)]
    found = [(words[0], x, y) for x, y in points]
    if points and words[-1] in via_layers:
        x, y = points[-1]
        found += [(layer, x, y) for layer in via_layers[words[-1]] if layer.startswith('M')]
    return found


def reverse_statement(statement):
    words = statement.split()
    points = POINT.findall(statement)
    return '%s %s' % (words[0], ' '.join('( %s %s%s )' % (x, y, ' ' + extension if extension else '')
                                          for x, y, extension in reversed(points)))


def order_branch(old, branch, via_layers):
    """Order a branch's statements so that each starts at a point already drawn, beginning at the
    tapped net's own wire, since a reader joins a new path only where its first point lies on an
    earlier point of the net. A branch whose first point lies inside an old segment gets a piece
    of wire from the segment's end to that point, over the old wire."""
    known = set()
    segments = []
    for statement in old:
        known.update(statement_vertices(statement, via_layers))
        words = statement.split()
        points = [(int(x), int(y)) for x, y, _ in POINT.findall(statement)]
        if 'RECT' not in words:
            segments += [(words[0], a, b) for a, b in zip(points, points[1:])]
    pending = list(branch)
    ordered = []
    while pending:
        chosen = None
        for statement in pending:
            vertices = statement_vertices(statement, via_layers)
            words = statement.split()
            if vertices and vertices[0] in known:
                chosen = (statement, statement)
            elif len(POINT.findall(statement)) == 1 and words[-1] in via_layers and any(vertex in known for vertex in vertices):
                # A via reached on its other metal layer starts there
                layer = next(vertex[0] for vertex in vertices if vertex in known)
                chosen = (statement, ' '.join([layer] + words[1:]))
            elif len(vertices) == 2 and words[-1] not in via_layers and 'RECT' not in words and vertices[-1] in known:
                chosen = (statement, reverse_statement(statement))
            if chosen:
                break
        if chosen is None:
            for statement in pending:
                layer, x, y = statement_vertices(statement, via_layers)[0]
                inside = [(a, b) for name, a, b in segments if name == layer and
                          min(a[0], b[0]) <= x <= max(a[0], b[0]) and min(a[1], b[1]) <= y <= max(a[1], b[1])
                          and (a[0] == b[0] == x or a[1] == b[1] == y)]
                if inside:
                    a, _ = inside[0]
                    connector = '%s ( %d %d ) ( %d %d )' % (layer, a[0], a[1], x, y)
                    ordered.append(connector)
                    known.update(statement_vertices(connector, via_layers))
                    chosen = (statement, statement)
                    break
        if chosen is None:
            sys.exit('Metal splice: %d statements of a branch do not join its net: %s' % (len(pending), pending[0]))
        pending.remove(chosen[0])
        ordered.append(chosen[1])
        known.update(statement_vertices(chosen[1], via_layers))
    return ordered


def via_layers_of(tech_lef, parts):
    layers = {}
    name = None
    with open(tech_lef) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ['VIA'] and len(words) >= 2:
                name = words[1]
                layers[name] = set()
            elif name and words[:1] == ['LAYER']:
                layers[name].add(words[1])
            elif name and words[:1] == ['END'] and words[1:2] == [name]:
                name = None
    name = None
    for line in parts.get('VIAS', [])[1:-1]:
        words = line.split()
        if words[:1] == ['-']:
            name = words[1]
            layers[name] = set()
        if name:
            if '+ LAYERS' in line:
                index = words.index('LAYERS')
                layers[name].update(words[index + 1:index + 4])
            for index, word in enumerate(words):
                if word in ('RECT', 'POLYGON') and index + 1 < len(words):
                    layers[name].add(words[index + 1])
    return layers


def layer_shapes(parts, via_layers):
    """Routing statements of every net, grouped by the layers that they touch."""
    shapes = collections.defaultdict(collections.Counter)
    for section in ('SPECIALNETS', 'NETS'):
        for name, lines in entries(parts.get(section, ['', ''])):
            for statement in statements(split_entry(lines)[1]):
                for layer in statement_layers(statement, via_layers):
                    shapes[layer][(section, name, statement)] += 1
    return shapes


def layer_order(name):
    match = re.match(r'^([A-Za-z]+)(\d+)$', name)
    return (match.group(1), int(match.group(2))) if match else (name, 0)


def compare(start_parts, start_head, final_parts, final_head, via_layers, out, held):
    """Compare sections and every layer's shapes of two DEFs; return the held layers that differ."""
    def plain(lines):
        return [line for line in lines if not line.startswith('#')]

    out.append('Sections against the start')
    for section in ['head', 'VIAS', 'NONDEFAULTRULES', 'COMPONENTS', 'PINS', 'SPECIALNETS']:
        start = plain(start_head) if section == 'head' else start_parts.get(section, [])
        final = plain(final_head) if section == 'head' else final_parts.get(section, [])
        out.append('  %-16s %s' % (section, 'unchanged' if start == final else 'CHANGED'))
    out.append('')

    start_shapes = layer_shapes(start_parts, via_layers)
    final_shapes = layer_shapes(final_parts, via_layers)
    changed_held = []
    out.append('Routing shapes by layer (statements of wire or via that touch the layer)')
    out.append('  %-6s %10s %10s %9s %9s' % ('layer', 'start', 'final', 'removed', 'added'))
    layers = sorted(set(start_shapes) | set(final_shapes), key=layer_order)
    for layer in layers:
        if not re.match(r'^[MV]\d$', layer):
            continue
        start = start_shapes.get(layer, collections.Counter())
        final = final_shapes.get(layer, collections.Counter())
        removed = sum((start - final).values())
        added = sum((final - start).values())
        out.append('  %-6s %10d %10d %9d %9d%s' % (layer, sum(start.values()), sum(final.values()), removed, added,
                                                  '  held' if layer in held else ''))
        if layer in held and (removed or added):
            changed_held.append(layer)
    out.append('')
    return changed_held


def spare_table(components, used):
    clusters = collections.defaultdict(collections.Counter)
    for line in components[1:-1]:
        words = line.split()
        if words[:1] != ['-']:
            continue
        match = SPARE.match(words[1])
        if match and not match.group(3).startswith('tie'):
            clusters[(int(match.group(1)), int(match.group(2)))][match.group(3)] += 1
    used_by = collections.defaultdict(collections.Counter)
    for name in used:
        match = SPARE.match(name)
        used_by[(int(match.group(1)), int(match.group(2)))][match.group(3)] += 1
    return clusters, used_by


def main():
    parser = argparse.ArgumentParser(description='Splice the routed changed nets into the start DEF and record the change.')
    parser.add_argument('--check', metavar='DEF', help='compare a finished DEF with the start instead')
    arguments = parser.parse_args()

    start_def = os.environ['METAL_DEF']
    out_dir = os.environ['METAL_OUT']
    tech_lef = os.path.join(os.environ.get('FLOW_HOME', '/opt/orfs/flow'), 'platforms/asap7/lef/asap7_tech_1x_201209.lef')
    held = {'M6', 'M7', 'M8', 'M9', 'V5', 'V6', 'V7', 'V8'}

    print('Metal splice: reading %s' % start_def)
    start_head, start_parts, start_order = sections(start_def)
    via_layers = via_layers_of(tech_lef, start_parts)

    if arguments.check:
        print('Metal splice: comparing %s' % arguments.check)
        final_head, final_parts, _ = sections(arguments.check)
        report = ['Finished layout %s against %s' % (arguments.check, start_def), '']
        changed = compare(start_parts, start_head, final_parts, final_head, via_layers, report, held)
        report.append('Held layers changed: %s' % (' '.join(changed) if changed else 'none'))
        path = os.path.join(out_dir, 'check.txt')
        with open(path, 'w') as stream:
            stream.write('\n'.join(report) + '\n')
        print('\n'.join(report))
        print('Wrote %s' % path)
        return 1 if changed else 0

    # Read the classes and the routed changed nets
    classes = {}
    branches = {}
    with open(os.path.join(out_dir, 'changes.txt')) as stream:
        for line in stream:
            words = line.split()
            classes[words[1]] = words[0]
            if words[0] == 'tapped':
                branches[words[1]] = words[2]
    print('Metal splice: %d changed nets' % len(classes))
    _, scratch_parts, _ = sections(os.path.join(out_dir, 'scratch.def'))
    wanted = set(classes) | set(branches.values())
    scratch = {name: lines for name, lines in entries(scratch_parts['NETS']) if name in wanted}
    missing = sorted(wanted - set(scratch))
    if missing:
        sys.exit('Metal splice: no routed entry for %s' % ' '.join(missing))

    # Build each changed net's entry
    start_entries = entries(start_parts['NETS'])
    start_by_name = dict(start_entries)
    spliced = {}
    rows = []
    for name in sorted(classes):
        kind = classes[name]
        if kind == 'tapped':
            # Keep the start entry's connections and wires, and add the branch's pins and wires
            old_header, old_routing = split_entry(start_by_name[name])
            branch_header, branch_routing = split_entry(scratch[branches[name]])
            pins = ''.join(' ( %s %s )' % pin for pin in connections(branch_header) if pin[0] != 'PIN')
            text = ''.join(old_header)
            position = text.find(' + USE')
            position = position if position >= 0 else len(text.rstrip('\n'))
            header = [text[:position] + pins + text[position:]]
            drawn = order_branch(statements(old_routing), statements(branch_routing), via_layers)
            body = old_routing[:-1] + [old_routing[-1].rstrip('\n').rstrip(';').rstrip() + '\n']
            body += ['      NEW %s\n' % statement for statement in drawn]
            body[-1] = body[-1].rstrip('\n') + ' ;\n'
            spliced[name] = header + body
        else:
            header, routing = split_entry(scratch[name])
            spliced[name] = scratch[name]
            drawn = statements(routing)
        length = sum(statement_length(statement) for statement in drawn)
        layers = set()
        for statement in drawn:
            layers |= statement_layers(statement, via_layers)
        before = set(connections(split_entry(start_by_name[name])[0])) if name in start_by_name else set()
        after = set(connections(header))
        rows.append((name, kind, len(before - after), len(after - before), length, ' '.join(sorted((layer for layer in layers if re.match(r'^[MV]\d$', layer)), key=layer_order))))

    # Write the patched DEF: changed entries in place, new nets at the end
    nets = start_parts['NETS']
    count = len(start_entries) + sum(1 for name in classes if name not in start_by_name)
    lines = ['NETS %d ;\n' % count]
    for name, entry in start_entries:
        lines.extend(spliced.get(name, entry))
    for name in sorted(classes):
        if name not in start_by_name:
            lines.extend(spliced[name])
    lines.append(nets[-1])
    start_parts['NETS'] = lines
    patched = os.path.join(out_dir, 'patched.def')
    with open(patched, 'w') as stream:
        stream.writelines(start_head)
        for section in start_order:
            stream.writelines(start_parts[section])
        stream.writelines(start_parts.get('tail', []))
    print('Metal splice: wrote %s with %d nets' % (patched, count))

    # Record the change
    report = ['Metal-only change of %s' % start_def, '']
    report.append('Changed nets')
    report.append('  %-28s %-9s %5s %5s %8s  %s' % ('net', 'class', 'off', 'on', 'new um', 'new wire on'))
    for name, kind, off, on, length, layers in rows:
        report.append('  %-28s %-9s %5d %5d %8.2f  %s' % (name, kind, off, on, length, layers))
    report.append('')
    rerouted = [row[0] for row in rows if row[1] == 'rerouted']
    report.append('Nets rerouted (%d): %s' % (len(rerouted), ' '.join(rerouted) if rerouted else 'none'))
    tapped = [row[0] for row in rows if row[1] == 'tapped']
    report.append('Nets tapped, old wires kept (%d): %s' % (len(tapped), ' '.join(tapped) if tapped else 'none'))
    report.append('')

    used = set()
    for name in classes:
        for instance, pin in connections(split_entry(spliced[name])[0]):
            match = SPARE.match(instance)
            if match and not match.group(3).startswith('tie') and pin == 'Y':
                used.add(instance)
    clusters, used_by = spare_table(start_parts['COMPONENTS'], used)
    kinds = sorted({kind for counter in clusters.values() for kind in counter})
    report.append('Spare gates used (output connected), by cluster (column_row) and kind, and those left in every cluster')
    report.append('  %-8s ' % 'cluster' + ' '.join('%8s' % kind for kind in kinds))
    for cluster in sorted(used_by):
        report.append('  %-8s ' % ('%d_%d' % cluster) + ' '.join('%8d' % used_by[cluster][kind] for kind in kinds))
    total = collections.Counter()
    for counter in clusters.values():
        total.update(counter)
    used_total = collections.Counter()
    for counter in used_by.values():
        used_total.update(counter)
    report.append('  %-8s ' % 'used' + ' '.join('%8d' % used_total[kind] for kind in kinds))
    report.append('  %-8s ' % 'left' + ' '.join('%8d' % (total[kind] - used_total[kind]) for kind in kinds))
    report.append('  Used: %s' % (' '.join(sorted(used)) if used else 'none'))
    report.append('')

    final_head, final_parts, _ = sections(patched)
    changed = compare(sections(start_def)[1], start_head, final_parts, final_head, via_layers, report, held)
    report.append('Held layers changed: %s' % (' '.join(changed) if changed else 'none'))
    path = os.path.join(out_dir, 'record.txt')
    with open(path, 'w') as stream:
        stream.write('\n'.join(report) + '\n')
    print('\n'.join(report))
    print('Wrote %s' % path)
    return 1 if changed else 0


if __name__ == '__main__':
    sys.exit(main())
