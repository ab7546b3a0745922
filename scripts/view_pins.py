import re
import sys

# Usage: view_pins.py FLAT VIEW [PIN0|PIN1|PATH], from scripts/view_pins.tcl; view minus flat in ps
flat_path, view_path = sys.argv[1:3]
reading = sys.argv[3] if len(sys.argv) > 3 else "PIN0"


def load(path):
    found = {}
    for line in open(path):
        fields = line.split()
        if len(fields) == 9 and fields[0] == reading:
            found[(fields[2], fields[3])] = (fields[4], [float(value) for value in fields[5:9]])
    return found


def pin_class(port, direction):
    name = re.sub(r"\[.*", "", port)
    return ("in " if direction == "input" else "out ") + name


flat = load(flat_path)
view = load(view_path)
if not flat or not view:
    sys.exit(f"no {reading} lines in {flat_path if not flat else view_path}")
classes = {}
directions = {}
for key, (direction, flat_values) in flat.items():
    if key not in view:
        continue
    view_values = view[key][1]
    for index, check in ((0, "setup"), (2, "hold")):
        flat_slack = min(flat_values[index:index + 2])
        view_slack = min(view_values[index:index + 2])
        if flat_slack > 1e20 or view_slack > 1e20:
            continue
        entry = (view_slack - flat_slack, flat_slack, view_slack)
        classes.setdefault((pin_class(key[1], direction), check), []).append(entry)
        directions.setdefault((direction, check), []).append(entry)

# BY PIN CLASS
print(f"{'pins':24s} {'check':5s} {'count':>5s} {'flat':>8s} {'view':>8s} {'from':>7s} {'to':>7s}")
for (name, check), entries in sorted(classes.items()):
    differences = [entry[0] for entry in entries]
    print(f"{name:24s} {check:5s} {len(entries):5d} {min(e[1] for e in entries):8.1f} "
          f"{min(e[2] for e in entries):8.1f} {min(differences):+7.1f} {max(differences):+7.1f}")

# BY DIRECTION
for (direction, check), entries in sorted(directions.items()):
    differences = [entry[0] for entry in entries]
    print(f"{direction:6s} {check:5s} pins {len(entries):5d} worst flat {min(e[1] for e in entries):8.1f} "
          f"view {min(e[2] for e in entries):8.1f}, view minus flat {min(differences):+.1f} to {max(differences):+.1f}")
