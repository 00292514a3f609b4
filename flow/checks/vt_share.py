#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R)$")

# Taps, fillers and decaps carry no logic and come in LVT only, so they are
# left out of the share; counting them would lower it.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        text = stream.read()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if section:
        found = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
        if len(found) != int(section.group(1)):
            raise ValueError(f"{path}: read {len(found)} of {section.group(1)} components")
        return found
    if re.search(r"^\s*module\s", text, re.M):
        body = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        found = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.M)
        return [master for master in found if master != "module"]
    raise ValueError(f"{path}: neither a DEF with COMPONENTS nor a Verilog netlist")


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold-voltage flavour.")
    parser.add_argument("layout", help="placed or routed DEF, or a netlist (.v), optionally gzipped")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share allowed, in percent of cells")
    args = parser.parse_args()

    try:
        found = masters(args.layout)
    except (OSError, ValueError) as error:
        print(f"VT SHARE FAIL: {error}")
        return 1

    counts = Counter()
    physical = 0
    other = Counter()
    for master in found:
        match = CELL.match(master)
        if not match:
            other[master] += 1
        elif PHYSICAL.match(match.group(1)):
            physical += 1
        else:
            counts[match.group(2)] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"VT SHARE FAIL: {args.layout} holds no standard cell")
        return 1

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for suffix, flavour in FLAVOURS.items():
        print(f"{flavour:<8} {counts[suffix]:>8} {100.0 * counts[suffix] / cells:>6.2f}%")
    print(f"{'total':<8} {cells:>8}")
    print(f"not counted: {physical} taps, fillers and decaps; "
          f"{sum(other.values())} other instances ({', '.join(sorted(other)) or 'none'})")
    share = 100.0 * counts["SL"] / cells
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT SHARE {verdict}: SLVT {share:.2f}% of {cells} cells, limit {args.limit:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
