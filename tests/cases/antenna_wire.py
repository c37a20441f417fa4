"""Write a small GDS for the strict antenna check: one kit inverter, read from the
kit's GDS at run time, with a long Metal2 and Metal3 wire on its input.

usage: antenna_wire.py GDS TOP bare|wire|late_driver|diode

bare leaves the input pin alone and wire adds the wire with no driver.
late_driver adds a second inverter whose output joins the wire on Metal3 only,
as a partition's driver does behind a top's route, and diode adds the kit's
antenna diode on Metal1 at the input instead.
"""

import os
import pathlib
import sys

import klayout.db as db

LAYERS = {"Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}
MODES = ("bare", "wire", "late_driver", "diode")
WIRE_LENGTH = 500.0


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in MODES:
        sys.exit(__doc__.strip())
    gds_path, top_name, mode = sys.argv[1:]
    cells = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
    if not cells.is_file():
        sys.exit(f"antenna_wire.py: no kit file {cells}")

    layout = db.Layout()
    layout.read(str(cells))
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit(f"antenna_wire.py: no sg13g2_inv_1 or sg13g2_antennanp in {cells}")
    top = layout.create_cell(top_name)
    layers = {name: layout.layer(*number) for name, number in LAYERS.items()}

    def box(layer, left, bottom, right, top_edge):
        top.shapes(layers[layer]).insert(db.DBox(left, bottom, right, top_edge))

    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0, 0)))

    # input pin A at (0.31, 1.52; 0.625, 1.85), Via1 up to the wire
    if mode != "bare":
        box("Via1", 0.3725, 1.59, 0.5625, 1.78)
        box("Metal2", 0.3, 1.555, 0.66, 1.815)
        box("Metal2", -WIRE_LENGTH, 1.585, 0.66, 1.785)
        box("Via2", -WIRE_LENGTH + 0.03, 1.59, -WIRE_LENGTH + 0.22, 1.78)
        box("Metal3", -WIRE_LENGTH, 1.585, 0.66, 1.785)

    # driver 5 um east, its output Y (0.855, 0.61; 1.085, 3.175) stacked up to Metal3
    if mode == "late_driver":
        driver_x = 5.0
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(driver_x, 0)))
        box("Via1", driver_x + 0.875, 1.59, driver_x + 1.065, 1.78)
        box("Metal2", driver_x + 0.8, 1.555, driver_x + 1.14, 1.815)
        box("Via2", driver_x + 0.875, 1.59, driver_x + 1.065, 1.78)
        box("Metal3", 0.66, 1.585, driver_x + 1.14, 1.785)

    # diode abutted on the west, its pin A (0.38, 1.13; 0.63, 2.41) strapped to the input
    if mode == "diode":
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(-1.44, 0)))
        box("Metal1", -1.06, 1.6, 0.4, 1.78)

    # the new top and the cells that it places
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(gds_path, options)
    print(f"antenna_wire.py: {mode} in {gds_path}, top {top_name}")


if __name__ == "__main__":
    main()
