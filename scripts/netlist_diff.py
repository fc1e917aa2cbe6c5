#!/usr/bin/env python3
# Register difference of two synthesized netlists

import re
import sys
from collections import Counter

CELL = re.compile(r"^\s+([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\S*)\s+(\\\S+|\S+)\s+\(")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def read_netlist(path):
    registers = {}
    cells = Counter()
    with open(path) as handle:
        for line in handle:
            match = CELL.match(line)
            if not match:
                continue
            master, name = match.groups()
            cells[master] += 1
            if REGISTER.match(master):
                registers[name.lstrip("\\")] = master
    if not cells:
        sys.exit(f"netlist_diff: FAIL no cells read from {path}")
    return registers, cells


def base_name(name):
    # Drop the synthesis suffix that names the register's kind
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: netlist_diff.py OLD.v NEW.v")
    old_registers, old_cells = read_netlist(sys.argv[1])
    new_registers, new_cells = read_netlist(sys.argv[2])
    print(f"netlist_diff: old {sys.argv[1]}: {sum(old_cells.values())} cells, {len(old_registers)} registers")
    print(f"netlist_diff: new {sys.argv[2]}: {sum(new_cells.values())} cells, {len(new_registers)} registers")

    # Compare registers by name, ignoring the kind suffix
    old_names = {base_name(name): name for name in old_registers}
    new_names = {base_name(name): name for name in new_registers}
    added = sorted(set(new_names) - set(old_names))
    removed = sorted(set(old_names) - set(new_names))
    unnamed = re.compile(r"^_\d+_$")
    for name in added:
        kind = "unnamed" if unnamed.match(name) else "register"
        print(f"netlist_diff: added {kind} {new_names[name]} ({new_registers[new_names[name]]})")
    for name in removed:
        kind = "unnamed" if unnamed.match(name) else "register"
        print(f"netlist_diff: removed {kind} {old_names[name]} ({old_registers[old_names[name]]})")
    changed = [name for name in set(old_names) & set(new_names)
               if old_registers[old_names[name]] != new_registers[new_names[name]]]
    for name in sorted(changed):
        print(f"netlist_diff: register {name} mapped to {old_registers[old_names[name]]}, "
              f"now {new_registers[new_names[name]]}")

    # Count the cells by type
    for master in sorted(set(old_cells) | set(new_cells)):
        if old_cells[master] != new_cells[master]:
            print(f"netlist_diff: {master} {old_cells[master]} -> {new_cells[master]}")
    named_added = [name for name in added if not unnamed.match(name)]
    named_removed = [name for name in removed if not unnamed.match(name)]
    print(f"netlist_diff: {len(named_added)} registers added, {len(named_removed)} removed, "
          f"{len(added) - len(named_added)} unnamed registers renumbered")


if __name__ == "__main__":
    main()
