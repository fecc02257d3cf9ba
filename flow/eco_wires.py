# WIRES OF AN ECO DATABASE AGAINST ITS START
# Usage: openroad -python -no_init -no_splash -exit flow/eco_wires.py
# Environment: WIRES_START (start .odb), WIRES_ECO (ECO .odb), WIRES_ROUTED (the nets that the ECO
# routed, one a line), WIRES_REPORT (report written).
# Each signal and clock net's wire is compared as the database stores it (every opcode and operand,
# so a single moved point or via counts). A net with a new, changed or lost wire must be one that the
# ECO routed, and every net that the ECO did not route must hold its start wire exactly; otherwise the
# check fails. The report gives the counts and lists the nets with new wires.
import os
import sys

import odb

env = os.environ


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    wires = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            wires[net.getName()] = None
        else:
            wires[net.getName()] = tuple((wire.getOpcode(i), wire.getData(i)) for i in range(wire.length()))
    return wires


start = load(env["WIRES_START"])
eco = load(env["WIRES_ECO"])
with open(env["WIRES_ROUTED"]) as handle:
    routed = {line.rstrip("\n") for line in handle if line.strip()}

same = []
new_wire = []
removed = [name for name in start if name not in eco]
added = [name for name in eco if name not in start]
for name, wire in eco.items():
    if name not in start:
        if wire is not None:
            new_wire.append(name)
        continue
    if start[name] == wire:
        if wire is not None:
            same.append(name)
    else:
        new_wire.append(name)

unexpected = sorted(name for name in new_wire if name not in routed)
lines = [
    f"start nets (signal and clock): {len(start)}",
    f"ECO nets (signal and clock): {len(eco)}",
    f"nets removed by the ECO: {len(removed)}",
    f"nets added by the ECO: {len(added)}",
    f"nets whose wire is as at the start: {len(same)}",
    f"nets with a new or changed wire: {len(new_wire)}",
    f"nets that the ECO routed: {len(routed)}",
    f"nets with a new or changed wire that the ECO did not route: {len(unexpected)}",
]
with open(env["WIRES_REPORT"], "w") as out:
    out.write("# Written by flow/eco_wires.py\n")
    out.write("\n".join(lines) + "\n")
    if unexpected:
        out.write("\n# changed but not routed by the ECO\n" + "\n".join(unexpected) + "\n")
    out.write("\n# nets with new wires\n" + "\n".join(sorted(new_wire)) + "\n")
print("\n".join(lines))
if unexpected:
    print(f"eco wires: FAIL, {len(unexpected)} nets changed that the ECO did not route: {unexpected[:10]}")
    sys.exit(1)
print("eco wires: PASS")
