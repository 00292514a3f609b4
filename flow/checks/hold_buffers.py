#!/usr/bin/env python3
"""Count a netlist's hold buffers by the unit whose register or pin they feed."""
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*(?:\[[0-9]+\])?)\s*\)")


def unit(name):
    name = name.strip().lstrip("\\")
    match = re.match(r"(g_[a-z_]+|u_[a-z_]+)", name)
    if match:
        return match.group(1)
    if re.match(r"_[0-9]+_$", name):
        return "unnamed logic"
    return re.split(r"[\[.$/]", name)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="hold")
    args = parser.parse_args()
    text = open(args.netlist).read()

    cells = {}
    loads = collections.defaultdict(list)
    outputs = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.strip()
        pins = PIN.findall(body)
        cells[name] = (master, pins)
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            if pin in OUTPUT_PINS and master != "ctu_part":
                outputs[name] = net
            else:
                loads[net].append((name, pin))
    if not cells:
        sys.exit("no instances read from " + args.netlist)

    holds = [name for name in cells if name.lstrip("\\").startswith(args.prefix)]
    counts = collections.Counter()
    for hold in holds:
        seen = set()
        frontier = [hold]
        ends = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            net = outputs.get(current)
            for load, pin in loads.get(net, []):
                master = cells[load][0]
                if master.startswith(("BUF", "HB")) and load not in seen:
                    frontier.append(load)
                else:
                    ends.add(unit(load) + (" (partition inputs)" if master == "ctu_part" else ""))
        for end in ends or {"none"}:
            counts[end] += 1.0 / max(len(ends), 1)

    print(f"{len(holds)} hold buffers in {args.netlist}")
    for end, count in counts.most_common():
        print(f"{count:8.0f}  {end}")


if __name__ == "__main__":
    main()
