"""Bad input for the strict antenna deck: two inverters, each with a long wire on its input.

Writes a small GDS with two cases, the kit's cells read from the kit at run time:

- bare (inverter at y = 0): the input runs on 1,000 um of Metal2 with no diode;
  every antenna deck must mark it.
- late diode (inverter at y = 100 um): the same Metal2 wire reaches an
  sg13g2_antennanp only through Metal3. The kit's deck counts the diode and
  passes it; the strict deck must mark the Metal2 ratio, since the diode does
  not protect the gate while Metal2 is etched.

    $PYTHON_EXE scripts/checks/antenna_probe.py OUT.gds
"""

import os
import sys

import klayout.db as db

CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
WIRE_UM = 1000.0


def main(argv):
    if len(argv) != 2:
        print("usage: $PYTHON_EXE scripts/checks/antenna_probe.py OUT.gds")
        return 2
    library = db.Layout()
    library.read(os.path.join(os.environ["PDK_ROOT"], CELLS))
    layout = db.Layout()
    layout.dbu = library.dbu
    top = layout.create_cell("antenna_probe")
    masters = {}
    for name in ("sg13g2_inv_1", "sg13g2_antennanp"):
        source = library.cell(name)
        if source is None:
            print(f"PROBE ERROR: the kit has no cell {name}")
            return 2
        target = layout.create_cell(name)
        target.copy_tree(source)
        masters[name] = target
    layer = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    def box(spec, x0, y0, x1, y1):
        top.shapes(layer[spec]).insert(db.DBox(x0, y0, x1, y1))

    def via_stack(x, y, upper):
        """Via1 on a Metal1 pin at (x, y), and Via2 with Metal3 when upper is set."""
        box(VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
        box(METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if upper:
            box(VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
            box(METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)

    # The inverter's input pin A spans (0.310 1.520) to (0.625 1.850) um on Metal1, the diode's
    # pin A (0.380 1.130) to (0.630 2.410) um.
    pin_x, pin_y = 0.4675, 1.685
    for case, y, diode in (("bare", 0.0, False), ("late diode", 100.0, True)):
        top.insert(db.DCellInstArray(masters["sg13g2_inv_1"].cell_index(), db.DTrans(0.0, y)))
        via_stack(pin_x, pin_y + y, upper=False)
        box(METAL2, pin_x - 0.1, pin_y + y - 0.1, pin_x + WIRE_UM, pin_y + y + 0.1)
        if diode:
            end_x = pin_x + WIRE_UM
            diode_x = end_x + 20.0
            top.insert(db.DCellInstArray(masters["sg13g2_antennanp"].cell_index(),
                                         db.DTrans(diode_x - 0.505, y)))
            box(VIA2, end_x - 0.095, pin_y + y - 0.095, end_x + 0.095, pin_y + y + 0.095)
            box(METAL3, end_x - 0.2, pin_y + y - 0.1, diode_x + 0.2, pin_y + y + 0.1)
            via_stack(diode_x, pin_y + y, upper=True)
        print(f"case {case}: inverter at y = {y:.1f} um, {WIRE_UM:.0f} um of Metal2 on its input"
              + (", diode joined on Metal3" if diode else ", no diode"))
    layout.write(argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
