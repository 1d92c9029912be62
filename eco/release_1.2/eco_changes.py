#!/usr/bin/env python3
"""Register-level difference between two synthesized netlists, written as Tcl lists for flow/eco_reset.tcl."""
import re
import sys
from collections import Counter

OUTPUTS = {"Q", "Y", "X", "L_HI", "L_LO", "Q_N"}


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        cells[name.lstrip("\\")] = (master, pins)
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (name, master)
    return cells, drivers


def registers(cells, drivers):
    found = {}
    for name, (master, pins) in cells.items():
        if "RESET_B" not in pins:
            continue
        reset = pins["RESET_B"]
        driver = drivers.get(reset)
        kind = "tie" if driver and driver[1].startswith("sg13g2_tie") else reset
        found[name] = (master, kind, pins)
    return found


def base(name):
    return re.sub(r"\$_DFF_\w+$", "", name)


def anonymous(name):
    return re.fullmatch(r"_\d+_", name) is not None


def fail(message):
    sys.exit(f"eco_changes: {message}")


old_cells, old_drivers = read_netlist(sys.argv[1])
new_cells, new_drivers = read_netlist(sys.argv[2])
old = registers(old_cells, old_drivers)
new = registers(new_cells, new_drivers)
if len(old) < 10000 or len(new) < 10000:
    fail(f"only {len(old)} and {len(new)} registers read")

old_named = {base(n): n for n in old if not anonymous(n)}
new_named = {base(n): n for n in new if not anonymous(n)}

# ANONYMOUS REGISTERS
# Registers that synthesis left without a name must match as a set of cell and reset kinds.
def anonymous_kinds(regs):
    return Counter((m, "tie" if k == "tie" else "net") for n, (m, k, _) in regs.items() if anonymous(n))

if anonymous_kinds(old) != anonymous_kinds(new):
    fail(f"unnamed registers differ: {anonymous_kinds(old)} against {anonymous_kinds(new)}")

# RESETS MOVED AND REGISTERS SPLIT
resets = []
splits = []
for key in sorted(set(old_named) | set(new_named)):
    if key not in new_named:
        fail(f"register {old_named[key]} is gone")
    new_name = new_named[key]
    new_master, new_kind, new_pins = new[new_name]
    if key not in old_named:
        twins = [n for n, (m, k, p) in new.items()
                 if n != new_name and p.get("D") == new_pins.get("D") and base(n) in old_named]
        if len(twins) != 1:
            fail(f"added register {new_name} shares its D with {twins}, not with one kept register")
        twin = twins[0]
        twin_q = new[twin][2]["Q"]
        keep = sorted(n for n, (m, k, p) in new.items() if p.get("D") == twin_q and n != twin)
        reset = "tie" if new_kind == "tie" else new_kind
        splits.append((new_name, new_master, old_named[base(twin)], reset, keep))
        continue
    old_name = old_named[key]
    old_master, old_kind, _ = old[old_name]
    if old_master != new_master:
        fail(f"{old_name} is {old_master}, {new_name} is {new_master}")
    if (old_kind == "tie") == (new_kind == "tie"):
        continue
    if old_kind != "tie":
        fail(f"{old_name} loses its reset")
    if new_kind not in old_drivers and new_kind not in {p.get("RESET_B") for m, k, p in old.values()}:
        fail(f"{new_name} takes its reset from {new_kind}, which the released netlist lacks")
    resets.append((old_name, new_name, new_kind))

if not resets and not splits:
    fail("no register changed")


def tcl(item):
    return "{" + item + "}"


print("# Written by scripts/eco_changes.py from the synthesized netlists of release 1.1 and of the patched RTL.")
print("set eco_resets {")
for old_name, new_name, net in resets:
    print(f"  {{{tcl(old_name)} {tcl(new_name)} {tcl(net)}}}")
print("}")
print("set eco_splits {")
for new_name, master, twin, net, keep in splits:
    print(f"  {{{tcl(new_name)} {master} {tcl(twin)} {tcl(net)} {{{' '.join(tcl(k) for k in keep)}}}}}")
print("}")
print(f"eco_changes: {len(resets)} resets moved, {len(splits)} registers split", file=sys.stderr)
