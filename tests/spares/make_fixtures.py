#!/usr/bin/env python3
# Writes the spare report's fixture DEFs

import sys
from pathlib import Path

UNITS = 1000
DIE = (500.0, 120.0)
WIDTH = {"sg13g2_sdfrbp_2": 19.2, "sg13g2_buf_16": 12.0, "sg13g2_nand2_1": 1.92, "sg13g2_a22oi_1": 2.88,
         "sg13g2_dfrbpq_1": 12.96, "sg13g2_inv_1": 1.44, "sg13g2_tielo": 1.92, "sg13g2_fill_8": 3.84,
         "sg13g2_decap_4": 1.92}

# Five clusters along the middle row, 100 um apart. Each bad fixture changes the good one in one way only, so that
# it fails for that reason alone, and the sizes keep the good share near 2.7% of the placed area.
CLUSTER_SITES = [(50.0, "ring"), (150.0, "full"), (250.0, "ring"), (350.0, "full"), (450.0, "ring")]
CLUSTER_ROW = 60.48
CONTENT = {"ring": ["inv_1", "tielo"], "full": ["dfrbpq_1", "inv_1", "tielo"]}
REGISTER = "u_core.stage\\[{}\\]$_DFF_PP0_"
CHAINED = 8
GATES = [("_101_", "sg13g2_nand2_1"), ("_102_", "sg13g2_nand2_1"), ("_103_", "sg13g2_a22oi_1")]


def dbu(value):
    return int(round(value * UNITS))


class Layout:
    def __init__(self):
        self.components = []
        self.nets = {}

    def place(self, name, master, x, y, orient="N"):
        self.components.append((name, master, x, y, orient))

    def connect(self, net, instance, pin):
        self.nets.setdefault(net, []).append((instance, pin))

    def drop(self, instance):
        self.components = [c for c in self.components if c[0] != instance]
        for net in list(self.nets):
            self.nets[net] = [c for c in self.nets[net] if c[0] != instance]

    def move(self, instance, pin, net):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))
        self.connect(net, instance, pin)


def good_layout():
    layout = Layout()

    # Place the registers, the clock buffer and the gates on six rows
    rows = [round(1.26 + 22.68 * index, 2) for index in range(6)]
    slots = [(5.0 + 35.0 * column, y) for y in rows for column in range(14)]
    registers = len(slots) - 1 - len(GATES)
    for index in range(registers):
        x, y = slots[index]
        layout.place(REGISTER.format(index), "sg13g2_sdfrbp_2", x, y, "FS" if index % 2 else "N")
    x, y = slots[registers]
    layout.place("clkbuf_0_clk", "sg13g2_buf_16", x, y)
    for (name, master), (x, y) in zip(GATES, slots[registers + 1:]):
        layout.place(name, master, x, y)

    # Fill a few gaps on the cluster row
    for index, x in enumerate((20.0, 100.0, 200.0, 300.0, 400.0)):
        layout.place(f"FILLER_{index}", "sg13g2_fill_8" if index % 2 else "sg13g2_decap_4", x, CLUSTER_ROW)

    # Clock every register from the buffer, and chain the first few
    layout.connect("clk", "PIN", "clk")
    layout.connect("clk", "clkbuf_0_clk", "A")
    for index in range(registers):
        layout.connect("clknet_0_clk", REGISTER.format(index), "CLK")
        if index < CHAINED:
            layout.connect(f"chain_{index}", REGISTER.format(index), "Q")
            layout.connect(f"chain_{index}", REGISTER.format(index + 1), "D")
    layout.connect("clknet_0_clk", "clkbuf_0_clk", "X")
    layout.connect("gate_a", "_101_", "Y")
    layout.connect("gate_a", "_103_", "A1")
    layout.connect("gate_b", "_102_", "Y")
    layout.connect("gate_b", "_103_", "B1")

    # Lay each cluster's cells in a row round its site, and tie its inputs
    for number, (site, kind) in enumerate(CLUSTER_SITES):
        cells = [(f"spare_{number:03d}_{cell}_0", f"sg13g2_{cell}") for cell in CONTENT[kind]]
        width = sum(WIDTH[master] for _, master in cells)
        x = site - width / 2
        for name, master in cells:
            layout.place(name, master, round(x, 2), CLUSTER_ROW)
            x += WIDTH[master]
        low = f"spare_{number:03d}_low_0"
        layout.connect(low, f"spare_{number:03d}_tielo_0", "L_LO")
        layout.connect(low, f"spare_{number:03d}_inv_1_0", "A")
        if kind == "full":
            flop = f"spare_{number:03d}_dfrbpq_1_0"
            layout.connect(low, flop, "D")
            layout.connect(low, flop, "RESET_B")
            layout.connect("clknet_0_clk", flop, "CLK")
    return layout


def net_lines(name, connections):
    """One net as the router writes it: connections a few to a line, then its wires."""
    words = [f"( {instance} {pin} )" for instance, pin in connections]
    lines = [f"    - {name} " + " ".join(words[:4])]
    for start in range(4, len(words), 4):
        lines.append("      " + " ".join(words[start:start + 4]))
    lines[-1] += " + USE CLOCK" if name.startswith("clk") else " + USE SIGNAL"
    if len(connections) < 2:
        lines[-1] += " ;"
        return lines
    lines.append("      + ROUTED Metal2 ( 10000 20000 ) ( * 42000 )")
    lines.append("      NEW Metal3 ( 10000 42000 ) ( 60000 * )")
    lines.append("      NEW Metal2 ( 10000 42000 ) Via2_YX")
    lines.append("      NEW Metal1 ( 10000 20000 ) Via1_XY ;")
    return lines


def write_def(layout, path):
    width, height = DIE
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tpg_partition ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(width)} {dbu(height)} ) ;"]
    lines.append(f"COMPONENTS {len(layout.components)} ;")
    for name, master, x, y, orient in layout.components:
        source = " + SOURCE DIST" if master.startswith(("sg13g2_fill", "sg13g2_decap")) else ""
        lines.append(f"    - {name} {master}{source} + PLACED ( {dbu(x)} {dbu(y)} ) {orient} ;")
    lines.append("END COMPONENTS")
    lines += ["PINS 1 ;",
              "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT",
              "        + LAYER Metal3 ( -150 -150 ) ( 150 150 )",
              "        + PLACED ( 0 60000 ) N ;",
              "END PINS"]
    lines += ["SPECIALNETS 2 ;",
              "    - VDD ( * VDD ) + USE POWER",
              f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( {dbu(width)} 3780 )",
              f"      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 11340 ) ( {dbu(width)} 11340 ) ;",
              "    - VSS ( * VSS ) + USE GROUND",
              f"      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( {dbu(width)} 0 ) ;",
              "END SPECIALNETS"]
    nets = {name: connections for name, connections in layout.nets.items() if connections}
    lines.append(f"NETS {len(nets)} ;")
    for name, connections in nets.items():
        lines += net_lines(name, connections)
    lines += ["END NETS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_fixtures.py FOLDER")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)

    # Write the good fixture
    write_def(good_layout(), folder / "good.def")

    # Take out the middle ring cluster, which leaves registers beside it over 100 um from the rest
    layout = good_layout()
    for cell in CONTENT["ring"]:
        layout.drop(f"spare_002_{cell}_0")
    write_def(layout, folder / "far.def")

    # Cut every cluster to its tie cell
    layout = good_layout()
    for number, (_, kind) in enumerate(CLUSTER_SITES):
        for cell in CONTENT[kind]:
            if cell != "tielo":
                layout.drop(f"spare_{number:03d}_{cell}_0")
    write_def(layout, folder / "share.def")

    # Take the inverter out of the middle ring cluster
    layout = good_layout()
    layout.drop("spare_002_inv_1_0")
    write_def(layout, folder / "missing.def")

    # Use four spares: a flop's output, an inverter's output within its cluster, an inverter's input and a tie
    # cell's output
    layout = good_layout()
    layout.move("spare_001_dfrbpq_1_0", "Q", "gate_c")
    layout.connect("gate_c", "_102_", "B")
    layout.move("spare_001_inv_1_0", "Y", "fix_d")
    layout.move("spare_001_dfrbpq_1_0", "D", "fix_d")
    layout.move("spare_003_inv_1_0", "A", "chain_4")
    layout.connect("spare_004_low_0", "_101_", "A")
    write_def(layout, folder / "used.def")

    # Leave out every spare
    layout = good_layout()
    for number, (_, kind) in enumerate(CLUSTER_SITES):
        for cell in CONTENT[kind]:
            layout.drop(f"spare_{number:03d}_{cell}_0")
    write_def(layout, folder / "nospares.def")

    # Cut the good fixture inside the wires of a net halfway through NETS
    text = (folder / "good.def").read_text().splitlines()
    nets = text.index(next(line for line in text if line.startswith("NETS ")))
    middle = nets + (len(text) - nets) // 2
    cut = next(index for index in range(middle, len(text)) if text[index].lstrip().startswith("NEW"))
    (folder / "truncated.def").write_text("\n".join(text[:cut + 1]) + "\n")
    print(f"make_fixtures: wrote 7 fixtures in {folder}")


if __name__ == "__main__":
    main()
