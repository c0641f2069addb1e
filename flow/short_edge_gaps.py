"""Gaps at short edges in a level's GDS, against the kit's spacing rules.

The kit's rules on M2 and M3 set the space in front of an edge by the lengths
of the two edges that face each other (the rule texts of the flow's KLayout
deck, M2.S.1 to M2.S.6 and M3.S.1 to M3.S.6):

    both edges longer than 36 nm                   18 nm  (S.1)
    one edge longer than 36 nm, the other not      25 nm  (S.2)
    both 36 nm or shorter, one longer than 24 nm   27 nm  (S.3)
    both 24 nm or shorter                          31 nm  (S.4-5)
    corner to corner, where no edge faces another  20 nm  (S.6)

S.3 names edges of 24 to 36 nm; a pair of one such edge and one shorter is
held to its 27 nm here. On M8 and M9 an edge shorter than 80 nm needs 43 nm
in front of an edge of 80 nm or longer (M8.S.2, M9.S.2).

The deck drops a marker of S.1 that touches an edge of 36 nm or less, and one
of S.2 to S.4-5 that touches a longer edge, so a short edge in front of a long
one escapes all of them; its M8.S.2 and M9.S.2 drop every marker that touches
an edge of 80 nm or more, which is the case the rule is about. This script
measures every gap under the largest of these figures over the whole die,
each edge at its full length, and fails on any gap under its rule.

M1 is left out: no router draws M1 (the lowest routing layer is M2), and it
holds the kit's cells and their rails, whose spacings the kit's layouts set.
M4 to M7 are left out: the deck measures their gaps edge against edge by the
edges' direction, whatever their length.

Runs in a python with the klayout module. A missing file, top cell or layer
with no shape fails; the last line is "short edge gaps met" or an error.
"""
import argparse
import sys

import klayout.db as db

# layer: (GDS layer, [(rule, nm, first edge lengths, second edge lengths)]);
# lengths in nm as (low, high], None for no bound. A pair matches a rule when
# its edges fall in the two ranges, in either order.
LONG = (36, None)
SHORT = (None, 36)
TIP = (None, 24)
MIDDLE = (24, 36)
RULES_36 = [
    ("S.1", 18, LONG, LONG),
    ("S.2", 25, LONG, SHORT),
    ("S.3", 27, MIDDLE, SHORT),
    ("S.4-5", 31, TIP, TIP),
]
CORNER_36 = ("S.6", 20)
LAYERS = {
    "M2": (20, RULES_36, CORNER_36),
    "M3": (30, RULES_36, CORNER_36),
    "M8": (80, [("S.2", 43, (None, 80 - 0.001), (80 - 0.001, None))], None),
    "M9": (90, [("S.2", 43, (None, 80 - 0.001), (80 - 0.001, None))], None),
}


def within(length, bounds):
    low, high = bounds
    return (low is None or length > low) and (high is None or length <= high)


def rule_of(first, second, rules):
    """The rule for two facing edges of the given lengths in nm: (name, nm), or None."""
    found = None
    for name, nm, one, other in rules:
        if (within(first, one) and within(second, other)) or (within(first, other) and within(second, one)):
            if found is None or nm > found[1]:
                found = (name, nm)
    return found


def place(pair, is_corner):
    """One key for each gap: the checker can give a gap as two edge pairs
    (both orders of its edges, or both edges at each of two facing corners)."""
    if not is_corner:
        return tuple(sorted((str(pair.first), str(pair.second))))
    ends = [(p.distance(q), tuple(sorted(((p.x, p.y), (q.x, q.y)))))
            for p in (pair.first.p1, pair.first.p2) for q in (pair.second.p1, pair.second.p2)]
    return min(ends)[1]


def main():
    arguments = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    arguments.add_argument("gds")
    arguments.add_argument("top")
    arguments.add_argument("--layers", nargs="+", default=list(LAYERS), choices=list(LAYERS),
                           help="layers to measure; each must hold a shape")
    arguments.add_argument("--threads", type=int, default=4)
    arguments.add_argument("--show", type=int, default=5, help="places printed per rule")
    options = arguments.parse_args()

    layout = db.Layout()
    try:
        layout.read(options.gds)
    except Exception as error:
        sys.exit(f"Error: {options.gds} cannot be read: {error}")
    if not layout.has_cell(options.top):
        sys.exit(f"Error: {options.gds} has no cell {options.top}")
    top = layout.cell(options.top)
    dbu = layout.dbu
    store = db.DeepShapeStore()
    store.threads = options.threads

    failed = 0
    for name in options.layers:
        number, rules, corner = LAYERS[name]
        # every datatype of the layer is metal: drawn shapes and pin shapes
        indexes = [index for index in layout.layer_indexes()
                   if layout.get_info(index).layer == number]
        region = db.Region()
        for index in indexes:
            region += db.Region(top.begin_shapes_rec(index), store)
        region.merge()
        if region.is_empty():
            sys.exit(f"Error: no shape on {name} (GDS layer {number}) under {options.top}")
        nm = round(1 / 1000 / dbu)
        largest = max(each[1] for each in rules)
        least = min(each[1] for each in rules)
        bound = max(high for _, _, one, other in rules for _, high in (one, other) if high is not None)
        # facing edges: every gap under the least rule is under its own; above
        # it only pairs with an edge of the short class can be, and those are
        # judged one by one at their full lengths
        facing = region.space_check(largest * nm, True, db.Metrics.Projection).flatten()
        measured = facing.with_length(None, round(bound * nm) + 1, False)
        found = [(pair, rule_of(pair.first.length() / nm, pair.second.length() / nm, rules))
                 for pair in measured.each()]
        long_pairs = facing.with_distance(None, least * nm, False).with_length(None, round(bound * nm) + 1, True)
        found += [(pair, rule_of(pair.first.length() / nm, pair.second.length() / nm, rules))
                  for pair in long_pairs.each()]
        found = [(pair, rule) for pair, rule in found if rule and pair.distance() < rule[1] * nm]
        # corner to corner: edges that do not face each other
        if corner:
            corners = region.space_check(corner[1] * nm, False, db.Metrics.Euclidian, None, None, 1).flatten()
            found += [(pair, corner) for pair in corners.each()]
        counted = {}
        worst = {}
        seen = set()
        for pair, (rule_name, rule_nm) in found:
            key = place(pair, corner is not None and (rule_name, rule_nm) == corner)
            if key in seen:
                continue
            seen.add(key)
            gap = pair.distance() / nm
            rule = f"{name}.{rule_name}"
            counted.setdefault(rule, []).append((gap, pair))
            worst[rule] = min(worst.get(rule, rule_nm), gap)
        measured = facing.count() + (corners.count() if corner else 0)
        if not counted:
            print(f"{name}: {measured} gaps under {largest} nm measured, none under its rule")
            continue
        for rule, found in sorted(counted.items()):
            failed += len(found)
            print(f"{rule}: {len(found)} gaps under the rule, the least {worst[rule]:.1f} nm")
            for gap, pair in sorted(found, key=lambda each: each[0])[:options.show]:
                box = pair.bbox()
                print(f"  {gap:.1f} nm at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}); "
                      f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um, edges "
                      f"{pair.first.length() * dbu * 1000:.0f} and {pair.second.length() * dbu * 1000:.0f} nm")
    if failed:
        print(f"short edge gaps: {failed} under the rule")
        sys.exit(1)
    print("short edge gaps met")


if __name__ == "__main__":
    main()
