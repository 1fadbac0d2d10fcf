#!/usr/bin/env python3
# Usage: scripts/check_figures.py [level ...], both levels by default
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOLDER = os.path.join(ROOT, "build", "scripts", "figures")
TIMEOUT = 3600
TILES = 8

LEVELS = {
    "iqc_tile": {"check": "scripts/check_floorplan.tcl", "report": "scripts/report_placement.tcl"},
    "jizera_iqc": {"check": "scripts/check_top_floorplan.tcl", "report": "scripts/report_top_placement.tcl"},
}

results = []


def record(passed, item, figure, target):
    results.append(passed)
    print("%-4s  %-40s  %-40s  %s" % ("PASS" if passed else "FAIL", item, figure, target))


def database(level):
    for stage in ("final", "placed"):
        path = os.path.join("build", level, stage + ".odb")
        if os.path.exists(os.path.join(ROOT, path)):
            return stage, path
    return None, None


# The level's own report scripts run in a session with its flow settings, so
# each figure comes from the database named and never from an older log.
def run_report(level, script, odb, name):
    log = os.path.join(FOLDER, "%s_%s.log" % (level, name))
    environment = dict(os.environ, REPORT_ODB=odb, CHECK_ODB=odb, CHECK_STAGE=os.path.basename(odb)[:-4])
    command = ["make", "-s", "--no-print-directory", "LEVEL=" + level, "THREADS=2", "shell", "SCRIPT=" + script]
    try:
        finished = subprocess.run(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        text = finished.stdout
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\ntime-out\n"
    except OSError as error:
        text = "%s\n" % error
    with open(log, "w") as output:
        output.write(text)
    return text


def find(pattern, text):
    match = re.search(pattern, text, re.M)
    return match.groups() if match else None


def check_level(level, counts):
    stage, odb = database(level)
    settings = LEVELS[level]
    items = {"slvt share": "at most 35%", "outline": "exactly 1:2" if level == "iqc_tile" else "exactly 4:1",
             "register sites": "at least 90% within 1 um"}
    if level == "iqc_tile":
        items["utilization at the routed stage"] = "58% within 2 points, routed"
    else:
        items["plain channels"] = "at most 12 um"
    if odb is None:
        for item, target in items.items():
            record(False, "%s %s" % (level, item), "no placed or final database", target)
        return
    print("%s: %s" % (level, odb))

    report = run_report(level, settings["report"], odb, "report")
    check = run_report(level, settings["check"], odb, "check")
    sites = run_report(level, "scripts/register_sites.tcl", odb, "register_sites")

    # threshold mix
    share = find(r"^slvt share ([\d.]+)% of cells \((\d+)\)", report)
    cells = find(r"^(?:top )?cells (\d+) \(", report)
    if share and cells:
        record(float(share[0]) <= 35.0, level + " slvt share", "%s%% of %s cells" % (share[0], cells[0]), "at most 35%")
        counts[level] = (int(cells[0]), int(share[1]))
    else:
        record(False, level + " slvt share", "not in the report", "at most 35%")

    # outline
    if level == "iqc_tile":
        aspect = find(r"^outline ([\d.]+) x ([\d.]+) um, height ([\d.]+) times the width", check)
        wanted, target = 2.0, "exactly 1:2"
    else:
        aspect = find(r"^outline ([\d.]+) x ([\d.]+) um, width ([\d.]+) times the height", check)
        wanted, target = 4.0, "exactly 4:1"
    if aspect:
        record(abs(float(aspect[2]) - wanted) <= 0.001, level + " outline",
               "%s x %s um, ratio %s" % aspect, target)
    else:
        record(False, level + " outline", "not in the check's output", target)

    # utilization, which only the routed database settles
    if level == "iqc_tile":
        utilization = find(r"^utilization ([\d.]+)% of", check)
        target = "58% within 2 points, routed"
        if not utilization:
            record(False, level + " utilization at the routed stage", "not in the check's output", target)
        elif stage != "final":
            record(False, level + " utilization at the routed stage",
                   "not routed (%s%% placed)" % utilization[0], target)
        else:
            record(abs(float(utilization[0]) - 58.0) <= 2.0, level + " utilization at the routed stage",
                   utilization[0] + "%", target)

    # channels between the tiles and beside the spine
    if level == "jizera_iqc":
        channels = find(r"^channels (.+) um$", check)
        if channels:
            widths = [float(width) for width in channels[0].split(",")]
            record(len(widths) > 0 and max(widths) <= 12.0, level + " plain channels",
                   "%d, widest %.2f um" % (len(widths), max(widths)), "at most 12 um")
        else:
            record(False, level + " plain channels", "not in the check's output", "at most 12 um")

    # pipeline registers on their scripted sites
    kept = find(r"^register sites: (\d+) of (\d+) pipeline registers \(([\d.]+)%\)", sites)
    if kept and int(kept[1]) > 0:
        record(float(kept[2]) >= 90.0, level + " register sites",
               "%s of %s (%s%%) within 1 um" % kept, "at least 90% within 1 um")
    else:
        record(False, level + " register sites", "not in the report", "at least 90% within 1 um")


def check_design_share(counts):
    if "iqc_tile" not in counts or "jizera_iqc" not in counts:
        record(False, "design slvt share", "needs both levels' reports", "at most 35%")
        return
    cells = counts["jizera_iqc"][0] + TILES * counts["iqc_tile"][0]
    slvt = counts["jizera_iqc"][1] + TILES * counts["iqc_tile"][1]
    record(100.0 * slvt / cells <= 35.0, "design slvt share",
           "%.1f%% of %d cells" % (100.0 * slvt / cells, cells), "at most 35%")


def check_loop_latency():
    try:
        finished = subprocess.run(["scripts/loop_latency.sh", "12"], cwd=ROOT, stdout=subprocess.PIPE,
                                  stderr=subprocess.STDOUT, text=True, timeout=TIMEOUT)
        text = finished.stdout
    except (subprocess.TimeoutExpired, OSError) as error:
        text = str(error)
        finished = None
    with open(os.path.join(FOLDER, "loop_latency.log"), "w") as output:
        output.write(text)
    cycles = find(r"^loop latency: (\d+) cycles", text)
    if cycles and finished is not None:
        record(finished.returncode == 0 and int(cycles[0]) <= 12, "adaptation loop latency",
               cycles[0] + " cycles", "at most 12 cycles")
    else:
        record(False, "adaptation loop latency", "not measured", "at most 12 cycles")


levels = sys.argv[1:] or list(LEVELS)
unknown = [level for level in levels if level not in LEVELS]
if unknown:
    print("check_figures: FAIL (unknown level %s)" % ", ".join(unknown))
    sys.exit(1)
os.makedirs(FOLDER, exist_ok=True)

counts = {}
for level in levels:
    check_level(level, counts)
if len(levels) == len(LEVELS):
    check_design_share(counts)
check_loop_latency()

failed = results.count(False)
if failed:
    print("check_figures: FAIL (%d of %d items)" % (failed, len(results)))
    sys.exit(1)
print("check_figures: PASS (%d items)" % len(results))
