#!/usr/bin/env python3
# Usage: python3 tests/ir_sum/ir_sum_test.py
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "ir_sum")
SCRIPT = os.path.join(ROOT, "scripts", "ir_sum.py")


def edit(path, old, new):
    with open(path) as source:
        text = source.read()
    if old not in text:
        raise AssertionError("%s does not hold %r" % (path, old))
    with open(path, "w") as output:
        output.write(text.replace(old, new, 1))


def edit_json(path, change):
    with open(path) as source:
        report = json.load(source)
    change(report)
    with open(path, "w") as output:
        json.dump(report, output)


def drop_item(report, name):
    items = report["checks"]["ir"]["items"]
    report["checks"]["ir"]["items"] = [item for item in items if item["name"] != name]


def set_item(report, name, text):
    for item in report["checks"]["ir"]["items"]:
        if item["name"] == name:
            item["text"] = text


# each case: name, change to a copy of the inputs, a line the script must print
CASES = [
    ("inputs as given", None, "ir_sum: PASS"),
    ("tile drop over its share",
     lambda f: edit_json(f("tile/report.json"), lambda r: set_item(r, "drop/VDD", "0.70 % (at most 0.6)")),
     "FAIL  VDD drop in the tile"),
    ("top drop over its share at one tile",
     lambda f: edit(f("top/ir/VSS.voltage.csv"), "u_tile_3,VSS,M1,325.4320,109.4400,0.012800",
                    "u_tile_3,VSS,M1,325.4320,109.4400,0.017500"),
     "FAIL  VSS drop in the top at the tiles"),
    ("sum over 3%",
     lambda f: edit(f("top/ir/VDD.voltage.csv"), "u_tile_1,VDD,M1,144.8560,109.4400,0.686000",
                    "u_tile_1,VDD,M1,144.8560,109.4400,0.681000"),
     "FAIL  VDD drop, tile and top"),
    ("one tile without power",
     lambda f: edit(f("top/ir/VSS.tcl"), '"u_tile_5" "0.0325573085688268"', '"u_tile_5" "0.0"'),
     "u_tile_5 has none"),
    ("one tile left out of the solver's power",
     lambda f: edit(f("top/ir/VDD.tcl"), ' "u_tile_2" "0.0325573085688268"', ""),
     "u_tile_2 has none"),
    ("tile power not the tile run's",
     lambda f: edit_json(f("tile/report.json"), lambda r: r["figures"].update(power_mw=40.0)),
     "u_tile_0 draws 32.56 mW"),
    ("seven tile instances",
     lambda f: edit(f("top/power/instances.tsv"), "u_tile_7\tiqc_tile\t0.0\t0.0\t0.0\t0.0\n", ""),
     "FAIL  tile instances"),
    ("a tile without a terminal in the voltage file",
     lambda f: edit(f("top/ir/VDD.voltage.csv"), "u_tile_6,VDD,M1,755.2720,109.4400,0.686000\n", ""),
     "has no terminal of u_tile_6"),
    ("voltage file missing",
     lambda f: os.remove(f("top/ir/VSS.voltage.csv")),
     "VSS.voltage.csv not read"),
    ("solver script missing",
     lambda f: os.remove(f("top/ir/VDD.tcl")),
     "VDD.tcl not read"),
    ("instance list missing",
     lambda f: os.remove(f("top/power/instances.tsv")),
     "instances.tsv not read"),
    ("tile run missing",
     lambda f: os.remove(f("tile/report.json")),
     "report.json not read"),
    ("limits file missing",
     lambda f: os.remove(f("limits/jizera_iqc.limits.toml")),
     "jizera_iqc.limits.toml not read"),
    ("limits section missing",
     lambda f: edit(f("limits/iqc_tile.limits.toml"), "[limits]", "[routing]"),
     "has no [limits] section"),
    ("share missing",
     lambda f: edit(f("limits/jizera_iqc.limits.toml"), "ir_drop_pct = 2.4", "annotated_pins_pct = 95"),
     "gives no ir_drop_pct under [limits]"),
    ("rail missing from the tile run",
     lambda f: edit_json(f("tile/report.json"), lambda r: drop_item(r, "drop/VSS")),
     "FAIL  VSS drop, tile and top"),
    ("top run without an ir check",
     lambda f: edit_json(f("top/report.json"), lambda r: r["checks"].pop("ir")),
     "the jizera_iqc run has no ir check"),
    ("top run without its drop figures",
     lambda f: edit_json(f("top/report.json"), lambda r: r["figures"].pop("ir_drop_mv")),
     "gives no ir_drop_mv"),
    ("run of the other level",
     lambda f: edit_json(f("tile/report.json"), lambda r: r.update(name="jizera_iqc")),
     "is not a run of iqc_tile"),
    ("drop item not understood",
     lambda f: edit_json(f("tile/report.json"), lambda r: set_item(r, "drop/VDD", "not measured")),
     "is not understood"),
    ("voltage line cut short",
     lambda f: edit(f("top/ir/VDD.voltage.csv"), "_081371_,VDD,M1,412.2060,118.5300,0.684600", "_081371_,VDD,M1"),
     "VDD.voltage.csv line 3 not understood"),
    ("voltage not a number",
     lambda f: edit(f("top/ir/VSS.voltage.csv"), "0.015400", "nan mV"),
     "VSS.voltage.csv line 3 not understood"),
    ("instance line cut short",
     lambda f: edit(f("top/power/instances.tsv"), "place18096\tBUFx4_ASAP7_75t_L\t", "place18096\t"),
     "instances.tsv line 3 not understood"),
    ("power list not closed",
     lambda f: edit(f("top/ir/VSS.tcl"), '"u_tile_7" "0.0325573085688268"]', '"u_tile_7" "0.0325573085688268'),
     "the instance power list is not understood"),
]


def run_case(folder, change):
    work = os.path.join(folder, "case")
    shutil.copytree(CASE, work)
    if change:
        change(lambda name: os.path.join(work, name))
    command = [sys.executable, SCRIPT, "--tile", os.path.join(work, "tile"), "--top", os.path.join(work, "top"),
               "--limits", os.path.join(work, "limits")]
    finished = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=60)
    shutil.rmtree(work)
    return finished.returncode, finished.stdout


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, expected in CASES:
            code, output = run_case(folder, change)
            wanted = 0 if change is None else 1
            passed = code == wanted and expected in output and "Traceback" not in output
            failed += not passed
            last = output.strip().splitlines()[-1] if output.strip() else "no output"
            print("%-4s  %-46s  exit %d, %s" % ("PASS" if passed else "FAIL", name, code, last))
            if not passed:
                print("      expected exit %d and %r in:" % (wanted, expected))
                print("\n".join("      " + line for line in output.splitlines()))
    print("ir_sum_test: %s (%d of %d cases)" % ("FAIL" if failed else "PASS", len(CASES) - failed, len(CASES)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
