#!/usr/bin/env python3
"""Clock arrivals of one parasitic source against another, pin by pin, from two files of
scripts/clock_arrivals.tcl (the estimate first, the extraction second).

Usage: clock_growth.py ESTIMATE EXTRACTED

Prints the count, mean and standard deviation of the arrivals in each file, and the mean growth
and its spread by the first part of the register's name (the top's module instance, or the
register itself for the top's own), with the SRAMs' and the tiles' clock pins as groups of their own. A line that does not read as a name and a number, or a pin
missing from the second file, stops it.
"""
import collections
import statistics
import sys


def load(path):
    pins = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                if len(fields) != 2:
                    raise ValueError
                pins[fields[0]] = float(fields[1])
            except ValueError:
                sys.exit(f"{path}:{number}: expected a pin and an arrival: {line!r}")
    if not pins:
        sys.exit(f"{path}: no pins")
    return pins


def group(name):
    first = name.split(".")[0]
    if name.endswith("/clk"):
        return "SRAM clock pins" if first.startswith("u_sram") else "tile clock pins"
    return first if first.startswith("u_") or first.startswith("g_") else "top's own registers"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, extracted = load(sys.argv[1]), load(sys.argv[2])
    missing = sorted(set(estimate) - set(extracted))
    if missing:
        sys.exit(f"{len(missing)} pins of the estimate are missing from the extraction, first {missing[0]}")
    for label, values in (("estimate", list(estimate.values())), ("extracted", [extracted[p] for p in estimate])):
        print(f"{label:10} {len(values):6d} pins  mean {statistics.mean(values):7.1f} ps  "
              f"standard deviation {statistics.pstdev(values):5.1f} ps")
    growth = collections.defaultdict(list)
    for pin, arrival in estimate.items():
        growth[group(pin)].append(extracted[pin] - arrival)
    every = [value for values in growth.values() for value in values]
    print(f"{'all':28} {len(every):6d}  growth mean {statistics.mean(every):+6.1f} ps  "
          f"from {min(every):+6.1f} to {max(every):+6.1f}")
    for name, values in sorted(growth.items(), key=lambda item: -len(item[1])):
        if len(values) >= 50 or name.endswith("clock pins"):
            print(f"{name:28} {len(values):6d}  growth mean {statistics.mean(values):+6.1f} ps  "
                  f"from {min(values):+6.1f} to {max(values):+6.1f}")


if __name__ == "__main__":
    main()
