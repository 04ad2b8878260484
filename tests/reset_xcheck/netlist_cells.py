#!/usr/bin/env python3
# Netlist cells against the kit models

import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
            "supply0", "supply1", "tri", "always", "initial", "parameter", "localparam"}
NAME = r"(\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(r"^\s*" + NAME + r"\s+" + NAME + r"\s*\(")
MODULE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.M)
SUPPLY = re.compile(r"\.(VDD|VSS|VPWR|VGND)\s*\(")
PHYSICAL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp)")


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: netlist_cells.py NETLIST MODEL...")
    netlist, models = sys.argv[1], sys.argv[2:]

    # collect the modules of the kit models and of the netlist itself
    defined = set()
    for path in models:
        with open(path) as file:
            defined.update(MODULE.findall(file.read()))
    with open(netlist) as file:
        text = file.read()
    defined.update(name.lstrip("\\") for name in MODULE.findall(text))

    # count the instances of each master
    masters = Counter()
    for line in text.splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            masters[match.group(1).lstrip("\\")] += 1
    if not masters:
        print(f"FAIL  no cell instance found in {netlist}")
        return 1

    failed = False
    for master in sorted(masters):
        if master not in defined:
            print(f"FAIL  no model for cell {master} ({masters[master]} instances)")
            failed = True
    supplies = len(SUPPLY.findall(text))
    if supplies:
        print(f"FAIL  {supplies} supply pin connections, which the kit cell models do not have")
        failed = True

    physical = {name: count for name, count in masters.items() if PHYSICAL.fullmatch(name)}
    listed = ", ".join(f"{count} {name}" for name, count in sorted(physical.items())) or "none"
    print(f"reset_xcheck: {sum(masters.values())} instances of {len(masters)} cells, "
          f"physical-only cells kept: {listed}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
