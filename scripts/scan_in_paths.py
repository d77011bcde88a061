#!/usr/bin/env python3
"""Proof for the false path from scan_in in functional mode (flow/sdc/dne_top.sdc).

Every top scan_in[t] must reach, through buffers alone, exactly one pin: scan_in[0] of a tile. In the
tile, every scan_in[k] must reach, through buffers alone, exactly one pin: SI of a scan flop whose SE
is driven, through buffers alone, by the tile's scan_en, and the tile's scan_en must be driven, through
buffers alone, by the top's scan_en. With scan_en held low the flop takes D, so no path from scan_in
ends at a data input in functional mode.

Usage: scan_in_paths.py TOP_NETLIST TILE_NETLIST
"""
import re
import sys

TILE = "dne_tile"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def plain(name):
    """An identifier without the escape of an escaped one."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read(path):
    """Instances of the netlist's first module: name -> (cell, {pin: net})."""
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");", text.index("module ")) + 2:text.index("endmodule")]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for position, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = bit
            else:
                connections[pin] = plain(net)
        instances[plain(name)] = (cell, connections)
    if not instances:
        raise SystemExit(f"scan_in paths: FAIL, no instances read from {path}")
    return instances


def is_buffer(cell):
    return cell.startswith(("BUF", "HB"))


def index(instances):
    loads, drivers = {}, {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if (is_buffer(cell) and pin == "Y") or pin in ("QN", "Q"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return loads, drivers


def ends(instances, loads, net):
    """Pins reached from a net through buffers."""
    found = []
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        if is_buffer(cell) and pin == "A":
            found += ends(instances, loads, pins["Y"])
        else:
            found.append((name, pin))
    return found


def source(instances, drivers, net):
    """The net that drives a net through buffers."""
    while net in drivers:
        name, pin = drivers[net]
        cell, pins = instances[name]
        if not is_buffer(cell):
            return None
        net = pins["A"]
    return net


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    top = read(sys.argv[1])
    tile = read(sys.argv[2])
    top_loads, top_drivers = index(top)
    tile_loads, tile_drivers = index(tile)
    problems = []

    top_ports = sorted({net for net in top_loads if re.fullmatch(r"scan_in\[\d+\]", net)})
    tile_ports = sorted({net for net in tile_loads if re.fullmatch(r"scan_in\[\d+\]", net)})
    if not top_ports or not tile_ports:
        raise SystemExit("scan_in paths: FAIL, no scan_in ports found")

    tiles = set()
    for port in top_ports:
        reached = ends(top, top_loads, port)
        if len(reached) != 1 or top[reached[0][0]][0] != TILE or reached[0][1] != "scan_in[0]":
            pins = [f"{name}/{pin}" for name, pin in reached[:3]]
            problems.append(f"top {port} reaches {len(reached)} pins, e.g. {pins}, not one tile scan_in[0]")
            continue
        tiles.add(reached[0][0])
    for name in sorted(tiles):
        cell, pins = top[name]
        if source(top, top_drivers, pins.get("scan_en", "")) != "scan_en":
            problems.append(f"{name}/scan_en is not driven by the top's scan_en through buffers")

    for port in tile_ports:
        reached = ends(tile, tile_loads, port)
        if len(reached) != 1 or not tile[reached[0][0]][0].startswith("SDFH") or reached[0][1] != "SI":
            pins = [f"{name}/{pin}" for name, pin in reached[:3]]
            problems.append(f"tile {port} reaches {len(reached)} pins, e.g. {pins}, not one SI")
            continue
        flop = reached[0][0]
        if source(tile, tile_drivers, tile[flop][1].get("SE", "")) != "scan_en":
            problems.append(f"tile {flop}/SE is not driven by the tile's scan_en through buffers")

    if problems:
        print(f"scan_in paths: FAIL, {len(problems)} problems")
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(1)
    print(f"scan_in paths: pass, {len(top_ports)} top ports to {len(tiles)} tiles, "
          f"{len(tile_ports)} tile ports to one scan flop each, all scan enables from scan_en")


if __name__ == "__main__":
    main()
