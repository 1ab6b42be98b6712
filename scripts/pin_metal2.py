# Metal2 area at a level's pins
#
#   klayout -b -r scripts/pin_metal2.py -rd gds=FILE -rd edge=UM -rd least=UM2 -rd report=OUT
# Takes every merged Metal2 polygon (10/0) within 'edge' um of a pin shape of the top cell (the metal layers' pin
# datatype, 2, Metal1 to Metal5), where the router's landings under the pins lie, and fails when one is smaller than 'least' um2. The
# kit's rule M2.d asks for 0.144 um2.

import sys

import pya

METAL2 = (10, 0)
settings = {name: globals().get(name) for name in ("gds", "edge", "least", "report")}


def fail(message):
    print(f"pin-metal2: {message}")
    sys.exit(1)


for name, value in settings.items():
    if not value:
        fail(f"no {name} given")
edge = float(settings["edge"])
least = float(settings["least"])

layout = pya.Layout()
try:
    layout.read(settings["gds"])
except Exception as error:
    fail(f"can't read {settings['gds']}: {error}")
top = layout.top_cells()[0]
index = layout.find_layer(*METAL2)
if index is None:
    fail(f"{settings['gds']} has no Metal2")
print(f"pin-metal2: reading Metal2 of {top.name} from {settings['gds']}")

# Signal pins only: the supply pins are TopMetal1 and TopMetal2 straps
PIN_LAYERS = (8, 10, 30, 50, 67)
pins = pya.Region()
for number in PIN_LAYERS:
    pin_index = layout.find_layer(number, 2)
    if pin_index is not None:
        pins.insert(top.shapes(pin_index))
if pins.is_empty():
    fail(f"{settings['gds']} has no pin shapes in {top.name}")
print(f"pin-metal2: {pins.count()} pin shapes")
metal = pya.Region(top.begin_shapes_rec(index))
metal.merge()
near = metal.interacting(pins.sized(int(round(edge / layout.dbu))))
found = sorted((polygon.area() * layout.dbu * layout.dbu, polygon.bbox()) for polygon in near.each())
areas = [area for area, _ in found]
if not areas:
    fail(f"no Metal2 within {edge} um of the pins of {top.name}")
small = [area for area in areas if area < least]
lines = [f"Metal2 within {edge} um of the pins of {top.name} in {settings['gds']}",
         f"polygons: {len(areas)}",
         f"smallest: {', '.join(f'{area:.4f}' for area in areas[:5])} um2",
         f"under {least} um2: {len(small)}"]
lines += [f"  {area:.4f} um2 at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} um"
          for area, box in found if area < least]
with open(settings["report"], "w") as out:
    out.write("\n".join(lines) + "\n")
for line in lines:
    print(f"pin-metal2: {line}")
if small:
    fail(f"FAILED, {len(small)} polygons under {least} um2, the smallest {small[0]:.4f} um2")
print("pin-metal2: passed")
