#!/usr/bin/env python3
# Usage: scripts/ir_sum.py [--tile FOLDER] [--top FOLDER] [--limits FOLDER]
# A run folder is build/signoff/LEVEL by default, and the shares come from
# LEVEL.limits.toml in signoff/.
import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TILE = "iqc_tile"
TOP = "jizera_iqc"
TILES = 8
LIMIT_PCT = 3.0
POWER_TOLERANCE = 0.01

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
QUOTED = re.compile(r'"((?:[^"\\]|\\.)*)"')

results = []


class Missing(Exception):
    pass


def record(passed, item, figure, target=""):
    results.append(passed)
    print(("%-4s  %-34s  %-56s  %s" % ("PASS" if passed else "FAIL", item, figure, target)).rstrip())


def finish():
    failed = results.count(False)
    if failed or not results:
        print("ir_sum: FAIL (%d of %d items)" % (failed, len(results)))
        sys.exit(1)
    print("ir_sum: PASS (%d items)" % len(results))
    sys.exit(0)


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def plain(name):
    return name.replace("\\", "")


def read_share(folder, name):
    path = os.path.join(folder, name + ".limits.toml")
    try:
        with open(path, "rb") as source:
            limits = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing("%s not read: %s" % (path, error))
    section = limits.get("limits")
    if not isinstance(section, dict):
        raise Missing("%s has no [limits] section" % path)
    share = section.get("ir_drop_pct")
    if not number(share) or share <= 0:
        raise Missing("%s gives no ir_drop_pct under [limits]" % path)
    return float(share)


def read_report(folder, name):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as source:
            report = json.load(source)
    except (OSError, ValueError) as error:
        raise Missing("%s not read: %s" % (path, error))
    if not isinstance(report, dict) or report.get("name") != name:
        raise Missing("%s is not a run of %s" % (path, name))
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
        value = re.match(r"(-?[\d.]+) %", item.get("text", ""))
        if not value:
            raise Missing("the %s item %s is not understood: %s" % (name, item["name"], item.get("text")))
        drops[rail.group(1)] = float(value.group(1))
    if not drops:
        raise Missing("the %s ir check has no drop/RAIL item" % name)
    return drops


def figure(report, name, key):
    value = report.get("figures", {}).get(key)
    if not number(value) or value <= 0:
        raise Missing("the %s run gives no %s" % (name, key))
    return float(value)


def tile_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    names = set()
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source, delimiter="\t")
            if next(rows, None) != INSTANCE_COLUMNS:
                raise Missing("%s does not start with the columns %s" % (path, " ".join(INSTANCE_COLUMNS)))
            for row in rows:
                if len(row) != len(INSTANCE_COLUMNS):
                    raise Missing("%s line %d not understood: %s" % (path, rows.line_num, "\t".join(row)))
                if row[1] == TILE:
                    names.add(plain(row[0]))
    except (OSError, csv.Error) as error:
        raise Missing("%s not read: %s" % (path, error))
    if not names:
        raise Missing("%s lists no %s instance" % (path, TILE))
    return names


# The solver's own script holds the power that each instance draws, so a
# tile left without power shows there even where the power check passed.
def solver_watts(folder, rail):
    path = os.path.join(folder, "ir", rail + ".tcl")
    prefix = "set ::so::watts [list "
    try:
        with open(path) as source:
            line = next((line for line in source if line.startswith(prefix)), None)
    except OSError as error:
        raise Missing("%s not read: %s" % (path, error))
    if line is None:
        raise Missing("%s sets no instance power" % path)
    body = line[len(prefix):].rstrip()
    if not body.endswith("]") or QUOTED.sub("", body[:-1]).strip():
        raise Missing("%s: the instance power list is not understood" % path)
    words = QUOTED.findall(body[:-1])
    if len(words) % 2:
        raise Missing("%s: the instance power list has an odd count" % path)
    watts = {}
    for name, value in zip(words[0::2], words[1::2]):
        try:
            watts[plain(name)] = float(value)
            if not math.isfinite(watts[plain(name)]):
                raise ValueError
        except ValueError:
            raise Missing("%s: power %r of %s is not a number" % (path, value, name))
    return watts


# The top's solver writes the voltage at every instance terminal, so the
# drop at a tile is read at the tile's own supply terminal.
def drop_at_tiles(folder, rail, tiles, supply):
    path = os.path.join(folder, "ir", rail + ".voltage.csv")
    drops = {}
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source)
            if next(rows, None) != VOLTAGE_COLUMNS:
                raise Missing("%s does not start with the columns %s" % (path, ",".join(VOLTAGE_COLUMNS)))
            for row in rows:
                try:
                    if len(row) != len(VOLTAGE_COLUMNS):
                        raise ValueError
                    millivolts = 1000.0 * float(row[5])
                    if not math.isfinite(millivolts):
                        raise ValueError
                except ValueError:
                    raise Missing("%s line %d not understood: %s" % (path, rows.line_num, ",".join(row)))
                name = plain(row[0])
                if name not in tiles:
                    continue
                drop = millivolts if millivolts < supply / 2 else supply - millivolts
                drops[name] = max(drop, drops.get(name, drop))
    except (OSError, csv.Error) as error:
        raise Missing("%s not read: %s" % (path, error))
    if tiles - drops.keys():
        raise Missing("%s has no terminal of %s" % (path, ", ".join(sorted(tiles - drops.keys()))))
    return drops


def check_tile_power(folder, rail, tiles, tile_mw):
    item = rail + " power of each tile"
    target = "%.2f mW, the tile run's" % tile_mw
    try:
        watts = solver_watts(folder, rail)
    except Missing as error:
        record(False, item, str(error), target)
        return
    faults = []
    for name in sorted(tiles):
        milliwatts = 1000.0 * watts.get(name, 0.0)
        if milliwatts <= 0:
            faults.append("%s has none" % name)
        elif abs(milliwatts - tile_mw) > POWER_TOLERANCE * tile_mw:
            faults.append("%s draws %.2f mW" % (name, milliwatts))
    if faults:
        record(False, item, "; ".join(faults), target)
    else:
        record(True, item, "%d tiles at %.2f mW" % (len(tiles), tile_mw), target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", default=os.path.join(ROOT, "build", "signoff", TILE))
    parser.add_argument("--top", default=os.path.join(ROOT, "build", "signoff", TOP))
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff"))
    folders = parser.parse_args()
    folders.tile = os.path.relpath(folders.tile)
    folders.top = os.path.relpath(folders.top)
    folders.limits = os.path.relpath(folders.limits)

    try:
        tile_share = read_share(folders.limits, TILE)
        top_share = read_share(folders.limits, TOP)
        tile_report = read_report(folders.tile, TILE)
        top_report = read_report(folders.top, TOP)
        tile_drops = rail_drops(tile_report, TILE)
        top_drops = rail_drops(top_report, TOP)
        tile_mw = figure(tile_report, TILE, "power_mw")
        supply = 100.0 * figure(top_report, TOP, "ir_drop_mv") / figure(top_report, TOP, "ir_drop_pct")
        tiles = tile_instances(folders.top)
    except Missing as error:
        record(False, "inputs", str(error))
        finish()
    print("tile run %s, top run %s, supply %.0f mV, %d tiles, shares %.1f%% tile and %.1f%% top" %
          (folders.tile, folders.top, supply, len(tiles), tile_share, top_share))

    record(len(tiles) == TILES, "tile instances", "%d in the top run" % len(tiles), "%d" % TILES)

    for rail in sorted(set(tile_drops) | set(top_drops)):
        check_tile_power(folders.top, rail, tiles, tile_mw)
        if rail not in tile_drops or rail not in top_drops:
            record(False, rail + " drop, tile and top", "not reported by both levels", "at most %.1f%%" % LIMIT_PCT)
            continue
        try:
            drops = drop_at_tiles(folders.top, rail, tiles, supply)
        except Missing as error:
            record(False, rail + " drop, tile and top", str(error), "at most %.1f%%" % LIMIT_PCT)
            continue
        instance = max(drops, key=drops.get)
        at_tile = 100.0 * drops[instance] / supply
        total = tile_drops[rail] + at_tile
        print("%s: tile %.3f%%, top %.3f%% at worst and %.3f%% (%.2f mV) at %s" %
              (rail, tile_drops[rail], top_drops[rail], at_tile, drops[instance], instance))
        record(tile_drops[rail] <= tile_share, rail + " drop in the tile",
               "%.3f%%" % tile_drops[rail], "at most %.1f%%" % tile_share)
        record(at_tile <= top_share, rail + " drop in the top at the tiles",
               "%.3f%% at %s" % (at_tile, instance), "at most %.1f%%" % top_share)
        record(total <= LIMIT_PCT, rail + " drop, tile and top",
               "%.3f%% + %.3f%% = %.3f%%" % (tile_drops[rail], at_tile, total), "at most %.1f%%" % LIMIT_PCT)
    finish()


if __name__ == "__main__":
    main()
