#!/usr/bin/env python3
"""Power of one level by class, function, threshold and drive.

Reads a sign-off run's report.json, power/instances.tsv and the routed
netlist (layout/final.v). Unnamed logic cells are put with the register
stage that they feed, found by walking forward through the netlist.
"""
import argparse
import collections
import csv
import json
import re
import sys

CLASSES = ["internal", "switching", "leakage", "clock", "sequential", "combinational", "macro"]
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL)")
CELL_NAME = re.compile(r"^(.*?)x(p?\d+p?\d*)(f?)_ASAP7_75t_(SL|L|R)$")

TILE_REGISTERS = [
    (r"\.g_entry\[\d+\]\.(accumulator|shadow)", "lane accumulators and shadows"),
    (r"\.(p1)_", "lane stage P1"),
    (r"\.(p2)_", "lane stage P2"),
    (r"\.(l1)_", "lane stage L1"),
    (r"\.(l2)_", "lane stage L2"),
    (r"\.(l3)_", "lane stage L3"),
    (r"^t0_", "T0 input registers"),
    (r"^drain\[", "drain register"),
]

TOP_REGISTERS = [
    (r"\.port_data\[|\.port_valid|credit_port", "port registers"),
    (r"\.entry[01]\[", "ingress buffers"),
    (r"\.launch_data\[|u_control_launch", "broadcast launch"),
    (r"^u_drain\.", "drain capture"),
    (r"^u_sequencer\.", "sequencer"),
    (r"^u_ring_node\.|^u_config_receiver\.", "ring node and configuration"),
    (r"^u_.*reset|^u_.*sync", "reset synchronizers"),
]


def read_netlist(path):
    """Each instance's cell and pin-to-net map, and each net's loads."""
    text = open(path).read()
    instances = {}
    loads = collections.defaultdict(list)
    pattern = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w\[\]$.]*)\s*\((.*?)\);", re.S | re.M)
    for cell, name, body in pattern.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", body):
            for item in net.strip("{} \n").split(","):
                item = item.strip()
                if item:
                    pins.setdefault(pin, []).append(item)
                    loads[item].append((name, pin))
        instances[name] = (cell, pins)
    return instances, loads


def output_pin(cell, pin):
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def register_group(name, level):
    for pattern, group in (TILE_REGISTERS if level == "mxu_tile" else TOP_REGISTERS):
        if re.search(pattern, name):
            return group
    return "other registers"


def named_group(name, cell, level):
    if name.startswith("spare_"):
        return "spare registers" if "_reg_" in name else "spare gates and ties"
    if name.startswith(("FILLER", "TAP", "PHY_EDGE")):
        return "fill, decap and taps"
    if cell.startswith("ICG"):
        return "clock gates"
    if "clkbuf" in name or name.startswith("clock_") or name.startswith("clkload"):
        return "clock tree"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("input", "output", "scan_out_buffer")) or "exit_buffer" in name:
        return "operand feedthrough and port buffers" if level == "mxu_tile" else "port buffers"
    if cell.startswith("mxu_tile"):
        return "tiles"
    if SEQUENTIAL.match(cell):
        return register_group(name, level)
    return None


def forward_group(start, instances, loads, groups, level, limit=12):
    """The register stage that an unnamed cell feeds first."""
    seen = {start}
    frontier = [start]
    for _ in range(limit):
        found = collections.Counter()
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if not output_pin(cell, pin):
                    continue
                for load, load_pin in [entry for net in nets for entry in loads.get(net, [])]:
                    if load in seen or load not in instances:
                        continue
                    seen.add(load)
                    load_cell = instances[load][0]
                    if load_cell.startswith("mxu_tile"):
                        found["drain chain" if load_pin.startswith("drain_in") else "broadcast to tiles"] += 1
                    elif SEQUENTIAL.match(load_cell):
                        found[register_group(load, level)] += 1
                    elif groups.get(load) and groups[load] not in ("hold buffers", "port buffers"):
                        found[groups[load]] += 1
                    else:
                        following.append(load)
        if found:
            return found.most_common(1)[0][0]
        if not following:
            return "logic to ports"
        frontier = following
    return "logic, unresolved"


def threshold(cell):
    match = CELL_NAME.match(cell)
    if match:
        return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(4)]
    return "block" if cell.startswith("mxu_") else "other"


def drive(cell):
    match = CELL_NAME.match(cell)
    return "x" + match.group(2) + match.group(3) if match else "-"


def table(title, rows, total):
    lines = [title, "", f"{'group':38} {'cells':>6} {'internal':>9} {'switching':>9} {'leakage':>8} {'total':>8} {'share':>6}"]
    for key, (count, internal, switching, leakage) in sorted(rows.items(), key=lambda item: -sum(item[1][1:])):
        power = internal + switching + leakage
        lines.append(f"{key:38} {count:6d} {internal:9.3f} {switching:9.3f} {leakage:8.4f} {power:8.3f} "
                     f"{100 * power / total:5.1f}%")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off output folder of one level")
    parser.add_argument("--level", required=True, choices=["mxu_tile", "mxu_top"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.load(open(f"{args.run}/report.json"))
    figures = report.get("figures", report)
    missing = [name for name in CLASSES if f"{name}_power_mw" not in figures] + \
        ([] if "power_mw" in figures else ["power_mw"])
    if missing:
        sys.exit(f"power figures missing from {args.run}/report.json: {', '.join(missing)}")

    instances, loads = read_netlist(f"{args.run}/layout/final.v")
    power = {}
    cells = {}
    with open(f"{args.run}/power/instances.tsv") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            power[row["instance"]] = tuple(float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w"))
            cells[row["instance"]] = row["cell"]
    if not power:
        sys.exit("power/instances.tsv holds no instance")

    groups = {name: named_group(name, cell, args.level) for name, cell in cells.items()}
    unplaced = 0
    for name, group in list(groups.items()):
        if group is None:
            if name in instances:
                groups[name] = forward_group(name, instances, loads, groups, args.level)
            else:
                groups[name] = "logic, not in the netlist"
                unplaced += 1
    for name, group in list(groups.items()):
        if group in ("logic to ports",) and args.level == "mxu_tile":
            groups[name] = "operand feedthrough and port buffers"

    by_group = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_vt = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_drive = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, values in power.items():
        group = groups[name]
        if group == "fill, decap and taps" and sum(values) == 0:
            continue
        for rows, key in ((by_group, group), (by_vt, threshold(cells[name])), (by_drive, drive(cells[name]))):
            rows[key][0] += 1
            for index in range(3):
                rows[key][index + 1] += values[index]
    total = sum(sum(row[1:]) for row in by_group.values())

    lines = [f"Power of {args.level} in mW, from {args.run}", "", "By class"]
    lines += [f"  {name:14} {figures[name + '_power_mw']:8.3f}" for name in CLASSES]
    lines += [f"  {'total':14} {figures['power_mw']:8.3f}", ""]
    lines += table("By function", by_group, total)
    lines += table("By threshold", by_vt, total)
    lines += table("By drive, the 15 largest", dict(sorted(by_drive.items(), key=lambda item: -sum(item[1][1:]))[:15]), total)
    lines.append(f"Instances: {len(power)}; with power but outside the netlist: {unplaced}.")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
