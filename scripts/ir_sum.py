#!/usr/bin/env python3
# Usage: scripts/ir_sum.py [--tile FOLDER] [--top FOLDER]
# Each folder is a sign-off run of its level, build/signoff/LEVEL by default.
import argparse
import csv
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = "iqc_tile"
TOP = "jizera_iqc"
LIMIT_PCT = 3.0

results = []


class Missing(Exception):
    pass


def record(passed, item, figure, target=""):
    results.append(passed)
    print(("%-4s  %-30s  %-50s  %s" % ("PASS" if passed else "FAIL", item, figure, target)).rstrip())


def finish():
    failed = results.count(False)
    if failed or not results:
        print("ir_sum: FAIL (%d of %d items)" % (failed, len(results)))
        sys.exit(1)
    print("ir_sum: PASS (%d items)" % len(results))
    sys.exit(0)


def read_report(folder, name):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Missing("%s not read: %s" % (path, error))
    if report.get("name") != name:
        raise Missing("%s is the run of %s, not of %s" % (path, report.get("name"), name))
    return report


# worst drop of each rail in percent, from the ir check's items drop/RAIL
def rail_drops(report, name):
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing("the %s run has no ir check" % name)
    drops = {}
    for item in check.get("items", []):
        rail = re.match(r"drop/(\S+)$", item.get("name", ""))
        if not rail:
            continue
        figure = re.match(r"(-?[\d.]+) %", item.get("text", ""))
        if not figure:
            raise Missing("the %s item %s is not understood: %s" % (name, item["name"], item.get("text")))
        drops[rail.group(1)] = float(figure.group(1))
    if not drops:
        raise Missing("the %s ir check has no drop/RAIL item" % name)
    return drops


def supply_mv(report, name):
    figures = report.get("figures", {})
    millivolts = figures.get("ir_drop_mv")
    percent = figures.get("ir_drop_pct")
    if not millivolts or not percent:
        raise Missing("the %s run lacks ir_drop_mv or ir_drop_pct" % name)
    return 100.0 * millivolts / percent


def tile_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as source:
            names = {row["instance"].replace("\\", "") for row in csv.DictReader(source, delimiter="\t")
                     if row.get("cell") == TILE}
    except (OSError, KeyError, csv.Error) as error:
        raise Missing("%s not read: %s" % (path, error))
    if not names:
        raise Missing("%s lists no %s instance" % (path, TILE))
    return names


# The top's solver writes the voltage at every instance terminal, so the
# drop at a tile is read at the tile's own supply pins.
def drop_at_tiles(folder, rail, tiles, supply):
    path = os.path.join(folder, "ir", rail + ".voltage.csv")
    worst = None
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                if row["Instance"].replace("\\", "") not in tiles:
                    continue
                volts = float(row["Voltage"])
                drop = 1000.0 * volts if 1000.0 * volts < supply / 2 else supply - 1000.0 * volts
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"])
    except (OSError, KeyError, ValueError, csv.Error) as error:
        raise Missing("%s not read: %s" % (path, error))
    if worst is None:
        raise Missing("%s has no terminal of a tile" % path)
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(ROOT, "build", "signoff", TILE))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", TOP))
    folders = parser.parse_args()
    folders.tile = os.path.relpath(folders.tile)
    folders.top = os.path.relpath(folders.top)

    try:
        tile_report = read_report(folders.tile, TILE)
        top_report = read_report(folders.top, TOP)
        tile_drops = rail_drops(tile_report, TILE)
        top_drops = rail_drops(top_report, TOP)
        supply = supply_mv(top_report, TOP)
        tiles = tile_instances(folders.top)
    except Missing as error:
        record(False, "inputs", str(error))
        finish()
    print("tile run %s, top run %s, supply %.0f mV, %d tiles" % (folders.tile, folders.top, supply, len(tiles)))

    for rail in sorted(set(tile_drops) | set(top_drops)):
        if rail not in tile_drops or rail not in top_drops:
            record(False, rail + " drop, tile and top", "not reported by both levels", "at most %.1f%%" % LIMIT_PCT)
            continue
        try:
            millivolts, instance = drop_at_tiles(folders.top, rail, tiles, supply)
        except Missing as error:
            record(False, rail + " drop, tile and top", str(error), "at most %.1f%%" % LIMIT_PCT)
            continue
        at_tile = 100.0 * millivolts / supply
        total = tile_drops[rail] + at_tile
        print("%s: tile %.3f%%, top %.3f%% at worst and %.3f%% (%.2f mV) at %s" %
              (rail, tile_drops[rail], top_drops[rail], at_tile, millivolts, instance))
        record(total <= LIMIT_PCT, rail + " drop, tile and top",
               "%.3f%% + %.3f%% = %.3f%%" % (tile_drops[rail], at_tile, total), "at most %.1f%%" % LIMIT_PCT)
    finish()


if __name__ == "__main__":
    main()
