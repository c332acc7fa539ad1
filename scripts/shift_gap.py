"""Routed minus estimated shift hold slack, from two files of shift_gap.tcl.

    python3 scripts/shift_gap.py ESTIMATE ROUTED

Prints, per corner, the worst gaps from scan_in ports and between
registers, quantiles over all scan inputs (SI), the worst gap at functional
D inputs, and how many scan inputs read under a few margins on the estimate.
Exits non-zero if a file is empty, malformed, or the two share no endpoint.
"""
import sys


def load(name):
    table = {}
    with open(name) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if len(words) != 4:
                sys.exit(f"{name}:{number}: expected 4 fields, got {len(words)}")
            corner, end, slack, start = words
            table[(corner, end)] = (float(slack), start)
    if not table:
        sys.exit(f"{name}: no endpoint")
    return table


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimate, routed = load(sys.argv[1]), load(sys.argv[2])
    shared = [key for key in estimate if key in routed]
    if not shared:
        sys.exit("the files share no endpoint")
    for corner in ("slow", "fast"):
        scan = []
        data = []
        for key in shared:
            if key[0] != corner:
                continue
            est, start = estimate[key]
            gap = routed[key][0] - est
            row = (gap, key[1], est, routed[key][0], start)
            (scan if key[1].endswith("/SI") else data).append(row)
        if not scan:
            sys.exit(f"{corner}: no scan input")
        scan.sort()
        data.sort()
        ports = [row for row in scan if "/" not in row[4]]
        links = [row for row in scan if "/" in row[4]]
        print(f"{corner}: {len(scan)} scan inputs, {len(data)} other endpoints")
        for label, rows in (("from a port", ports), ("between registers", links), ("other endpoints", data)):
            if rows:
                gap, end, est, rte, start = rows[0]
                print(f"  worst gap {label}: {gap:.1f} ps, {start} to {end} (estimate {est:.1f}, routed {rte:.1f})")
        gaps = [row[0] for row in scan]
        for quantile in (0.001, 0.01, 0.5):
            print(f"  {quantile:g} quantile of the gap: {gaps[int(quantile * len(gaps))]:.1f} ps")
        for margin in (15, 20, 25, 35):
            under = sum(1 for row in scan if row[2] < margin)
            missed = sum(1 for row in scan if row[3] < 0 and row[2] >= margin)
            print(f"  estimate under {margin} ps: {under}; routed negative with estimate {margin} ps or more: {missed}")


if __name__ == "__main__":
    main()
