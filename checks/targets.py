#!/usr/bin/env python3

import argparse
import json
import re
import sys

SLVT_LIMIT_PCT = 25.0
RAIL_LIMIT_PCT = 3.0
CYCLE_ENERGY_PJ = 231.0 * 0.833  # the unit's ceiling at the 1.2 GHz grade, kept at every grade


def cell_counts(def_path):
    """Count placed cells by threshold flavour in a DEF's COMPONENTS."""
    counts = {"SLVT": 0, "other": 0}
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(1)
            if master.startswith(("TAPCELL", "FILLER", "DECAP")) or "_ASAP7_" not in master:
                continue
            counts["SLVT" if master.endswith("_SL") else "other"] += 1
    if not in_components:
        raise ValueError(f"{def_path}: no COMPONENTS section")
    return counts


def ir_drop(report_path):
    with open(report_path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    if "ir_drop_pct" not in figures:
        raise ValueError(f"{report_path}: no ir_drop_pct figure")
    return figures["ir_drop_pct"], report.get("verdict")


def figures_of(report_path, names):
    with open(report_path) as handle:
        figures = json.load(handle).get("figures", {})
    for name in names:
        if name not in figures:
            raise ValueError(f"{report_path}: no {name} figure")
    return figures


def unit_power(report_path, tile_report_path, tiles):
    """The unit's power and period. A whole run of the top adds each tile's
    power from the tile's own run. Given the tile's run (--tile-power), the
    tiles' share of the top's figure must equal that many copies of it, so
    that a top timed at one period cannot carry tiles powered at another;
    a run of part of the checks that left the tiles out gets them added."""
    figures = figures_of(report_path, ("power_mw", "period_ns"))
    macro = figures.get("macro_power_mw") or 0.0
    if not tile_report_path:
        if not macro:
            raise ValueError(f"{report_path}: the power holds no tile's power (macro_power_mw)")
        return figures["power_mw"], figures["period_ns"], ""
    tile = figures_of(tile_report_path, ("power_mw", "period_ns"))
    if abs(tile["period_ns"] - figures["period_ns"]) > 1e-6:
        raise ValueError(f"{tile_report_path}: the tile ran at {tile['period_ns']} ns, the top at {figures['period_ns']} ns")
    expected = tiles * tile["power_mw"]
    if macro:
        if abs(macro - expected) > 0.001 * expected:
            raise ValueError(f"{report_path}: its tiles draw {macro:.2f} mW, but {tiles} tiles of "
                             f"{tile_report_path} at {tile['period_ns']} ns draw {expected:.2f} mW")
        return figures["power_mw"], figures["period_ns"], f", {tiles} tiles of {tile['power_mw']:.3f} mW included"
    power = figures["power_mw"] + expected
    note = f", the top's {figures['power_mw']:.2f} mW and {tiles} tiles of {tile['power_mw']:.3f} mW"
    return power, figures["period_ns"], note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", nargs=3, metavar=("NAME", "DEF", "REPORT"),
                        default=[], help="a level's routed DEF and its whole sign-off report.json")
    parser.add_argument("--power", metavar="REPORT", required=True,
                        help="the top's sign-off report.json, for the unit's power at its period")
    parser.add_argument("--tile-power", metavar="REPORT",
                        help="the tile's sign-off report.json, for a top run that left the tiles' power out")
    parser.add_argument("--tiles", type=int, default=16)
    args = parser.parse_args()

    failures = 0
    total_drop = 0.0
    for name, def_path, report_path in args.level:
        try:
            counts = cell_counts(def_path)
            drop, verdict = ir_drop(report_path)
        except (OSError, ValueError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1
            continue
        cells = counts["SLVT"] + counts["other"]
        share = 100.0 * counts["SLVT"] / cells if cells else 100.0
        state = "pass" if share <= SLVT_LIMIT_PCT else "FAIL"
        failures += state == "FAIL"
        print(f"{state} {name}: SLVT {counts['SLVT']} of {cells} cells, {share:.1f}% (at most {SLVT_LIMIT_PCT}%)")
        print(f"     {name}: static IR drop {drop:.2f}% (sign-off verdict {verdict})")
        total_drop += drop

    if args.level:
        state = "pass" if total_drop <= RAIL_LIMIT_PCT and failures == 0 else "FAIL"
        failures += total_drop > RAIL_LIMIT_PCT
        print(f"{state} IR drop of the levels together {total_drop:.2f}% (at most {RAIL_LIMIT_PCT}% per rail)")

    try:
        power, period, note = unit_power(args.power, args.tile_power, args.tiles)
        limit = CYCLE_ENERGY_PJ / period
        state = "pass" if power <= limit else "FAIL"
        print(f"{state} unit power at TT {power:.2f} mW at {period * 1000:.0f} ps (at most {limit:.1f} mW){note}")
    except (OSError, ValueError) as error:
        state = "FAIL"
        print(f"FAIL unit power: {error}")
    failures += state == "FAIL"
    print("TARGETS PASS" if failures == 0 else f"TARGETS FAIL: {failures}")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
