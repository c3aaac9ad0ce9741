#!/usr/bin/env python3
import argparse
import csv
import os
import re

TILE_PREFIX = re.compile(r"^(u_tile_r\d_c\d)/")
TILE_INPUTS = ("a_in", "b_in", "ctl_in", "rst_in", "drain_in")
TILE_OUTPUTS = ("a_out", "b_out", "ctl_out", "rst_out", "drain_out")
TOP_PORTS = ("a_valid", "a_data", "a_ready", "b_valid", "b_data", "b_ready",
             "res_valid", "res_data", "res_credit")
STAGES = (("p1_", "P1"), ("p2_", "P2"), ("l1_", "L1"), ("l2_", "L2"), ("l3_", "L3"))
CONTROL = ("u_sequencer.", "u_a_control.", "u_b_control.", "u_config_receiver.")
SLICES = ("g_west[", "g_north[")
SLACK_FIELDS = ["endpoint", "startpoint", "slack_ps"]


def split_tile(name):
    match = TILE_PREFIX.match(name)
    if match:
        return match.group(1), name[match.end():]
    return None, name


def port_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def is_port(name):
    return "/" not in name and "." not in name


def lane_stage(name):
    if ".u_lane." not in name:
        return None
    register = name.split(".u_lane.", 1)[1]
    for prefix, stage in STAGES:
        if register.startswith(prefix):
            return stage
    if "accumulator" in register or "shadow" in register:
        return "L4"
    return "lane other"


def classify(start, end):
    start_tile, start_local = split_tile(start)
    end_tile, end_local = split_tile(end)
    end_pin = end_local.rsplit("/", 1)[-1] if "/" in end_local else ""

    # The flow leaves scan_en free, so its shift paths are timed too.
    if start_local == "scan_en" or end_pin == "SE":
        return "scan enable"

    if end_pin == "ENA":
        return "clock gate"

    # Ports and tile pins
    start_is_port = is_port(start_local)
    end_is_port = is_port(end_local)
    if start_tile is None and start_is_port and port_name(start_local) in TOP_PORTS:
        return "ports"
    if end_tile is None and end_is_port and port_name(end_local) in TOP_PORTS:
        return "ports"
    if start_is_port and end_is_port and port_name(start_local) in TILE_INPUTS \
            and port_name(end_local) in TILE_OUTPUTS:
        return "feedthrough"

    # A tile's input pin, seen from the top, is the broadcast into its T0 registers.
    if end_tile is not None and end_is_port and port_name(end_local) in TILE_INPUTS[:4]:
        return "T0 input"
    if end_local.startswith("t0_"):
        return "T0 input"

    if "drain" in end_local or "drain" in start_local:
        return "drain"

    stage = lane_stage(end_local)
    if stage:
        return stage

    if start_local.startswith(CONTROL) and end_local.startswith(SLICES):
        return "stall"
    if ".port_" in start_local or "credit_port" in start_local:
        return "ports"
    if end_local.startswith(CONTROL) or start_local.startswith(CONTROL):
        return "sequencer"
    if end_local.startswith(SLICES) or start_local.startswith(SLICES):
        return "launch"
    if end_local.startswith("scan_out") or start_local.startswith("scan_in"):
        return "scan"
    return "other"


def read_slacks(path):
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != SLACK_FIELDS:
            raise SystemExit(f"{path}: not an endpoint slack list (header {reader.fieldnames})")
        rows = []
        for line, row in enumerate(reader, 2):
            try:
                slack = float(row["slack_ps"])
            except (TypeError, ValueError):
                raise SystemExit(f"{path} line {line}: no slack in {row}")
            rows.append((row["endpoint"].replace("\\", ""), row["startpoint"].replace("\\", ""), slack))
    if not rows:
        raise SystemExit(f"{path}: no endpoint")
    return rows


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


def append_summary(path, header, row):
    new = not os.path.exists(path)
    with open(path, "a", newline="") as handle:
        writer = csv.writer(handle)
        if new:
            writer.writerow(header)
        writer.writerow(row)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slacks", help="endpoint slacks (endpoint, startpoint, slack_ps; tab separated)")
    parser.add_argument("--label", default="", help="name of the reading in the summary")
    parser.add_argument("--out", required=True, help="CSV of the classes of failing endpoints")
    parser.add_argument("--endpoints", help="CSV of every failing endpoint with its class")
    parser.add_argument("--summary", help="CSV to append the reading's WNS, TNS and failing count to")
    arguments = parser.parse_args()

    slacks = read_slacks(arguments.slacks)
    classes = {}
    failing = []
    for endpoint, startpoint, slack in slacks:
        if slack >= 0.0:
            continue
        name = classify(startpoint, endpoint)
        failing.append((name, slack, startpoint, endpoint))
        entry = classes.setdefault(name, {"count": 0, "tns": 0.0, "worst": None})
        entry["count"] += 1
        entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, startpoint, endpoint)

    table = []
    for name, entry in sorted(classes.items(), key=lambda item: item[1]["worst"][0]):
        slack, startpoint, endpoint = entry["worst"]
        table.append([name, entry["count"], f"{slack:.1f}", f"{entry['tns']:.1f}", startpoint, endpoint])
    write_csv(arguments.out, ["class", "count", "worst_ps", "tns_ps", "worst_startpoint", "worst_endpoint"], table)
    if arguments.endpoints:
        write_csv(arguments.endpoints, ["class", "slack_ps", "startpoint", "endpoint"],
                  sorted(failing, key=lambda row: row[1]))

    worst_endpoint, worst_startpoint, worst = min(slacks, key=lambda row: row[2])
    tns = sum(row[1] for row in failing)
    print(f"{arguments.label}: {len(slacks)} endpoints, WNS {worst:.1f} ps, TNS {tns:.1f} ps, "
          f"{len(failing)} failing in {len(classes)} classes")
    if arguments.summary:
        append_summary(arguments.summary,
                       ["reading", "endpoints", "wns_ps", "tns_ps", "failing_endpoints",
                        "worst_startpoint", "worst_endpoint"],
                       [arguments.label, len(slacks), f"{worst:.1f}", f"{tns:.1f}", len(failing),
                        worst_startpoint, worst_endpoint])


if __name__ == "__main__":
    main()
