#!/usr/bin/env python3
import argparse
import statistics

from path_classes import append_summary, read_slacks, write_csv


def worst_by_endpoint(path):
    slacks = {}
    for endpoint, startpoint, slack in read_slacks(path):
        if endpoint not in slacks or slack < slacks[endpoint][0]:
            slacks[endpoint] = (slack, startpoint)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="endpoint slacks on sign-off's parasitics")
    parser.add_argument("--flow", required=True, help="endpoint slacks on the flow's parasitics")
    parser.add_argument("--count", type=int, default=200, help="sign-off's worst endpoints to compare")
    parser.add_argument("--endpoints", choices=["all", "registers", "ports"], default="all",
                        help="pins of cells, or the level's own ports, alone")
    parser.add_argument("--label", default="", help="name of the comparison in the summary")
    parser.add_argument("--out", help="CSV of the compared endpoints")
    parser.add_argument("--summary", help="CSV to append the comparison's figures to")
    arguments = parser.parse_args()

    signoff = worst_by_endpoint(arguments.signoff)
    flow = worst_by_endpoint(arguments.flow)
    if arguments.endpoints == "registers":
        signoff = {endpoint: value for endpoint, value in signoff.items() if "/" in endpoint}
    elif arguments.endpoints == "ports":
        signoff = {endpoint: value for endpoint, value in signoff.items() if "/" not in endpoint}
    worst = sorted(signoff.items(), key=lambda item: item[1][0])[:arguments.count]

    matched = []
    missing = []
    for endpoint, (slack, startpoint) in worst:
        if endpoint in flow:
            matched.append((endpoint, startpoint, slack, flow[endpoint][0], flow[endpoint][0] - slack))
        else:
            missing.append(endpoint)
    if not matched:
        raise SystemExit(f"{arguments.label}: none of sign-off's worst {arguments.count} endpoints "
                         f"is in the flow's timing")

    differences = [row[4] for row in matched]
    figures = [statistics.mean(differences), statistics.pstdev(differences), min(differences), max(differences)]
    print(f"{arguments.label} {arguments.endpoints}: {len(matched)} of {len(worst)} endpoints, flow minus sign-off "
          f"mean {figures[0]:+.1f} sd {figures[1]:.1f} min {figures[2]:+.1f} max {figures[3]:+.1f} ps")
    for endpoint in missing[:5]:
        print(f"  not in the flow's timing: {endpoint}")
    if arguments.out:
        write_csv(arguments.out, ["endpoint", "signoff_startpoint", "signoff_ps", "flow_ps", "flow_minus_signoff_ps"],
                  [[row[0], row[1], f"{row[2]:.2f}", f"{row[3]:.2f}", f"{row[4]:+.2f}"] for row in matched])
    if arguments.summary:
        append_summary(arguments.summary,
                       ["reading", "endpoints", "compared", "matched", "mean_ps", "sd_ps", "min_ps", "max_ps",
                        "signoff_worst_ps", "signoff_last_ps"],
                       [arguments.label, arguments.endpoints, len(worst), len(matched), f"{figures[0]:+.1f}",
                        f"{figures[1]:.1f}", f"{figures[2]:+.1f}", f"{figures[3]:+.1f}",
                        f"{worst[0][1][0]:.1f}", f"{worst[-1][1][0]:.1f}"])


if __name__ == "__main__":
    main()
