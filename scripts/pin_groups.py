import re
import sys

# PINS OF THE DEF
def read_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    pins = []
    for entry in section.split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"DIRECTION (\w+)", entry).group(1)
        use = re.search(r"USE (\w+)", entry).group(1)
        x, y, orient = re.search(r"(?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", entry).groups()
        if orient != "N":
            sys.exit(f"pin_groups.py: {name} is turned {orient}, which this script does not handle")
        for layer, x1, y1, x2, y2 in re.findall(r"LAYER (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", entry):
            box = [int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2)]
            pins.append((name, direction, use, layer, box))
    return units, die, pins


def side(box, die):
    sides = [name for name, hit in (("west", box[0] == die[0]), ("east", box[2] == die[2]),
                                    ("south", box[1] == die[1]), ("north", box[3] == die[3])) if hit]
    return "+".join(sides) or "inside"


# GROUPS
# Pins of one bus, or one scalar, with their layer, edge and the span of their centres along it.
units, die, pins = read_pins(sys.argv[1])
groups = {}
for name, direction, use, layer, box in pins:
    base = re.sub(r"\[\d+\]$", "", name)
    edge = side(box, die)
    along = (box[0] + box[2]) / 2 if edge in ("north", "south", "inside") else (box[1] + box[3]) / 2
    group = groups.setdefault((base, direction.lower(), layer, edge), {"names": set(), "along": []})
    group["names"].add(name)
    group["along"].append(along / units)

print(f"die {(die[2] - die[0]) / units:.2f} x {(die[3] - die[1]) / units:.2f} um, {len({pin[0] for pin in pins})} pins")
print(f"{'group':<16} {'direction':<9} {'layer':<5} {'side':<7} {'pins':>5} {'from_um':>9} {'to_um':>9}")
for (base, direction, layer, edge), group in sorted(groups.items(), key=lambda item: (item[0][3], min(item[1]["along"]))):
    count = len(group["names"])
    label = base if count == 1 and base in group["names"] else f"{base}[{count - 1}:0]"
    print(f"{label:<16} {direction:<9} {layer:<5} {edge:<7} {len(group['along']):>5} {min(group['along']):>9.3f} {max(group['along']):>9.3f}")
