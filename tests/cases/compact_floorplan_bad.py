# Writes a copy of the compact derivative's placed DEF with four macro faults for the floorplan check.
import argparse
import math
import re

# Sizes in um from the kit's LEF; the DEF names the masters but not their size.
MACRO_SIZES = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77),
    "RM_IHPSG13_1P_256x48_c2_bm_bist": (596.48, 118.78),
}

# Item that each fault breaks, instance, move east and north in um, new orientation
FAULTS = [
    ("slot_column", "u_slot_bank.u_slot1.u_macro", -100.0, 0.0, None),
    ("parity_orientation", "u_parity.u_q_high.u_macro", 0.0, 0.0, "FS"),
    ("directory_place", "u_directory.u_sram.u_macro", -400.0, 0.0, None),
    ("parity_channel", "u_parity.u_p_high.u_macro", 0.0, 38.0, None),
]

# The widest cell of the netlist, a scan flop, is 17.28 um.
WIDEST_CELL = 20.0

FLIPPED = {"N": "FS", "FS": "N", "FN": "S", "S": "FN"}

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

placement = re.compile(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")

with open(args.def_file) as source:
    lines = source.readlines()

# GRID
dbu = None
rows = []
for line in lines:
    words = line.split()
    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
        dbu = int(words[3])
    elif words[:1] == ["ROW"]:
        rows.append((int(words[3]), int(words[4]), words[5], int(words[11]), int(words[7])))
    elif words[:1] == ["COMPONENTS"]:
        break
if dbu is None or not rows:
    raise SystemExit(f"{args.def_file}: no UNITS or no ROW before COMPONENTS")
site_width = rows[0][3]
row_ys = sorted({row[1] for row in rows})
row_height = min(high - low for low, high in zip(row_ys, row_ys[1:]))
grid_x, grid_y, grid_orient = rows[0][0], rows[0][1], rows[0][2]


def row_orient(y):
    steps = (y - grid_y) // row_height
    return grid_orient if steps % 2 == 0 else FLIPPED[grid_orient]


def snap(value, origin, step, upward):
    steps = (value - origin) / step
    return origin + (math.ceil(steps) if upward else math.floor(steps)) * step


# COMPONENTS
# Each component stands on one line, as the flow writes them.
components = {}
section = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["COMPONENTS"]:
        section = True
    elif words[:2] == ["END", "COMPONENTS"]:
        section = False
    elif section and words[:1] == ["-"]:
        if not line.rstrip().endswith(";"):
            raise SystemExit(f"{args.def_file}:{index + 1}: component {words[1]} spans several lines")
        found = placement.search(line)
        if found:
            components[words[1]] = {"line": index, "master": words[2], "x": int(found[2]), "y": int(found[3]),
                                    "orient": found[4]}


def halo_box(name, x, y):
    component = components[name]
    halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", lines[component["line"]])
    if not halo:
        raise SystemExit(f"{name} has no HALO")
    left, bottom, right, top = map(int, halo.groups())
    width, height = (round(size * dbu) for size in MACRO_SIZES[component["master"]])
    return (x - left, y - bottom, x + width + right, y + height + top)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# FAULTS
moved = []
for item, name, east, north, orient in FAULTS:
    if name not in components:
        raise SystemExit(f"{args.def_file}: no component {name}")
    component = components[name]
    if component["master"] not in MACRO_SIZES:
        raise SystemExit(f"{name} is a {component['master']}, not one of the macros")
    dx = round(east * dbu / site_width) * site_width
    dy = round(north * dbu / row_height) * row_height
    component["x"] += dx
    component["y"] += dy
    component["orient"] = orient or component["orient"]
    changes = [f"turned to {orient}" if orient else "",
               f"moved {abs(dx) / dbu:.2f} um {'east' if dx > 0 else 'west'}" if dx else "",
               f"moved {abs(dy) / dbu:.2f} um {'north' if dy > 0 else 'south'}" if dy else ""]
    print(f"{item}: {name} {' and '.join(change for change in changes if change)}")
    if dx or dy:
        moved.append(name)

# CELLS UNDER THE MOVED MACROS
# A macro moved onto placed cells would fail keepout as well, so each cell under a new keep-out
# is pushed out past the nearest edge that leaves it clear of every keep-out. All cells are taken
# as wide as the widest, which pushes a narrow one a little further than needed.
keepouts = [halo_box(name, cell["x"], cell["y"]) for name, cell in components.items() if cell["master"] in MACRO_SIZES]
new_keepouts = [halo_box(name, components[name]["x"], components[name]["y"]) for name in moved]
core = (min(row[0] for row in rows), min(row[1] for row in rows),
        max(row[0] + row[4] * row[3] for row in rows), max(row[1] for row in rows) + row_height)
width = round(WIDEST_CELL * dbu)
pushed = 0
for name, cell in components.items():
    if cell["master"] in MACRO_SIZES:
        continue
    hit = [box for box in new_keepouts if overlaps((cell["x"], cell["y"], cell["x"] + width, cell["y"] + row_height), box)]
    if not hit:
        continue
    left, bottom, right, top = hit[0]
    spots = [
        (snap(left - width, grid_x, site_width, False), cell["y"]),
        (snap(right, grid_x, site_width, True), cell["y"]),
        (cell["x"], snap(bottom - row_height, grid_y, row_height, False)),
        (cell["x"], snap(top, grid_y, row_height, True)),
    ]
    spots.sort(key=lambda spot: abs(spot[0] - cell["x"]) + abs(spot[1] - cell["y"]))
    for x, y in spots:
        box = (x, y, x + width, y + row_height)
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        if inside and not any(overlaps(box, keepout) for keepout in keepouts):
            break
    else:
        raise SystemExit(f"no room beside the moved macros for {name}")
    cell["x"], cell["y"] = x, y
    if (cell["orient"] in ("N", "FN")) != (row_orient(y) == "N"):
        cell["orient"] = FLIPPED[cell["orient"]]
    pushed += 1
print(f"{pushed} cells pushed out of the moved macros' keep-outs")

# OUTPUT
for component in components.values():
    line = lines[component["line"]]
    lines[component["line"]] = placement.sub(
        lambda found: f"+ {found[1]} ( {component['x']} {component['y']} ) {component['orient']}", line, count=1)
with open(args.out, "w") as out:
    out.writelines(lines)
