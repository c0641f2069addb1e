"""Two small layouts for the short edge gap check: one with a gap under each
of its rules, one with each gap at its rule. Writes FOLDER/bad.gds and
FOLDER/good.gds (top cell "gaps"), and prints the gaps that the bad one holds.

    M2.S.2   a wire's 18 nm end 20 nm in front of a 200 nm edge (rule 25 nm)
    M3.S.4-5 two 18 nm wire ends 28 nm apart (rule 31 nm)
    M3.S.3   a 30 nm end 26 nm in front of an 18 nm end (rule 27 nm)
    M2.S.6   two corners 15 nm apart on the diagonal (rule 20 nm)
    M8.S.2   a 50 nm edge 41 nm in front of a 1.8 um strap (rule 43 nm)

The good layout moves each gap out to its rule exactly. The flow's KLayout
deck, run on the bad layout, marks the M2.S.6 corners, marks the M8 gap under
M8.S.3, M8.S.6 and M8.S.8 only (rules that stock blocks break too, which
sign-off does not judge), and marks none of the M2.S.2, M3.S.3 and M3.S.4-5
gaps.
"""
import pathlib
import sys

import klayout.db as db

LAYERS = {"M2": 20, "M3": 30, "M8": 80, "M9": 90}


def draw(path, gaps):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gaps")
    nm = round(0.001 / layout.dbu)

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(LAYERS[layer], 0)).insert(db.Box(x1 * nm, y1 * nm, x2 * nm, y2 * nm))

    # M2: a horizontal wire whose end faces the long west edge of a wide shape
    box("M2", 0, 0, 1000, 18)
    box("M2", 1000 + gaps["M2.S.2"], -100, 1000 + gaps["M2.S.2"] + 80, 100)
    # M2: two wires whose corners meet on the diagonal, 12 nm by 9 nm
    # (15 nm) apart in the bad layout
    dx, dy = gaps["M2.S.6"]
    box("M2", 0, 1000, 500, 1018)
    box("M2", 500 + dx, 1018 + dy, 1000 + dx, 1036 + dy)
    # M3: two vertical wires end to end on one track
    box("M3", 0, 0, 18, 1000)
    box("M3", 0, 1000 + gaps["M3.S.4-5"], 18, 2000)
    # M3: a 30 nm wide end in front of an 18 nm end
    box("M3", 200, 0, 230, 1000)
    box("M3", 206, 1000 + gaps["M3.S.3"], 224, 2000)
    # M8: a strap and a 50 nm by 400 nm piece beside it
    box("M8", 0, 0, 4000, 1800)
    box("M8", 2000, 1800 + gaps["M8.S.2"], 2050, 2200 + gaps["M8.S.2"])
    # M9: one strap, so that every layer of the check has a shape
    box("M9", 0, 0, 1800, 4000)
    layout.write(str(path))


def main():
    folder = pathlib.Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    draw(folder / "bad.gds", {"M2.S.2": 20, "M2.S.6": (12, 9), "M3.S.4-5": 28, "M3.S.3": 26, "M8.S.2": 41})
    draw(folder / "good.gds", {"M2.S.2": 25, "M2.S.6": (16, 12), "M3.S.4-5": 31, "M3.S.3": 27, "M8.S.2": 43})
    print("bad layout gaps: M2.S.2 M2.S.6 M3.S.3 M3.S.4-5 M8.S.2")


if __name__ == "__main__":
    main()
