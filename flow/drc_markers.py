# ==============================================================================
# drc_markers.py -- DRC markers sorted by the construction under them
# ==============================================================================

import argparse
import collections
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers of each rule
# ------------------------------------------------------------------------------

LAYERS = {
    "GATE": 7, "GCUT": 10, "ACTIVE": 11, "LIG": 16, "LISD": 17, "SDT": 88,
    "V0": 18, "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40,
    "V4": 45, "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80,
    "V8": 85, "M9": 90,
}
METALS = {f"M{n}": LAYERS[f"M{n}"] for n in range(1, 10)}
PIN_DATATYPE = 251
GRID_DATATYPE = 500

# The first layer holds the shapes that the rule measures. The via rules
# name the cut alone because the marker is the cut itself.
RULE_LAYERS = {
    "GATE.ACTIVE.S.4": ("GATE", "ACTIVE"),
    "LIG.S.4-5":       ("LIG",),
    "LIG.LISD.S.7":    ("LIG", "LISD"),
    "LIG.SDT.S.8":     ("LIG", "SDT"),
    "V0.S.1":          ("V0",),
    "M1.S.2":          ("M1",),
    "M1.S.4-5":        ("M1",),
    "M1.S.6":          ("M1",),
    "V1.S.4":          ("V1",),
    "V2.M3.AUX.2":     ("V2",),
    "M4.S.3":          ("M4",),
    "M4.S.4":          ("M4",),
    "M4.S.5":          ("M4",),
    "M5.S.5":          ("M5",),
    "V4.M5.AUX.2":     ("V4",),
    "V5.M6.AUX.2":     ("V5",),
    "V6.M7.AUX.2":     ("V6",),
    "V7.M8.AUX.2":     ("V7",),
    "M8.S.8":          ("M8",),
    "M9.S.8":          ("M9",),
}

# These rules output one edge of the pair, so the search around such a
# marker reaches out by the rule's distance to find the other shape.
REACH = {"M4.S.3": 0.060, "M4.S.4": 0.060, "M4.S.5": 0.025, "M5.S.5": 0.025}

MACROS = ("fakeram_256x128", "fakeregfile_128x64")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MARKER = re.compile(r"^(\S+)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s+(-?\d+(?:\.\d+)?)\s*$")


class MarkerError(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_markers(path):
    markers = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            if not line.strip():
                continue
            found = MARKER.match(line)
            if not found:
                raise MarkerError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            rule = found.group(1)
            if rule not in RULE_LAYERS:
                raise MarkerError(f"{path}:{number}: rule {rule} has no layer list in this script")
            x1, y1, x2, y2 = (float(value) for value in found.groups()[1:])
            if x2 < x1 or y2 < y1:
                raise MarkerError(f"{path}:{number}: corners out of order in {line.rstrip()!r}")
            markers.append((rule, x1, y1, x2, y2))
    if not markers:
        raise MarkerError(f"{path} holds no marker")
    return markers


def read_def(path):
    """Special-net wires by layer, the placed macros and the DEF units."""
    wires = collections.defaultdict(list)
    macros = []
    units = None
    section = None
    with open(path) as text:
        for line in text:
            if units is None:
                found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                if found:
                    units = int(found.group(1))
                    continue
            head = re.match(r"\s*(COMPONENTS|SPECIALNETS|NETS)\s+\d+\s*;", line)
            if head:
                section = head.group(1)
                continue
            if re.match(r"\s*END\s+(COMPONENTS|SPECIALNETS|NETS)\b", line):
                if section == "SPECIALNETS":
                    break
                section = None
                continue
            if section == "COMPONENTS":
                found = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
                if found and found.group(2) in MACROS:
                    macros.append((found.group(1), found.group(2), int(found.group(3)), int(found.group(4)), found.group(5)))
            elif section == "SPECIALNETS":
                found = re.match(r"\s*(?:\+\s*ROUTED|NEW)\s+(M\d)\s+(\d+)\s+\+\s+SHAPE\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", line)
                if found and int(found.group(2)) > 0:
                    layer, width = found.group(1), int(found.group(2))
                    x1, y1 = int(found.group(3)), int(found.group(4))
                    x2 = x1 if found.group(5) == "*" else int(found.group(5))
                    y2 = y1 if found.group(6) == "*" else int(found.group(6))
                    half = width // 2
                    if y1 == y2:
                        wires[layer].append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
                    else:
                        wires[layer].append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
    if units is None or not wires:
        raise MarkerError(f"{path} has no UNITS or no special-net wires")
    return wires, macros, units


def macro_sizes(lef_dir):
    sizes = {}
    for name in MACROS:
        path = os.path.join(lef_dir, f"{name}.lef")
        with open(path) as lef:
            found = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
        if not found:
            raise MarkerError(f"{path} has no SIZE")
        sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


# ------------------------------------------------------------------------------
# Layout with the grid's top-level wires on their own datatype
# ------------------------------------------------------------------------------

def load_layout(gds_file, wires, def_units):
    layout = db.Layout()
    layout.read(gds_file)
    top = layout.top_cell()
    scale = 1.0 / (def_units * layout.dbu)
    for name, number in METALS.items():
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        special = db.Region()
        for x1, y1, x2, y2 in wires.get(name, ()):
            special.insert(db.Box(round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale)))
        drawn = db.Region(top.shapes(index))
        drawn.merged_semantics = False
        special.merged_semantics = False
        grid = drawn.overlapping(special)
        routed = drawn.not_overlapping(special)
        top.shapes(index).clear()
        top.shapes(index).insert(routed)
        top.shapes(layout.layer(number, GRID_DATATYPE)).insert(grid)
    return layout, top


# ------------------------------------------------------------------------------
# Classification
# ------------------------------------------------------------------------------

def touching(layout, top, index, box):
    """(kind, detail, owner, polygon) for every shape on index touching box."""
    found = []
    search = db.RecursiveShapeIterator(layout, top, index, box, False)
    while not search.at_end():
        path = search.path()
        polygon = search.shape().polygon.transformed(search.trans())
        if not path:
            found.append(("wire", "", None, polygon))
        else:
            element = path[0].cell_inst()
            name = layout.cell(element.cell_index).name
            owner = (name, str(element.trans if not element.is_complex() else element.cplx_trans))
            found.append(("inst", name, owner, polygon))
        search.next()
    return found


def classify(layout, top, markers, macro_boxes, halo):
    database_unit = layout.dbu
    indexes = {}
    for name, number in LAYERS.items():
        indexes[name] = (layout.find_layer(number, 0), layout.find_layer(number, GRID_DATATYPE), layout.find_layer(number, PIN_DATATYPE))
    results = []
    for rule, x1, y1, x2, y2 in markers:
        box = db.Box(round(x1 / database_unit), round(y1 / database_unit), round(x2 / database_unit), round(y2 / database_unit))
        reach = round(REACH.get(rule, 0.0) / database_unit)
        window = box.enlarged(1 + reach, 1 + reach)
        shapes = collections.defaultdict(db.Region)
        details = collections.defaultdict(collections.Counter)
        owners = set()
        pin = False
        for layer in RULE_LAYERS[rule]:
            drawn, grid, pins = indexes[layer]
            for index, source in ((drawn, "drawn"), (grid, "grid")):
                if index is None:
                    continue
                for kind, name, owner, polygon in touching(layout, top, index, window):
                    if kind == "wire":
                        category = "grid" if source == "grid" else "router"
                        detail = f"{layer} strap" if source == "grid" else f"{layer} wire"
                    elif name.startswith("VIA_"):
                        via = name[4:]
                        category = "router" if re.fullmatch(r"VIA\d\d", via) else "grid"
                        detail = via
                    elif name in MACROS:
                        category, detail = "macro", name
                    elif PHYSICAL.match(name):
                        category, detail = "physical", name
                        owners.add(owner)
                    else:
                        category, detail = "cell", name
                        owners.add(owner)
                    shapes[category].insert(polygon)
                    details[category][detail] += 1
            if pins is not None and not db.RecursiveShapeIterator(layout, top, pins, window, False).at_end():
                pin = True

        # A cell's own shapes stand whatever else is drawn, so a grid or
        # route shape counts only where it adds metal beyond them inside the
        # marker (the M1 followpins lie exactly on the cells' rails).
        clip = db.Region(window.enlarged(4, 4))
        base = (shapes.get("cell", db.Region()) + shapes.get("physical", db.Region())) & clip
        causes = []
        for category in ("grid", "router", "macro"):
            if category in shapes and not ((shapes[category] & clip) - base).is_empty():
                causes.append(category)
        if not causes:
            if "cell" in shapes or "physical" in shapes:
                kinds = [kind for kind in ("cell", "physical") if kind in shapes]
                cause = "+".join(kinds) + (" (two instances)" if len(owners) > 1 else " (one instance)")
            elif shapes:
                cause = "+".join(sorted(shapes)) + " (covered)"
            else:
                cause = "unclassified"
        else:
            cause = "+".join(causes)
        if pin:
            cause += " at pin"
        centre = box.center()
        near = ""
        for macro, macro_box in macro_boxes:
            if macro_box.contains(centre):
                near = "over macro"
                break
            if macro_box.enlarged(halo, halo).contains(centre):
                near = "in halo"
        top_details = collections.Counter()
        for category, counter in details.items():
            for detail, count in counter.items():
                top_details[f"{category}:{detail}"] += count
        results.append((rule, x1, y1, x2, y2, cause, near, sorted(top_details)))
    return results


# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

def report(results, rule_order):
    lines = []
    by_rule = collections.defaultdict(list)
    for result in results:
        by_rule[result[0]].append(result)
    lines.append(f"{'rule':18s} {'count':>6s}  {'cause':34s} {'share':>6s}  top objects touching the marker")
    lines.append("-" * 120)
    for rule in rule_order:
        rows = by_rule[rule]
        causes = collections.Counter(row[5] for row in rows)
        first = True
        for cause, count in causes.most_common():
            objects = collections.Counter()
            for row in rows:
                if row[5] == cause:
                    objects.update(row[7])
            top = ", ".join(f"{name} {count_}" for name, count_ in objects.most_common(3))
            label = rule if first else ""
            total = f"{len(rows):6d}" if first else " " * 6
            lines.append(f"{label:18s} {total}  {cause:34s} {100.0 * count / len(rows):5.1f}%  {top}")
            first = False
        near = collections.Counter(row[6] for row in rows if row[6])
        if near:
            lines.append(f"{'':18s} {'':6s}  {'near macros':34s} " + ", ".join(f"{key} {value}" for key, value in near.items()))
    return lines


def main():
    parser = argparse.ArgumentParser(description="Sort DRC markers by the objects that touch them")
    parser.add_argument("--markers", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", help="layout checked by the deck, default: the DEF's name with .gds")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    parser.add_argument("--halo", type=float, default=2.0, help="macro halo in um")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    gds_file = options.gds or re.sub(r"\.def$", ".gds", options.def_file)

    try:
        markers = read_markers(options.markers)
        wires, macros, def_units = read_def(options.def_file)
        sizes = macro_sizes(options.lef_dir)
        if not os.path.isfile(gds_file):
            raise MarkerError(f"missing layout {gds_file}")
        layout, top = load_layout(gds_file, wires, def_units)
    except (MarkerError, OSError, RuntimeError) as error:
        print(f"DRC MARKERS FAIL: {error}")
        return 1

    # Macro outlines from the DEF origin and the LEF size
    database_unit = layout.dbu
    macro_boxes = []
    for name, master, x, y, orient in macros:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = round(x / def_units / database_unit), round(y / def_units / database_unit)
        macro_boxes.append((name, db.Box(left, bottom, left + round(width / database_unit), bottom + round(height / database_unit))))
    halo = round(options.halo / database_unit)

    results = classify(layout, top, markers, macro_boxes, halo)

    rule_order = [rule for rule, _ in collections.Counter(row[0] for row in results).most_common()]
    lines = [f"markers {options.markers}", f"layout  {gds_file}, DEF {options.def_file}", f"{len(results)} markers in {len(rule_order)} rules", ""]
    lines += report(results, rule_order)

    # Every rule needs at least one marker with a cause
    empty = [rule for rule in rule_order if all(row[5].startswith("unclassified") for row in results if row[0] == rule)]
    unclassified = sum(1 for row in results if row[5].startswith("unclassified"))
    lines.append("")
    lines.append(f"unclassified markers: {unclassified}")

    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    with open(options.out, "w") as table:
        table.write("\n".join(lines) + "\n")
    detail_file = re.sub(r"\.txt$", "", options.out) + ".markers.tsv"
    with open(detail_file, "w") as detail:
        for rule, x1, y1, x2, y2, cause, near, objects in results:
            detail.write(f"{rule}\t{x1}\t{y1}\t{x2}\t{y2}\t{cause}\t{near}\t{';'.join(objects)}\n")
    print("\n".join(lines))
    print(f"wrote {options.out} and {detail_file}")
    if empty:
        print(f"DRC MARKERS FAIL: no marker of {', '.join(empty)} touches any object")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
