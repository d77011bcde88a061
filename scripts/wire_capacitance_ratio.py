#!/usr/bin/env python3
"""Wire capacitance of one parasitic source against another, net by net, from two files of
scripts/wire_capacitance.tcl (the estimate first, the extraction second).

Usage: wire_capacitance_ratio.py ESTIMATE EXTRACTED

For clock and other signal nets, in classes by the estimate's wire capacitance, prints the count,
the ratio of the class's sums and the median, 10th and 90th percentile of the ratios net by net.
A net of the estimate is found in the extraction by its name, or else with the suffix _net that
the route stage gives nets named like an instance (flow/scripts/net_names.tcl). A line that does
not read as a name, a type and two numbers, or a net missing from the second file, stops it.
"""
import sys

CLASSES = [(0.0, 1.0), (1.0, 3.0), (3.0, 10.0), (10.0, float("inf"))]


def load(path):
    nets = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if len(fields) != 4:
                    raise ValueError
                nets[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
            except ValueError:
                sys.exit(f"{path}:{number}: expected name, type, wire and pin capacitance: {line!r}")
    if not nets:
        sys.exit(f"{path}: no nets")
    return nets


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    partner = {}
    for name in estimate:
        for candidate in (name, name + "_net"):
            if candidate in extracted:
                partner[name] = candidate
                break
        else:
            sys.exit(f"net {name} of the estimate is missing from the extraction")
    for kind in ("CLOCK", "SIGNAL"):
        for low, high in CLASSES:
            pairs = [(wire, extracted[partner[name]][1]) for name, (net_kind, wire, _) in estimate.items()
                     if net_kind == kind and low <= wire < high]
            if not pairs:
                continue
            ratios = sorted(b / a for a, b in pairs if a > 0)
            total = sum(b for _, b in pairs) / sum(a for a, _ in pairs)
            count = len(ratios)
            print(f"{kind:6} {low:4.0f} to {high:4.0f} fF  {len(pairs):5d} nets  sum ratio {total:.3f}  "
                  f"median {ratios[count // 2]:.3f}  p10 {ratios[count // 10]:.3f}  p90 {ratios[9 * count // 10]:.3f}")


if __name__ == "__main__":
    main()
