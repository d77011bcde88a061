"""Macro and block placements of a streamed GDS, from the DEF they are streamed from.

KLayout's DEF reader places a flipped macro (FS) by the height of its cell, and stream.py clears the
cells of hardened blocks before it fills them from their own GDS: in four of six runs the sixteen
tiles of the south row came out 58.32 um too low, under the die, which the sign-off's LVS reported as
'g_tile[10].u_tile (dne_tile) is not at its place in the GDS'. stream.py therefore places these cells
itself (places), and this check (check) reads the written GDS back and compares every instance of the
named cells in the top cell with the DEF's COMPONENTS, so that such a layout never leaves the GDS stage.

Standalone: gds_places.py DEF GDS --lef FILE ... --cell PATTERN ...
"""
import argparse
import collections
import fnmatch
import re

import klayout.db as kdb

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*;")


def lef_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def places(def_file, patterns, sizes):
    """(cell, transform in um) of every DEF component whose master matches a pattern."""
    units = None
    found = []
    in_components = False
    with open(def_file) as def_text:
        for line in def_text:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = COMPONENT.match(line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if not any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
                    continue
                if master not in sizes:
                    raise SystemExit(f"no SIZE for {master} in the LEF files")
                width, height = sizes[master]
                x, y = float(x) / units, float(y) / units
                rotation, mirror, dx, dy = {"N": (0, False, 0, 0), "S": (180, False, width, height),
                                            "FN": (180, True, width, 0), "FS": (0, True, 0, height)}.get(
                                                orient, (None, None, None, None))
                if rotation is None:
                    raise SystemExit(f"{name}: orientation {orient} is not handled")
                found.append((master, kdb.DCplxTrans(1.0, rotation, mirror, x + dx, y + dy)))
    if units is None:
        raise SystemExit(f"{def_file} has no UNITS")
    return found


def check(def_file, gds_file, design, lef_files, patterns):
    expected = collections.Counter((master, str(trans))
                                   for master, trans in places(def_file, patterns, lef_sizes(lef_files)))
    if not expected:
        raise SystemExit(f"no component of {patterns} in {def_file}")
    layout = kdb.Layout()
    layout.read(gds_file)
    top = layout.cell(design)
    if top is None:
        raise SystemExit(f"{gds_file} has no cell {design}")
    found = collections.Counter()
    for instance in top.each_inst():
        if any(fnmatch.fnmatch(instance.cell.name, pattern) for pattern in patterns):
            for index in range(instance.size()):
                trans = instance.dcplx_trans if instance.size() == 1 else None
                if trans is None:
                    raise SystemExit(f"an array of {instance.cell.name} in {gds_file}")
                found[(instance.cell.name, str(trans))] += 1
    missing = expected - found
    extra = found - expected
    if missing or extra:
        raise SystemExit(f"{gds_file}: {sum(missing.values())} placements of the DEF are not in the GDS, "
                         f"e.g. {list(missing)[:3]}, and {sum(extra.values())} in the GDS are not in the DEF, "
                         f"e.g. {list(extra)[:3]}")
    print(f"{gds_file}: {sum(found.values())} placements of {' '.join(patterns)} as in the DEF")


if __name__ == "__main__":
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    parser.add_argument("--design", default="dne_top")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    arguments = parser.parse_args()
    check(arguments.def_file, arguments.gds_file, arguments.design, arguments.lef, arguments.cell)
