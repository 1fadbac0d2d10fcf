#!/usr/bin/env python3
# Usage: scripts/check_top_views.py [--views FOLDER] [--corners ss,tt,ff] [--tables FOLDER] [--out FOLDER]
# Without --tables each corner is timed flat in sta, as scripts/flat_timing.sh
# does, with its FLAT_* overrides, and the tables and logs go to --out.
import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TOP = "jizera_iqc"
CORNERS = ("ss", "tt", "ff")
GROUPS = (("link_in", "link_in_*"), ("link_out", "link_out_*"), ("in", "in_*"), ("out", "out_*"),
          ("reg", "reg_*"), ("scan", "scan_*"))
KINDS = {"setup_rising": "setup", "hold_rising": "hold", "rising_edge": "clock_to_output"}
SUPPLY_PINS = {"VDD", "VSS"}

# The views and flat timing are taken on the same terms, so on a path of the
# top alone they agree within the interpolation of the output tables (0.6 ps
# on top_route_3's routed top). A path into a tile also carries the error of
# the tile's Liberty, whose input constraints are scalars taken at the slew
# of its SDC's driver. 5 ps is a sixth of the setup uncertainty, and well
# below the faults that the check is for: the clock port driver (25 ps), the
# SDC's output load counted in the tables (11.5 ps on out_xi[3] at SS) and
# the delays of another corner.
TOLERANCE_PS = 5.0


class Unread(Exception):
    pass


results = []


def record(passed, item, figure, target=""):
    results.append(passed)
    print(("%-4s  %-34s  %-60s  %s" % ("PASS" if passed else "FAIL", item, figure, target)).rstrip())


def group_of(port):
    for group, pattern in GROUPS:
        if fnmatch.fnmatchcase(port, pattern):
            return group
    return None


# Liberty as nested groups: (name, arguments, attributes, children)
def tokens(text, path):
    pattern = re.compile(r'[ \t\r\n]+|/\*.*?\*/|\\[ \t]*\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"\\]+', re.S)
    line = 1
    position = 0
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            raise Unread("%s line %d: not understood: %s" % (path, line, text[position:].split("\n", 1)[0]))
        word = match.group(0)
        if not word.isspace() and not word.startswith("/*") and not word.startswith("\\"):
            yield word, line
        line += word.count("\n")
        position = match.end()


def parse_liberty(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unread("%s not read: %s" % (path, error))
    stream = list(tokens(text, path))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise Unread("%s ends inside a group" % path)
        word, line = stream[index]
        if expected is not None and word != expected:
            raise Unread("%s line %d: '%s' where '%s' belongs" % (path, line, word, expected))
        index += 1
        return word, line

    def body():
        attributes = {}
        children = []
        while True:
            name, line = take()
            if name == "}":
                return attributes, children
            if not re.match(r"^[A-Za-z_][\w.]*$", name):
                raise Unread("%s line %d: not understood: %s" % (path, line, name))
            word, _ = take()
            if word == ":":
                # the writer leaves the ';' off some lines, such as the cell's area
                value = []
                while index < len(stream) and stream[index][1] == line and stream[index][0] not in ";{}":
                    value.append(take()[0])
                if index < len(stream) and stream[index][0] == ";" and stream[index][1] == line:
                    take(";")
                if len(value) != 1:
                    raise Unread("%s line %d: attribute %s is not understood" % (path, line, name))
                attributes[name] = value[0].strip('"')
            elif word == "(":
                arguments = []
                while stream[index][0] != ")":
                    word, _ = take()
                    if word != ",":
                        arguments.append(word.strip('"'))
                take(")")
                following, _ = take()
                if following == "{":
                    attributes_of, children_of = body()
                    children.append((name, arguments, attributes_of, children_of))
                elif following == ";":
                    attributes.setdefault(name, arguments)
                else:
                    raise Unread("%s line %d: '%s' after %s(...)" % (path, line, following, name))
            else:
                raise Unread("%s line %d: '%s' after %s" % (path, line, word, name))

    take("library")
    take("(")
    library_name = take()[0].strip('"')
    take(")")
    take("{")
    attributes, children = body()
    if index != len(stream):
        raise Unread("%s line %d: text after the library" % (path, stream[index][1]))
    return library_name, attributes, children


def numbers(values, path, what):
    try:
        return [float(value) for text in values for value in text.split(",")]
    except ValueError:
        raise Unread("%s: %s has a value that is not a number" % (path, what))


def interpolate(indices, values, load, path, what):
    if len(indices) != len(values) or len(indices) < 2:
        raise Unread("%s: %s has %d indices and %d values" % (path, what, len(indices), len(values)))
    if not indices[0] <= load <= indices[-1]:
        raise Unread("%s: %s does not span the load of %.2f fF" % (path, what, load))
    for k in range(len(indices) - 1):
        if indices[k] <= load <= indices[k + 1]:
            share = (load - indices[k]) / (indices[k + 1] - indices[k])
            return values[k] + share * (values[k + 1] - values[k])


# pins of the top cell: {name: (direction, is_clock, [(timing_type, related_pin, {group: tables})])}
def read_liberty(path, corner):
    library_name, attributes, children = parse_liberty(path)
    if library_name != "%s_%s" % (TOP, corner):
        raise Unread("%s is the library %s, not %s_%s" % (path, library_name, TOP, corner))
    if attributes.get("time_unit") != "1ps" or attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise Unread("%s: time unit %s and load unit %s, where 1ps and 1 fF are read" %
                     (path, attributes.get("time_unit"), attributes.get("capacitive_load_unit")))
    cells = [child for child in children if child[0] == "cell" and child[1] == [TOP]]
    if len(cells) != 1:
        raise Unread("%s has no cell %s" % (path, TOP))
    pins = {}
    groups = [group for group in cells[0][3] if group[0] == "pin"]
    groups += [pin for bus in cells[0][3] if bus[0] == "bus" for pin in bus[3] if pin[0] == "pin"]
    for _, arguments, pin_attributes, pin_children in groups:
        name = arguments[0]
        timings = []
        for kind, _, timing_attributes, tables in pin_children:
            if kind != "timing":
                raise Unread("%s: pin %s has a %s group" % (path, name, kind))
            found = {}
            for table_name, table_arguments, table_attributes, table_children in tables:
                values = numbers(table_attributes.get("values", []), path, "%s %s" % (name, table_name))
                indices = numbers(table_attributes.get("index_1", []), path, "%s %s" % (name, table_name))
                if table_arguments != ["scalar"] and not indices:
                    raise Unread("%s: %s %s has a table without index_1" % (path, name, table_name))
                found[table_name] = (indices, values)
            timings.append((timing_attributes.get("timing_type"), timing_attributes.get("related_pin"), found))
        pins[name] = (pin_attributes.get("direction"), pin_attributes.get("clock") == "true", timings)
    if not pins:
        raise Unread("%s: cell %s has no pins" % (path, TOP))
    return pins


# flat figures: ports {name: (direction, load)} and arcs {(port, kind, clock, transition): ps}
def read_table(path, corner):
    ports = {}
    arcs = {}
    done = False
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        raise Unread("%s not read: %s" % (path, error))
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[:1] == ["port"] and len(words) == 4 and words[2] == "output":
                ports[words[1]] = ("output", float(words[3]))
            elif words[:1] == ["port"] and len(words) == 3 and words[2] in ("input", "clock"):
                ports[words[1]] = (words[2], None)
            elif (words[:1] == ["arc"] and len(words) == 6 and words[2] in KINDS.values()
                  and words[4] in ("rise", "fall")):
                arcs[tuple(words[1:5])] = float(words[5])
            elif words[:2] == ["done", corner] and len(words) == 3 and number == len(lines):
                done = True
            else:
                raise ValueError
        except ValueError:
            raise Unread("%s line %d: not understood: %s" % (path, number, line))
    if not done:
        raise Unread("%s has no closing line for %s: the flat run did not finish" % (path, corner))
    return ports, arcs


def liberty_arcs(path, pins, ports):
    arcs = {}
    for name, (_, _, timings) in pins.items():
        for timing_type, related, tables in timings:
            if timing_type in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            kind = KINDS.get(timing_type)
            if kind is None or not related:
                raise Unread("%s: pin %s has a %s arc, which the check does not read" % (path, name, timing_type))
            for transition in ("rise", "fall"):
                if kind == "clock_to_output":
                    table = tables.get("cell_" + transition)
                    if table is None:
                        raise Unread("%s: %s has no cell_%s" % (path, name, transition))
                    load = ports.get(name, ("output", None))[1]
                    if load is None:
                        raise Unread("%s: %s has a clock-to-output arc but is no output of the flat design" % (path, name))
                    value = interpolate(*table, load, path, "%s cell_%s" % (name, transition))
                else:
                    table = tables.get(transition + "_constraint")
                    if table is None or len(table[1]) != 1:
                        raise Unread("%s: %s %s has no scalar %s_constraint" % (path, name, timing_type, transition))
                    value = table[1][0]
                arcs[(name, kind, related, transition)] = value
    return arcs


def check_corner(corner, liberty_path, table_path):
    try:
        pins = read_liberty(liberty_path, corner)
        ports, flat = read_table(table_path, corner)
        views = liberty_arcs(liberty_path, pins, ports)
    except Unread as error:
        record(False, "%s inputs" % corner, str(error))
        return

    # ports and clocks
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports) - SUPPLY_PINS)
    record(not missing and not extra, "%s pins" % corner,
           "%d ports, %d without a pin, %d pins without a port%s" % (
               len(ports), len(missing), len(extra), (": " + ", ".join((missing + extra)[:4])) if missing or extra else ""),
           "every port")
    wrong = [name for name, (direction, _) in ports.items() if name in pins and
             (pins[name][0] != ("input" if direction == "clock" else direction) or pins[name][1] != (direction == "clock"))]
    record(not wrong, "%s directions and clocks" % corner,
           "%d pins differ%s" % (len(wrong), (": " + ", ".join(wrong[:4])) if wrong else ""), "as the netlist")

    # arcs by port group and kind
    keys = set(flat) | set(views)
    for group, pattern in GROUPS:
        for kind in ("setup", "hold", "clock_to_output"):
            chosen = sorted(key for key in keys if key[1] == kind and group_of(key[0]) == group)
            if not chosen:
                continue
            only_flat = [key for key in chosen if key not in views]
            only_views = [key for key in chosen if key not in flat]
            both = [key for key in chosen if key in views and key in flat]
            worst = max(both, key=lambda key: abs(views[key] - flat[key]), default=None)
            over = [key for key in both if abs(views[key] - flat[key]) > TOLERANCE_PS]
            figure = "%d arcs, %d only flat, %d only in the views" % (len(both), len(only_flat), len(only_views))
            if worst:
                figure += ", worst %+.1f ps at %s %s" % (views[worst] - flat[worst], worst[0], worst[3])
            for key in (only_flat + only_views + over)[:3]:
                print("      %s %s %s %s: views %s, flat %s" % (key[0], kind, key[2], key[3],
                      "%.1f" % views[key] if key in views else "none", "%.1f" % flat[key] if key in flat else "none"))
            record(not only_flat and not only_views and not over, "%s %s %s" % (corner, pattern, kind),
                   figure, "within %.1f ps" % TOLERANCE_PS)

    # arcs of the clock and reset pins, which are not judged
    others = sorted({key[0] for key in keys if group_of(key[0]) is None})
    if others:
        print("info  %s arcs not judged on %s" % (corner, ", ".join(others)))


def run_flat(corner, folder):
    for tool in ("sta", "make", "timeout"):
        if shutil.which(tool) is None:
            raise Unread("%s not found" % tool)
    variable = corner.upper() + "_LIB_FILES"
    # the flow's flavors and the RVT one of the top's hold ECO (flow/eco_vt.mk)
    libraries = subprocess.run(["make", "-s", "--no-print-directory", "-f", "flow/asap7.mk", "-f", "flow/eco_vt.mk",
                                "--eval", "libraries: ; @echo $(%s) $(ECO_VT_%s)" % (variable, variable), "libraries"],
                               cwd=ROOT, capture_output=True, text=True).stdout.strip()
    if not libraries:
        raise Unread("flow/asap7.mk lists no %s libraries" % corner)
    os.makedirs(folder, exist_ok=True)
    table = os.path.join(folder, corner + ".tsv")
    if os.path.exists(table):
        os.remove(table)
    environment = dict(os.environ, VIEW_CORNER=corner, VIEW_TABLE=table, FLAT_LIBRARIES=libraries)
    with open(os.path.join(folder, corner + ".log"), "w") as log:
        status = subprocess.run(["timeout", "7200", "sta", "-no_init", "-no_splash", "-exit",
                                 "scripts/check_top_views.tcl"], cwd=ROOT, env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise Unread("sta stopped with status %d, see %s" % (status, os.path.join(folder, corner + ".log")))
    return table


def finish():
    failed = results.count(False)
    if failed or not results:
        print("check_top_views: FAIL (%d of %d items)" % (failed, len(results)))
        sys.exit(1)
    print("check_top_views: PASS (%d items)" % len(results))
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=os.path.join(ROOT, "build", TOP, "views"))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--tables")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "scripts", "check_top_views"))
    options = parser.parse_args()
    views = os.path.abspath(options.views)
    tables = options.tables and os.path.abspath(options.tables)
    out = os.path.abspath(options.out)
    os.chdir(ROOT)
    corners = options.corners.split(",")
    if any(corner not in CORNERS for corner in corners):
        record(False, "corners", "%s is not a list of %s" % (options.corners, ", ".join(CORNERS)))
        finish()
    for corner in corners:
        liberty = os.path.join(views, "%s_%s.lib" % (TOP, corner))
        if tables:
            table = os.path.join(tables, corner + ".tsv")
        else:
            try:
                table = run_flat(corner, out)
            except Unread as error:
                record(False, "%s flat timing" % corner, str(error))
                continue
        check_corner(corner, liberty, table)
    finish()


if __name__ == "__main__":
    main()
