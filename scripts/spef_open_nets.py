#!/usr/bin/env python3
"""List the nets of a SPEF whose parasitics do not join all their pins.

A net is open when the resistors of its *RES section leave one of its *CONN
pins apart from the others, or when a net with two or more pins has no
resistor at all. Nets named in the name map but without a *D_NET section are
not listed here (the flow's extraction leaves out nets without wires).

Usage: spef_open_nets.py FILE.spef
Prints "spef-open: N nets open of M", one line per open net and one line
per pin apart from the part that holds the net's driver, then exits 1
when any net is open, 2 on a file it cannot read or parse, 0 otherwise.
"""
import sys


def find(parent, node):
    root = node
    while parent.setdefault(root, root) != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


def node_name(token, net):
    # A node is a pin (*inst:pin or *port) or an internal node net:index
    if ':' in token:
        owner, index = token.rsplit(':', 1)
        if owner == net:
            return 'N' + index
    return 'P' + token


def pin_name(names, node):
    # Pins print as INSTANCE PIN (or PORT -), with the name map applied
    token = node[1:]
    if node[0] == 'N':
        return f"{token} -"
    if ':' in token:
        owner, pin = token.rsplit(':', 1)
        return f"{names.get(owner, owner)} {pin}"
    return f"{names.get(token, token)} -"


def main(path):
    names = {}
    nets = 0
    opened = []
    section = None
    net = None
    pins = []
    parent = {}
    resistors = 0
    try:
        stream = open(path, encoding='ascii', errors='replace')
    except OSError as error:
        print(f"spef-open: FAIL cannot read {path}: {error}")
        return 2
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                section = 'map'
                continue
            if section == 'map' and key.startswith('*') and key[1:].isdigit() and len(fields) == 2:
                names[key] = fields[1]
                continue
            if key == '*D_NET':
                if len(fields) < 3:
                    print(f"spef-open: FAIL unparsed *D_NET at line {number}")
                    return 2
                section = 'net'
                net = fields[1]
                pins = []
                drivers = []
                parent = {}
                resistors = 0
                nets += 1
                continue
            if net is None:
                continue
            if key in ('*CONN', '*CAP', '*RES', '*INDUC'):
                section = key
                continue
            if key == '*END':
                if len(pins) > 1:
                    roots = {find(parent, pin) for pin in pins}
                    if resistors == 0 or len(roots) > 1:
                        # The pins apart from the driver's part (or from the
                        # largest part where no pin drives)
                        parts = {}
                        for pin in pins:
                            parts.setdefault(find(parent, pin), []).append(pin)
                        if resistors == 0:
                            parts = {pin: [pin] for pin in pins}
                        keep = None
                        for pin in drivers:
                            keep = find(parent, pin) if resistors else pin
                        if keep is None:
                            keep = max(parts, key=lambda root: len(parts[root]))
                        apart = [pin for root, group in parts.items() if root != keep for pin in group]
                        opened.append((names.get(net, net), len(pins), len(parts), resistors,
                                       [pin_name(names, pin) for pin in apart]))
                net = None
                section = None
                continue
            if section == '*CONN' and key in ('*I', '*P'):
                if len(fields) < 3:
                    print(f"spef-open: FAIL unparsed pin at line {number}")
                    return 2
                pin = node_name(fields[1], net)
                pins.append(pin)
                if fields[2] == 'O':
                    drivers.append(pin)
                find(parent, pin)
            elif section == '*RES':
                if len(fields) < 4:
                    print(f"spef-open: FAIL unparsed resistor at line {number}")
                    return 2
                a = find(parent, node_name(fields[1], net))
                b = find(parent, node_name(fields[2], net))
                parent[a] = b
                resistors += 1
    if net is not None:
        print(f"spef-open: FAIL {path} ends inside net {net}")
        return 2
    if nets == 0:
        print(f"spef-open: FAIL no *D_NET in {path}")
        return 2
    print(f"spef-open: {len(opened)} nets open of {nets}")
    for name, count, parts, resistors, apart in opened:
        print(f"spef-open: open {name} {count} pins in {parts} parts, {resistors} resistors")
        for pin in apart:
            print(f"spef-open: apart {name} {pin}")
    return 1 if opened else 0


if __name__ == '__main__':
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
