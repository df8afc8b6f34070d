"""Gaps at short edges, on the whole die: the tip-to-side, tip-to-tip and corner spacings of M2, M3, M8 and M9.

The flow's KLayout deck, which signoff runs on some windows of the die, misses some gaps at short edges. This
script measures every pair of facing edges on the whole die, classed by the lengths of the two edges, against
the values of the ASAP7 design rule manual (its sections on M1 to M3 and on M8 and M9), and fails on any gap
below its rule. M1 is left out: it is drawn by the kit's cells, whose layouts are the kit's, and by the supply
rails on the cells' own rail tracks. M4 to M7, whose wires keep to one direction, are left out: their tip
gaps on a track are the deck's rules S.2 of those layers, which hold for every edge length.

    python3 scripts/check_short_gaps.py build/sntl/final.gds --top sntl --report FILE
    python3 scripts/check_short_gaps.py --self-test

A corner pair is counted twice, once for each pair of its edges. python3 needs the klayout module.

Exit status: 0 when no gap is below its rule, 1 when one is, 2 when the check cannot run.
"""

import argparse
import sys

import klayout.db as kdb

# GDS layer of each metal, as the flow's deck reads it (datatype 0)
LAYERS = {"M2": 20, "M3": 30, "M8": 80, "M9": 90}

# (rule, lengths of the first edge, lengths of the second or None for the same class, minimum gap, metric);
# lengths and gaps in nm, a length class is (low, high, high_included) with None for no bound
SHORT = (0, 36, True)
LONG = (36, None, False)
M1_TO_M3 = [
    ("S.2 tip-to-side, one edge <= 36 nm and the other > 36 nm", SHORT, LONG, 25, "projection"),
    ("S.3 tip-to-tip, both edges 24 to 36 nm", (24, 36, True), None, 27, "projection"),
    ("S.4 tip-to-tip, both edges < 24 nm", (0, 24, False), None, 31, "projection"),
    ("S.5 tip-to-tip, one edge 24 to 36 nm and the other < 24 nm", (24, 36, True), (0, 24, False), 31, "projection"),
    ("S.6 corner-to-corner", None, None, 20, "corner"),
]
M8_M9 = [
    ("S.2 tip-to-side, one edge < 80 nm and the other >= 80 nm", (0, 80, False), (80, None, False), 43, "projection"),
    ("S.3 tip-to-tip, both edges < 80 nm", (0, 80, False), None, 46, "projection"),
    ("S.4 one edge 60 to 80 nm, the other of any length", (60, 80, False), "any", 60, "projection"),
]
RULES = {"M2": M1_TO_M3, "M3": M1_TO_M3, "M8": M8_M9, "M9": M8_M9}


class CannotRun(Exception):
    pass


def measure(region, rules, dbu, layer):
    """Yields (rule, its gap in nm, the pair's gap in nm, its box in um) for each pair of edges closer than its rule."""
    def select(edges, lengths):
        low, high, included = lengths
        # lengths in database units; an included bound takes the next unit, since the upper bound is excluded
        high = None if high is None else int(round(high / 1000 / dbu)) + (1 if included else 0)
        # all three arguments, or the binding takes the call for with_length(length, inverse)
        return edges.with_length(int(round(low / 1000 / dbu)), high, False)
    edges = region.edges()
    for rule, first, second, gap, metric in rules:
        limit = int(round(gap / 1000 / dbu))
        if metric == "corner":
            # pairs whose edges share no projection: corner against corner
            pairs = region.space_check(limit, False, kdb.Metrics.Euclidian, None, None, 1)
        elif second is None:
            pairs = select(edges, first).space_check(limit, False, kdb.Metrics.Projection)
        elif second == "any":
            one = select(edges, first)
            pairs = one.space_check(limit, False, kdb.Metrics.Projection)
            pairs += one.separation_check(edges - one, limit, False, kdb.Metrics.Projection)
        else:
            pairs = select(edges, first).separation_check(select(edges, second), limit, False, kdb.Metrics.Projection)
        for pair in pairs.each():
            box = pair.bbox()
            yield (f"{layer}.{rule}", gap, pair.distance() * dbu * 1000,
                   (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))


def check(layout, top_name, report_path):
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"no cell {top_name} in the layout")
    found = {}
    lines = []
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            raise CannotRun(f"the layout has no layer {layer} ({number}/0)")
        region = kdb.Region(top.begin_shapes_rec(index))
        shapes = region.count()
        region.merge()
        lines.append(f"{layer}: {shapes} shapes, {region.count()} merged polygons")
        for rule, limit, distance, box in measure(region, RULES[layer], layout.dbu, layer):
            found.setdefault(rule, []).append((distance, limit, box))
    failed = False
    for layer in LAYERS:
        for rule, *_ in RULES[layer]:
            name = f"{layer}.{rule}"
            hits = found.get(name, [])
            if hits:
                failed = True
                worst = min(hits)
                lines.append(f"{name} : FAIL {len(hits)} gaps below {worst[1]} nm, smallest {worst[0]:.1f} nm at "
                             f"({worst[2][0]:.3f}, {worst[2][1]:.3f}, {worst[2][2]:.3f}, {worst[2][3]:.3f}) um")
                for distance, limit, box in sorted(hits)[:20]:
                    lines.append(f"    {distance:.1f} nm at ({box[0]:.3f}, {box[1]:.3f}, {box[2]:.3f}, {box[3]:.3f}) um")
            else:
                lines.append(f"{name} : pass")
    lines.append(f"short gaps: {'FAIL' if failed else 'PASS'} on {', '.join(LAYERS)} of the whole die")
    text = "\n".join(lines) + "\n"
    if report_path:
        with open(report_path, "w") as handle:
            handle.write(text)
    print(text, end="")
    return not failed


def self_test():
    """A layout with one gap below each of seven rules, and the same shapes at each rule's gap, which must pass."""
    def build(good):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("t")
        m2, m3, m8, m9 = (layout.layer(number, 0) for number in LAYERS.values())
        step = 1 if good else 0
        # M2: an 18 nm tip facing a 200 nm side at 24 nm (S.2, 25 nm)
        top.shapes(m2).insert(kdb.Box(0, 0, 300, 18))
        top.shapes(m2).insert(kdb.Box(324 + step, -100, 424 + step, 100))
        # M2: two 18 nm tips at 30 nm (S.4, 31 nm)
        top.shapes(m2).insert(kdb.Box(0, 1000, 300, 1018))
        top.shapes(m2).insert(kdb.Box(330 + step, 1000, 630 + step, 1018))
        # M3: two 30 nm tips at 26 nm (S.3, 27 nm)
        top.shapes(m3).insert(kdb.Box(0, 0, 30, 300))
        top.shapes(m3).insert(kdb.Box(0, 326 + step, 30, 626 + step))
        # M3: a 30 nm and an 18 nm tip at 30 nm (S.5, 31 nm)
        top.shapes(m3).insert(kdb.Box(1000, 0, 1030, 300))
        top.shapes(m3).insert(kdb.Box(1006, 330 + step, 1024, 630 + step))
        # M3: two corners 18 nm apart on one axis and 6 nm on the other, 19.0 nm (S.6, 20 nm); 12 nm, 21.6 nm, passes
        top.shapes(m3).insert(kdb.Box(2000, 0, 2018, 300))
        top.shapes(m3).insert(kdb.Box(2036, 306 + 6 * step, 2054, 606 + 6 * step))
        # M8: a 40 nm tip facing a 1000 nm side at 42 nm (S.2, 43 nm)
        top.shapes(m8).insert(kdb.Box(0, 0, 2000, 40))
        top.shapes(m8).insert(kdb.Box(2042 + step, -500, 3042 + step, 500))
        # M9: two 40 nm tips at 45 nm (S.3, 46 nm)
        top.shapes(m9).insert(kdb.Box(0, 0, 40, 2000))
        top.shapes(m9).insert(kdb.Box(0, 2045 + step, 40, 4045 + step))
        # M9: a 70 nm tip facing a 1000 nm side at 59 nm (S.4, 60 nm)
        top.shapes(m9).insert(kdb.Box(5000, 0, 7000, 70))
        top.shapes(m9).insert(kdb.Box(7059 + step, -500, 8059 + step, 500))
        return layout
    expected = {"M2.S.2", "M2.S.4", "M3.S.3", "M3.S.5", "M3.S.6", "M8.S.2", "M9.S.3", "M9.S.4"}
    found = {}
    for good in (False, True):
        layout = build(good)
        print(f"self-test: layout with each gap {'at' if good else 'below'} its rule")
        check(layout, "t", None)
        seen = set()
        for layer, number in LAYERS.items():
            region = kdb.Region(layout.cell("t").begin_shapes_rec(layout.layer(number, 0)))
            region.merge()
            seen |= {rule.split(" ")[0] for rule, *_ in measure(region, RULES[layer], layout.dbu, layer)}
        found[good] = seen
    if found[False] != expected or found[True]:
        print(f"self-test: FAIL (below the rules found {sorted(found[False])}, expected {sorted(expected)}; "
              f"at the rules found {sorted(found[True])}, expected none)")
        return False
    print(f"self-test: PASS (below the rules found {sorted(found[False])}; at the rules none)")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds", nargs="?")
    parser.add_argument("--top", default="sntl")
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    try:
        if args.self_test:
            return 0 if self_test() else 1
        if not args.gds:
            raise CannotRun("no GDS given")
        layout = kdb.Layout()
        layout.read(args.gds)
        return 0 if check(layout, args.top, args.report) else 1
    except CannotRun as error:
        print(f"short gaps: cannot run: {error}")
        return 2
    except Exception as error:  # a crash is a failure, never a pass
        print(f"short gaps: cannot run: {type(error).__name__}: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
