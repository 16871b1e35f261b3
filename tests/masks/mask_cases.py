import sys
from pathlib import Path

import klayout.db as db

ACTIVE = (11, 0)
GATE = (7, 0)
M1 = (19, 0)
V2 = (25, 0)
M3 = (30, 0)
M4_LABEL = (40, 2)
M7 = (70, 0)
UNNAMED = (123, 0)


def base_layout():
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("exposure_bank")
    cell = layout.create_cell("case_cell")
    layers = {number: layout.layer(*number) for number in (ACTIVE, GATE, M1, V2, M3, M4_LABEL, M7)}

    # Kit cell, placed four times
    cell.shapes(layers[ACTIVE]).insert(db.DBox(0.0, 0.1, 0.5, 0.3))
    cell.shapes(layers[GATE]).insert(db.DBox(0.2, 0.0, 0.236, 0.4))
    cell.shapes(layers[M1]).insert(db.DBox(0.1, 0.05, 0.118, 0.35))
    step = db.DVector(1.0, 0.0)
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(), step, db.DVector(0.0, 1.0), 4, 1))

    # Wiring of the block
    top.shapes(layers[M3]).insert(db.DBox(0.5, 0.0, 0.536, 2.0))
    top.shapes(layers[M3]).insert(db.DBox(2.5, 0.0, 2.536, 2.0))
    top.shapes(layers[V2]).insert(db.DBox(0.5, 1.0, 0.536, 1.036))
    top.shapes(layers[M7]).insert(db.DBox(0.0, 3.0, 4.0, 3.08))
    top.shapes(layers[M4_LABEL]).insert(db.DText("event_valid", db.DTrans(0.0, 2.0)))
    return layout


def box_on(layout, cell_name, number, box):
    layout.cell(cell_name).shapes(layout.layer(*number)).insert(box)


def main():
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    base_layout().write(str(folder / "base.gds"))

    # A fix on M3 alone
    layout = base_layout()
    box_on(layout, "exposure_bank", M3, db.DBox(0.5, 2.0, 2.536, 2.036))
    layout.write(str(folder / "m3_changed.gds"))

    # The same fix, with a gate changed in the kit cell and an M7 wire moved
    layout = base_layout()
    box_on(layout, "exposure_bank", M3, db.DBox(0.5, 2.0, 2.536, 2.036))
    box_on(layout, "case_cell", GATE, db.DBox(0.236, 0.0, 0.25, 0.4))
    top = layout.cell("exposure_bank")
    top.shapes(layout.layer(*M7)).transform(db.Trans(0, 40))
    layout.write(str(folder / "gate_m7_changed.gds"))

    # A layout whose top cell has another name
    layout = base_layout()
    layout.rename_cell(layout.cell("exposure_bank").cell_index(), "exposure_bank_old")
    layout.write(str(folder / "renamed_top.gds"))

    # A shape on a layer that the kit does not name
    layout = base_layout()
    box_on(layout, "exposure_bank", UNNAMED, db.DBox(0.0, 0.0, 1.0, 1.0))
    layout.write(str(folder / "unnamed_layer.gds"))


if __name__ == "__main__":
    main()
