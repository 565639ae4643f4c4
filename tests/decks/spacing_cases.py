import os
import klayout.db as db

LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}


def draw(gap_nm, path):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASES")
    for row, (name, (layer, datatype)) in enumerate(LAYERS.items()):
        shapes = top.shapes(layout.layer(layer, datatype))
        y = row * 1000

        # A line end faces the side of a long wire
        shapes.insert(db.Box(0, y, 1000, y + 18))
        shapes.insert(db.Box(400, y + 18 + gap_nm, 418, y + 18 + gap_nm + 30))

        # Two short stubs end to end
        shapes.insert(db.Box(2000, y, 2018, y + 30))
        shapes.insert(db.Box(2000, y + 30 + gap_nm, 2018, y + 60 + gap_nm))
    layout.write(path)


out = globals().get("out") or os.environ.get("CASES_OUT", ".")
os.makedirs(out, exist_ok=True)
draw(10, os.path.join(out, "short_gap.gds"))
draw(36, os.path.join(out, "wide_gap.gds"))
