#!/usr/bin/env python3
# ============================================================================
# eco_wire_changes.py
# Nets whose wires an ECO changed, touched or not
# ============================================================================
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            lines.append(text)
            if text.endswith(";") and name is not None:
                statement = " ".join(lines)
                nets[name] = statement.split("+ ROUTED", 1)[1] if "+ ROUTED" in statement else ""
                name = None
    if not inside:
        sys.exit(f"{path}: no NETS section")
    return nets


before = read_nets(sys.argv[1])
after = read_nets(sys.argv[2])
with open(sys.argv[3]) as stream:
    touched = {line.strip() for line in stream if line.strip()}

counts = {"touched": 0, "touched_changed": 0, "untouched": 0, "untouched_changed": 0, "new": 0}
for name, wires in after.items():
    if name not in before:
        counts["new"] += 1
    elif name in touched:
        counts["touched"] += 1
        counts["touched_changed"] += wires != before[name]
    else:
        counts["untouched"] += 1
        counts["untouched_changed"] += wires != before[name]
removed = len(set(before) - set(after))

for key, value in counts.items():
    print(f"{key:20s} {value:8d}")
print(f"{'removed':20s} {removed:8d}")
