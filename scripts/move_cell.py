# Copy of a layout with one standard cell moved by one site, a bad input for the ECO checks
#
#   python3 scripts/move_cell.py def IN.def OUT.def
#   klayout -b -r scripts/move_cell.py -rd source=IN.gds -rd out=OUT.gds

import re
import sys

SITE_DBU = 480
SITE_UM = 0.48


def move_in_def(source, out):
    moved = None
    with open(source) as lines, open(out, "w") as written:
        for line in lines:
            if moved is None:
                match = re.match(r"^(\s*-\s+(\S+)\s+sg13g2_(?!fill|decap)\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(.*)$",
                                 line)
                if match:
                    moved = match.group(2)
                    line = f"{match.group(1)}{int(match.group(3)) + SITE_DBU}{match.group(4)}\n"
            written.write(line)
    if moved is None:
        sys.exit(f"move-cell: no standard cell in {source}")
    print(f"move-cell: {moved} moved by {SITE_UM} um in {out}")


def move_in_gds(source, out):
    import pya
    layout = pya.Layout()
    layout.read(source)
    top = layout.top_cells()[0]
    for instance in top.each_inst():
        if instance.cell.name.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)", instance.cell.name):
            name = instance.cell.name
            instance.transform(pya.DTrans(SITE_UM, 0.0))
            layout.write(out)
            print(f"move-cell: an instance of {name} in {top.name} moved by {SITE_UM} um in {out}")
            return
    sys.exit(f"move-cell: no standard cell instance in the top cell of {source}")


if "source" in globals() and "out" in globals():
    move_in_gds(source, out)  # noqa: F821 (set by KLayout's -rd)
elif len(sys.argv) == 4 and sys.argv[1] == "def":
    move_in_def(sys.argv[2], sys.argv[3])
else:
    sys.exit("usage: move_cell.py def IN.def OUT.def, or under KLayout with -rd source= -rd out=")
