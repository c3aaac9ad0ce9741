#!/usr/bin/env python3
"""Nets whose wires differ between two routed DEFs, and the layers they touch."""
import argparse
import re
import sys
from collections import defaultdict

def wires(path):
    text = open(path).read()
    start = text.find("\nNETS")
    end = text.find("END NETS", start)
    if start < 0 or end < 0:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    for entry in text[start:end].split(";")[:-1]:
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            continue
        shapes = set()
        for routed in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)(.*?)(?=\s+NEW\s|\s*$)", entry, re.S):
            layer, rest = routed.groups()
            shapes.add((layer, " ".join(rest.split())))
        nets[head.group(1)] = shapes
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = wires(args.start)
    after = wires(args.final)
    changed = sorted(name for name in set(before) | set(after) if before.get(name) != after.get(name))
    layers = defaultdict(set)
    for name in changed:
        for layer, rest in before.get(name, set()) ^ after.get(name, set()):
            layers[layer].add(name)
            via = re.search(r"\)\s+([A-Za-z]\S*)\s*$", rest)
            if via:
                layers["via " + via.group(1)].add(name)
    lines = [f"nets with changed wires {len(changed)} (start {args.start}, final {args.final})"]
    lines += [f"layer {layer}: {len(names)} nets" for layer, names in sorted(layers.items())]
    lines += ["", "nets:"] + changed
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:len(layers) + 1]))


if __name__ == "__main__":
    main()
