import argparse, math, re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--reach", type=float, default=20.0)
parser.add_argument("--out", required=True)
parser.add_argument("--moves", help="pin moves of a metal-only change, whose spares are drawn as used")
parser.add_argument("--list", help="text file of the spares used and left in each cluster")
args = parser.parse_args()

used = set()
if args.moves:
    for line in open(args.moves):
        words = line.split()
        if len(words) != 3 or words[0].startswith("#"):
            continue
        if words[0].startswith("spare_"):
            used.add(words[0])
        owner = re.fullmatch(r"@(spare_\w+)/\w+", words[2])
        if owner:
            used.add(owner.group(1))

# masters' sizes from the LEFs
sizes = {}
for lef in args.lef:
    master = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            master = words[1]
        elif master and words[:1] == ["SIZE"]:
            sizes[master] = (float(words[1]), float(words[3]))
            master = None

text = open(args.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
entry = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layer_die = layout.layer(1, 0)
layer_macro = layout.layer(2, 0)
layer_spare = layout.layer(3, 0)
layer_reach = layout.layer(4, 0)
layer_centre = layout.layer(5, 0)
layer_used = layout.layer(6, 0)

def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)

top.shapes(layer_die).insert(box(*die))
clusters = {}
kinds = {}
for name, master, x, y, orient in entry.findall(components):
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    if name.startswith("spare_"):
        shape_layer = layer_used if name in used else layer_spare
        top.shapes(shape_layer).insert(box(x0, y0, x0 + width, y0 + height))
        cluster = name.split("_")[1]
        clusters.setdefault(cluster, []).append((x0 + width / 2, y0 + height / 2))
        kind = re.sub(r"_\d+$", "", name.split("_", 2)[2])
        kinds.setdefault(cluster, []).append((kind, name in used, name))
    elif width > 10 and height > 10:
        top.shapes(layer_macro).insert(box(x0, y0, x0 + width, y0 + height))

# reach around each cluster's centre of cells
for points in clusters.values():
    cx = sum(p[0] for p in points) / len(points)
    cy = sum(p[1] for p in points) / len(points)
    circle = [db.DPoint(cx + args.reach * math.cos(2 * math.pi * i / 96), cy + args.reach * math.sin(2 * math.pi * i / 96))
              for i in range(96)]
    top.shapes(layer_reach).insert(db.DPath(circle + circle[:1], 0.3))
    top.shapes(layer_centre).insert(box(cx - 1.2, cy - 1.2, cx + 1.2, cy + 1.2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "spare_map"
styles = {1: ("#000000", 1), 2: ("#c8c8c8", 0), 3: ("#d00000", 0), 4: ("#3060c0", 1), 5: ("#d00000", 0),
          6: ("#00a000", 0)}
for number, (colour, hollow) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{number}/0@1"
    props.frame_color = int(colour[1:], 16)
    props.fill_color = int(colour[1:], 16)
    props.dither_pattern = 1 if hollow else 0
    props.width = 1
    view.insert_layer(view.end_layers(), props)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 5, die[1] - 5, die[2] + 5, die[3] + 5))
view.save_image(args.out, 1200, 820)
missing = used - {name for cells in kinds.values() for _, _, name in cells}
if missing:
    raise SystemExit(f"spare map: {', '.join(sorted(missing))} in {args.moves} is no spare cell of {args.def_file}")
if args.list:
    with open(args.list, "w") as listing:
        for cluster in sorted(kinds):
            cells = kinds[cluster]
            names = [name for _, is_used, name in cells if is_used]
            left = {}
            for kind, is_used, _ in cells:
                if not is_used:
                    left[kind] = left.get(kind, 0) + 1
            listing.write(f"{cluster:4s} used {len(names):2d}: {' '.join(names) or '-'}\n")
            listing.write(f"{'':4s} left {len(cells) - len(names):2d}: {' '.join(f'{k} {n}' for k, n in sorted(left.items()))}\n")
print(f"spare map: {len(used)} of the spares used")
print(f"spare map: {len(clusters)} clusters, {sum(len(p) for p in clusters.values())} cells, {args.out}")
