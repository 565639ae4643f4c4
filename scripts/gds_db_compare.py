"""GDS against database: the project's stand-in for the sign-off's LVS of the top.

The sign-off's LVS does not fit this machine's memory on the top. This check holds the GDS to the
database on two counts that LVS also judges, and on nothing else:

- cells: every placed instance of the database stands in the GDS's top cell as an instance of its
  master's cell, at the same origin and orientation, and the top cell has no other instance
  (vias, which the GDS writer makes cells of, aside),
- ports: every port has a text label of its name inside one of its pin shapes.

It traces no wire, via or supply, so it finds no open and no short. Those stay with the sign-off's
routing check on the database and its LVS. A macro whose cell in the GDS is empty (a fakeram7 or
fakeregfile, which have no layout) is named as a black box.

Usage: $PYTHON_EXE scripts/gds_db_compare.py TABLE GDS [TOP]
TABLE is written by scripts/gds_db_dump.tcl. Exit 0 when both counts hold, 1 otherwise.
"""
import collections
import sys

import klayout.db as kdb

# Database orientations as KLayout transformations: rotation in quarter turns, and whether the
# cell is mirrored at the x axis before it is rotated.
ORIENT = {
    "R0": (0, False), "R90": (1, False), "R180": (2, False), "R270": (3, False),
    "MX": (0, True), "MXR90": (1, True), "MY": (2, True), "MYR90": (3, True),
}


def main(argv):
    if len(argv) not in (3, 4):
        print(__doc__.strip().splitlines()[-3])
        return 2
    table, gds = argv[1], argv[2]
    dbu = None
    expected = collections.Counter()
    names = {}
    pins = collections.defaultdict(list)
    with open(table) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "dbu" and len(fields) == 2:
                dbu = 1.0 / int(fields[1])
            elif fields[0] == "inst" and len(fields) == 6:
                _, name, master, x, y, orient = fields
                if orient not in ORIENT:
                    print(f"gds_db_compare: {table}:{number}: unknown orientation {orient}")
                    return 1
                key = (master, round(int(x) * dbu, 4), round(int(y) * dbu, 4), ORIENT[orient])
                expected[key] += 1
                names.setdefault(key, name)
            elif fields[0] == "pin" and len(fields) == 7:
                _, port, layer, x1, y1, x2, y2 = fields
                pins[port].append((layer, *(int(v) * dbu for v in (x1, y1, x2, y2))))
            else:
                print(f"gds_db_compare: {table}:{number}: unreadable line")
                return 1
    if dbu is None or not expected:
        print(f"gds_db_compare: {table} has no units or no instances")
        return 1

    layout = kdb.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    top_name = argv[3] if len(argv) == 4 else None
    top = layout.cell(top_name) if top_name else (tops[0] if len(tops) == 1 else None)
    if top is None:
        print(f"gds_db_compare: no single top cell in {gds}: {[cell.name for cell in tops]}")
        return 1

    found = collections.Counter()
    masters = set(key[0] for key in expected)
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith("VIA") and cell.name not in masters:
            continue
        if inst.is_regular_array():
            print(f"gds_db_compare: an array of {cell.name} in the top cell")
            return 1
        trans = inst.dcplx_trans
        if trans.mag != 1 or trans.angle % 90:
            print(f"gds_db_compare: {cell.name} at {trans} is scaled or turned off the quarter")
            return 1
        key = (cell.name, round(trans.disp.x, 4), round(trans.disp.y, 4),
               (int(round(trans.angle / 90)) % 4, trans.is_mirror()))
        found[key] += 1

    missing = expected - found
    extra = found - expected
    faults = 0
    for key, count in sorted(missing.items())[:20]:
        print(f"missing  {names[key]} ({key[0]}) at {key[1]:.3f} {key[2]:.3f} um, orientation {key[3]}, x{count}")
    for key, count in sorted(extra.items())[:20]:
        print(f"extra    {key[0]} at {key[1]:.3f} {key[2]:.3f} um, orientation {key[3]}, x{count}")
    faults += sum(missing.values()) + sum(extra.values())

    # Port labels in the top cell
    labels = collections.defaultdict(list)
    for index in layout.layer_indexes():
        for shape in top.shapes(index).each(kdb.Shapes.STexts):
            text = shape.dtext
            labels[text.string].append((text.x, text.y))
    unlabelled = []
    for port, boxes in sorted(pins.items()):
        inside = any(x1 <= x <= x2 and y1 <= y <= y2
                     for (_, x1, y1, x2, y2) in boxes for (x, y) in labels.get(port, []))
        if not inside:
            unlabelled.append(port)
    for port in unlabelled[:20]:
        print(f"port     {port} has no label inside its pin")
    faults += len(unlabelled)

    black = sorted(name for name in masters
                   if layout.cell_by_name(name) is not None and layout.cell(name) is not None
                   and layout.cell(name).bbox().empty())
    if black:
        print("black boxes (cells without layout): " + ", ".join(black))
    total = sum(expected.values())
    print(f"gds_db_compare: {top.name}: {total} instances and {len(pins)} ports in the database; "
          f"{sum(missing.values())} instances missing from the GDS, {sum(extra.values())} extra, "
          f"{len(unlabelled)} ports without a label")
    print("gds_db_compare: " + ("passes" if not faults else "FAILS"))
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
