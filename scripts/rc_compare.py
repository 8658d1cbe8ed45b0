#!/usr/bin/env python3
"""Compares endpoint setup slacks from scripts/rc_correlation.tcl against a reference."""

import statistics
import sys


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"rc_compare: bad line in {path}: {line!r}")
            slacks[fields[0]] = float(fields[1])
    if not slacks:
        sys.exit(f"rc_compare: no endpoints in {path}")
    return slacks


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: rc_compare.py COUNT REFERENCE ESTIMATE...")
    count = int(sys.argv[1])
    reference = read(sys.argv[2])
    worst = sorted(reference, key=reference.get)[:count]
    print(f"reference {sys.argv[2]}: worst {reference[worst[0]]:.3f} ns, "
          f"{count}th {reference[worst[-1]]:.3f} ns")
    print("estimate\tmatched\tworst\tmean difference\tmin difference\tmax difference\tkinder")
    for path in sys.argv[3:]:
        estimate = read(path)
        matched = [pin for pin in worst if pin in estimate]
        if len(matched) < count:
            sys.exit(f"rc_compare: {path} has {len(matched)} of the {count} reference endpoints")
        differences = [estimate[pin] - reference[pin] for pin in matched]
        kinder = sum(1 for value in differences if value > 0)
        print(f"{path}\t{len(matched)}\t{min(estimate[pin] for pin in matched):.3f}\t"
              f"{statistics.mean(differences):+.3f}\t{min(differences):+.3f}\t"
              f"{max(differences):+.3f}\t{kinder}")


main()
