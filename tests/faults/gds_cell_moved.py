import sys

import klayout.db as db

path = sys.argv[1]
layout = db.Layout()
layout.read(path)
top = layout.top_cell()

# the logic cell nearest the middle of the die goes 1.08 um (20 sites) east
middle = top.bbox().center()
nearest = None
for instance in top.each_inst():
    name = instance.cell.name
    if "_ASAP7_75t_" not in name or name.startswith(("DECAP", "FILLER", "TAPCELL")):
        continue
    distance = instance.bbox().center().distance(middle)
    if nearest is None or distance < nearest[0]:
        nearest = (distance, instance)
if nearest is None:
    sys.exit(f"no logic cell in {path}")
instance = nearest[1]
step = round(1.08 / layout.dbu)
print(f"gds_cell_moved: {instance.cell.name} at {instance.dcplx_trans} moved 1.08 um east")
instance.transform(db.Trans(step, 0))
layout.write(path)
