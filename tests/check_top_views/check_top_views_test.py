#!/usr/bin/env python3
# Usage: python3 tests/check_top_views/check_top_views_test.py
import os
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASE = os.path.join(ROOT, "tests", "cases", "check_top_views")
SCRIPT = os.path.join(ROOT, "scripts", "check_top_views.py")
LIBERTY = "jizera_iqc_ss.lib"
TABLE = "ss.tsv"


def edit(path, old, new):
    with open(path) as source:
        text = source.read()
    if old not in text:
        raise AssertionError("%s does not hold %r" % (path, old))
    with open(path, "w") as output:
        output.write(text.replace(old, new, 1))


def drop(path, pattern):
    with open(path) as source:
        text = source.read()
    text, count = re.subn(pattern, "", text, count=1, flags=re.S)
    if not count:
        raise AssertionError("%s has nothing that matches %r" % (path, pattern))
    with open(path, "w") as output:
        output.write(text)


# each case: name, change to a copy of the inputs, a line the script must print
CASES = [
    ("inputs as given", None, "check_top_views: PASS"),
    ("hold 8 ps off",
     lambda f: edit(f(LIBERTY), 'values("449.57098");', 'values("457.57098");'),
     "FAIL  ss in_* hold"),
    ("setup arc missing from the Liberty",
     lambda f: drop(f(LIBERTY), r'(?<=      \}\n)      timing\(\) \{\n        related_pin : "core_clk";\n'
                                r'        timing_type : setup_rising;\n        rise_constraint\(scalar\) \{\n'
                                r'          values\("-540\.54425"\);.*?\n      \}\n'),
     "FAIL  ss in_* setup"),
    ("arc that flat timing does not find",
     lambda f: edit(f(TABLE), "arc link_in_data[5] hold core_clk rise 518.8591\n", ""),
     "FAIL  ss link_in_* hold"),
    ("output tables with the SDC's load counted in",
     lambda f: edit(f(LIBERTY), 'values("823.96643,828.15509,835.79108,', 'values("835.48846,839.67712,847.31311,'),
     "FAIL  ss out_* clock_to_output"),
    ("Liberty of another corner",
     lambda f: edit(f(LIBERTY), "library (jizera_iqc_ss)", "library (jizera_iqc_ff)"),
     "is the library jizera_iqc_ff"),
    ("Liberty line not understood",
     lambda f: edit(f(LIBERTY), '    pin("in_valid") {\n', '    pin("in_valid") {\n      in_valid was here\n'),
     "'was' after in_valid"),
    ("Liberty cut short",
     lambda f: drop(f(LIBERTY), r"  \}\n\}\n$"),
     "ends inside a group"),
    ("cell missing",
     lambda f: edit(f(LIBERTY), 'cell ("jizera_iqc")', 'cell ("iqc_tile")'),
     "has no cell jizera_iqc"),
    ("Liberty missing",
     lambda f: os.remove(f(LIBERTY)),
     "jizera_iqc_ss.lib not read"),
    ("pin missing",
     lambda f: drop(f(LIBERTY), r'    pin\("reg_addr\[3\]"\) \{\n.*?\n    \}\n'),
     "FAIL  ss pins"),
    ("clock pin without its clock flag",
     lambda f: edit(f(LIBERTY), "      clock : true;\n", ""),
     "FAIL  ss directions and clocks"),
    ("arc of a kind the check does not read",
     lambda f: edit(f(LIBERTY), "timing_type : rising_edge;", "timing_type : falling_edge;"),
     "which the check does not read"),
    ("constraint that is not a number",
     lambda f: edit(f(LIBERTY), 'values("449.57098");', 'values("none");'),
     "is not a number"),
    ("load beyond the output table",
     lambda f: edit(f(TABLE), "port out_xi[3] output 4.0", "port out_xi[3] output 100.0"),
     "does not span the load of 100.00 fF"),
    ("table line not understood",
     lambda f: edit(f(TABLE), "port core_rst_n input\n", "port core_rst_n input 4.0\n"),
     "not understood: port core_rst_n input 4.0"),
    ("flat run that did not finish",
     lambda f: edit(f(TABLE), "done ss 514\n", ""),
     "the flat run did not finish"),
    ("table missing",
     lambda f: os.remove(f(TABLE)),
     "ss.tsv not read"),
]


def run_case(folder, change):
    work = os.path.join(folder, "case")
    shutil.copytree(CASE, work)
    if change:
        change(lambda name: os.path.join(work, name))
    command = [sys.executable, SCRIPT, "--views", work, "--tables", work, "--corners", "ss"]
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
    print("check_top_views_test: %s (%d of %d cases)" % ("FAIL" if failed else "PASS", len(CASES) - failed, len(CASES)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
