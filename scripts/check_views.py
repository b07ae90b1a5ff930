#!/usr/bin/env python3
# Hand-off view checks of dpd

import argparse
import bisect
import hashlib
import json
import os
import re
import sys
import tempfile

REQUIRED_OBS_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CHIP_LAYERS = ["TopMetal2"]
VIEW_FILES = ["dpd.gds", "dpd.lef", "dpd.v", "dpd_max.spef", "dpd_min.spef", "dpd_slow.lib", "dpd_fast.lib"]
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODE = "func"

# Ports the models may leave without arcs, and why
CONSTANT = "held at 0 in func by set_case_analysis, so sign-off times no path from it"
UNREAD = "reaches no cell inside the block, because every register ignores write data bits 31:12"
EXEMPT = {"scan_en": CONSTANT, "test_mode": CONSTANT}
EXEMPT.update({"pwdata[%d]" % bit: UNREAD for bit in range(12, 32)})

# Table interpolation and the data pins' slew, which sign-off does not report
INTERPOLATION_NS = 0.02

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "W": lambda x, y: (-y, x), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FW": lambda x, y: (y, x), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (-y, -x),
}


class ParseError(Exception):
    pass


class Report:
    def __init__(self, quiet=False):
        self.quiet = quiet
        self.failures = {}

    def say(self, text):
        if not self.quiet:
            print(text, flush=True)

    def ok(self, name, text):
        self.say("ok %s: %s" % (name, text))

    def fail(self, name, text):
        self.failures.setdefault(name, []).append(text)
        self.say("FAIL %s: %s" % (name, text))

    def note(self, text):
        self.say("   %s" % text)


def bus_range(names):
    groups = {}
    for name in names:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            groups.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            groups.setdefault(name, None)
    parts = []
    for base, bits in sorted(groups.items()):
        if bits is None:
            parts.append(base)
            continue
        runs = []
        for bit in sorted(set(bits), reverse=True):
            if runs and runs[-1][1] == bit + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        parts.append(base + "".join("[%d]" % high if high == low else "[%d:%d]" % (high, low) for high, low in runs))
    return ", ".join(parts)


# LEF reader

def lef_tokens(text):
    tokens = []
    for line in text.splitlines():
        line = line.split("#", 1)[0]
        tokens.extend(re.findall(r'"[^"]*"|;|[^\s;]+', line))
    return tokens


class Geometry:
    def __init__(self):
        self.rects = {}
        self.polygons = {}

    def add_rect(self, layer, x0, y0, x1, y1):
        self.rects.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def layers(self):
        return set(self.rects) | set(self.polygons)

    def boxes(self):
        for layer, rects in self.rects.items():
            for rect in rects:
                yield layer, rect
        for layer, polygons in self.polygons.items():
            for points in polygons:
                xs = [point[0] for point in points]
                ys = [point[1] for point in points]
                yield layer, (min(xs), min(ys), max(xs), max(ys))


def statement(tokens, index):
    end = tokens.index(";", index)
    return tokens[index:end], end + 1


def lef_geometry(tokens, index, geometry, unit):
    layer = None
    while True:
        word = tokens[index]
        if word == "END":
            return index + 1
        words, index = statement(tokens, index)
        if word == "LAYER":
            layer = words[1]
        elif word == "RECT":
            values = words[3:] if words[1] == "MASK" else words[1:]
            if len(values) != 4 or layer is None:
                raise ParseError("LEF: cannot read RECT %s" % " ".join(words[1:]))
            x0, y0, x1, y1 = (round(float(value) * unit) for value in values)
            geometry.add_rect(layer, x0, y0, x1, y1)
        elif word == "POLYGON":
            values = words[3:] if words[1] == "MASK" else words[1:]
            numbers = [round(float(value) * unit) for value in values]
            geometry.polygons.setdefault(layer, []).append(list(zip(numbers[0::2], numbers[1::2])))
        elif word in ("WIDTH", "CLASS"):
            continue
        else:
            raise ParseError("LEF: cannot read '%s' in a port or obstruction" % " ".join(words))


def read_lef(path, unit):
    with open(path) as source:
        tokens = lef_tokens(source.read())
    macros = {}
    index = 0
    while index < len(tokens):
        word = tokens[index]
        if word == "MACRO":
            name = tokens[index + 1]
            macro = {"name": name, "pins": {}, "obs": Geometry(), "statements": {}}
            macros[name] = macro
            index += 2
            while not (tokens[index] == "END" and tokens[index + 1] == name):
                word = tokens[index]
                if word == "PIN":
                    pin_name = tokens[index + 1]
                    pin = {"name": pin_name, "direction": None, "use": "SIGNAL", "geometry": Geometry()}
                    index += 2
                    while not (tokens[index] == "END" and tokens[index + 1] == pin_name):
                        if tokens[index] == "PORT":
                            index = lef_geometry(tokens, index + 1, pin["geometry"], unit)
                            continue
                        words, index = statement(tokens, index)
                        if words[0] == "DIRECTION":
                            pin["direction"] = words[1]
                        elif words[0] == "USE":
                            pin["use"] = words[1]
                    macro["pins"][pin_name] = pin
                    index += 2
                elif word == "OBS":
                    index = lef_geometry(tokens, index + 1, macro["obs"], unit)
                elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "SOURCE", "EEQ", "LEQ",
                              "PROPERTY", "FIXEDMASK", "POWER"):
                    words, index = statement(tokens, index)
                    macro["statements"].setdefault(word, []).append(words[1:])
                else:
                    raise ParseError("LEF: cannot read '%s' in MACRO %s" % (word, name))
            index += 2
        elif word == "END" and index + 1 < len(tokens) and tokens[index + 1] == "LIBRARY":
            break
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            index = tokens.index(word, index + 1) + 1
        else:
            words, index = statement(tokens, index)
    return macros


def read_spacings(path):
    spacings = {}
    layer = None
    body = []
    with open(path) as source:
        for line in source:
            words = line.split("#", 1)[0].split()
            if layer is None:
                if len(words) == 2 and words[0] == "LAYER":
                    layer, body = words[1], []
            elif words[:2] == ["END", layer]:
                values = [float(body[index + 1]) for index, word in enumerate(body) if word == "SPACING"]
                if "SPACINGTABLE" in body:
                    row = body.index("WIDTH", body.index("SPACINGTABLE"))
                    values.append(float(body[row + 2]))
                if values:
                    spacings[layer] = min(values)
                layer = None
            else:
                body.extend(words)
    if not spacings:
        raise ParseError("technology LEF %s: no layer with a spacing rule" % path)
    return spacings


# DEF reader, up to the end of its pins

def def_points(tokens):
    values = [token for token in tokens if token not in ("(", ")")]
    points = []
    for x, y in zip(values[0::2], values[1::2]):
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
    return points


def read_def_pins(path):
    design = {"units": None, "die": None, "pins": {}}
    text = []
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                design["die"] = def_points(line.split()[1:-1])
            elif line.startswith("PINS"):
                for line in source:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                else:
                    raise ParseError("DEF: no END PINS")
                break
    if design["units"] is None or design["die"] is None:
        raise ParseError("DEF: no UNITS or DIEAREA before PINS")
    for item in " ".join(text).split(";"):
        tokens = item.split()
        if not tokens:
            continue
        if tokens[0] != "-":
            raise ParseError("DEF: cannot read pin statement '%s'" % " ".join(tokens[:6]))
        pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "geometry": Geometry()}
        ports = [{"shapes": [], "place": None}]
        fields = []
        for token in tokens[2:]:
            if token == "+":
                fields.append([])
            elif fields:
                fields[-1].append(token)
        for field in fields:
            keyword = field[0]
            if keyword == "PORT":
                if ports[-1]["shapes"] or ports[-1]["place"]:
                    ports.append({"shapes": [], "place": None})
            elif keyword == "LAYER":
                rest = field[2:]
                while rest and rest[0] != "(":
                    rest = rest[2:]
                points = def_points(rest)
                if len(points) != 2:
                    raise ParseError("DEF: cannot read LAYER shape of pin %s" % pin["name"])
                ports[-1]["shapes"].append((field[1], points))
            elif keyword == "POLYGON":
                rest = field[2:]
                while rest and rest[0] != "(":
                    rest = rest[2:]
                ports[-1]["shapes"].append((field[1], def_points(rest)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                ports[-1]["place"] = (def_points(field[1:5])[0], field[5])
            elif keyword == "DIRECTION":
                pin["direction"] = field[1]
            elif keyword == "USE":
                pin["use"] = field[1]
            elif keyword == "VIA":
                raise ParseError("DEF: pin %s has a VIA shape, which this check does not read" % pin["name"])
        for port in ports:
            if not port["shapes"]:
                continue
            if port["place"] is None:
                raise ParseError("DEF: pin %s has shapes but no placement" % pin["name"])
            (origin_x, origin_y), orientation = port["place"]
            turn = ORIENTATIONS[orientation]
            for layer, points in port["shapes"]:
                placed = [turn(x, y) for x, y in points]
                placed = [(x + origin_x, y + origin_y) for x, y in placed]
                if len(placed) == 2:
                    (x0, y0), (x1, y1) = placed
                    pin["geometry"].add_rect(layer, x0, y0, x1, y1)
                else:
                    pin["geometry"].polygons.setdefault(layer, []).append(placed)
        design["pins"][pin["name"]] = pin
    return design


# Liberty reader

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\r?\n|"((?:[^"\\]|\\.)*)"|([(){}:;,])|([^\s(){}:;,"]+)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    with open(path) as source:
        text = source.read()
    tokens = []
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ParseError("Liberty %s: cannot read line %d" % (os.path.basename(path), line))
        position = match.end()
        if match.group(1) is not None:
            tokens.append(match.group(1))
        elif match.group(2):
            tokens.append(match.group(2))
        elif match.group(3):
            tokens.append(match.group(3))
    root = Group("root", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            name = tokens[index]
            if name == "}":
                stack.pop()
                index += 1
                continue
            following = tokens[index + 1]
            if following == ":":
                stack[-1].attrs[name] = tokens[index + 2]
                index += 3
                if index < len(tokens) and tokens[index] == ";":
                    index += 1
            elif following == "(":
                close = tokens.index(")", index + 2)
                args = [token for token in tokens[index + 2:close] if token != ","]
                index = close + 1
                if index < len(tokens) and tokens[index] == "{":
                    group = Group(name, args)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index += 1
                else:
                    stack[-1].complex.setdefault(name, []).append(args)
                    if index < len(tokens) and tokens[index] == ";":
                        index += 1
            else:
                raise ParseError("Liberty %s: unexpected '%s %s'" % (os.path.basename(path), name, following))
    except (IndexError, ValueError):
        raise ParseError("Liberty %s: ends inside a group" % os.path.basename(path))
    if len(stack) != 1:
        raise ParseError("Liberty %s: unbalanced braces" % os.path.basename(path))
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ParseError("Liberty %s: expected one library group" % os.path.basename(path))
    library = libraries[0]
    cells = library.find("cell")
    if len(cells) != 1:
        raise ParseError("Liberty %s: expected one cell" % os.path.basename(path))
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for member in group.find("pin"):
                if "direction" not in member.attrs and "direction" in group.attrs:
                    member.attrs["direction"] = group.attrs["direction"]
                pins[member.args[0]] = member
    return {"library": library, "cell": cells[0], "pins": pins,
            "templates": {group.args[0]: group for group in library.find("lu_table_template")}}


def numbers(text):
    return [float(value) for value in text.split(",")]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = max(1, min(len(axis) - 1, bisect.bisect_left(axis, point)))
    low, high = axis[index - 1], axis[index]
    return values[index - 1] + (values[index] - values[index - 1]) * (point - low) / (high - low)


def lookup(liberty, table, variables):
    template = liberty["templates"].get(table.args[0]) if table.args else None
    rows = [numbers(row) for row in table.complex["values"][0]]
    axes = []
    for number in (1, 2):
        key = "index_%d" % number
        source = table.complex.get(key) or (template.complex.get(key) if template else None)
        if source:
            variable = template.attrs.get("variable_%d" % number) if template else None
            if variable not in variables:
                raise ParseError("Liberty: table %s has unknown variable %s" % (table.args, variable))
            axes.append((numbers(source[0][0]), variables[variable]))
    if not axes:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0][0], rows[0] if len(rows) == 1 else [row[0] for row in rows], axes[0][1])
    column = [interpolate(axes[1][0], row, axes[1][1]) for row in rows]
    return interpolate(axes[0][0], column, axes[0][1])


def arcs_of(pin):
    return [(timing.attrs.get("related_pin"), timing.attrs.get("timing_type", "combinational"), timing)
            for timing in pin.find("timing")]


# Netlist ports

def read_netlist_ports(path):
    with open(path) as source:
        text = source.read()
    match = re.search(r"\bmodule\s+dpd\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ParseError("netlist: no module dpd")
    ports = {}
    for kind, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                            match.group(1), re.M):
        for name in names.replace(",", " ").split():
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    return ports


# Sign-off facts

def read_facts(folder):
    facts = {"clocks": {}, "reference": {}, "input_delay": {}, "output_delay": {}, "load": {}, "derate": {},
             "uncertainty": {}, "hold_cut": set(), "ports": {}, "setup": {}, "hold": {},
             "output_setup": {}, "output_hold": {}, "cases": set(), "worst_start": {}}
    path = os.path.join(folder, "sta.tsv")
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "clock":
                facts["clocks"][fields[1]] = float(fields[2])
            elif kind == "reference":
                facts["reference"][fields[1]] = (fields[2], float(fields[3]))
            elif kind == "port":
                facts["ports"][fields[1]] = {"direction": fields[2], "constant": fields[4] == "1",
                                             "meets": fields[6:]}
            elif kind == "slack":
                side, role, top, slack, end, start = fields[1:7]
                slack = float(slack)
                key = {("max", "setup"): "setup", ("min", "hold"): "hold",
                       ("max", "output setup"): "output_setup", ("min", "output hold"): "output_hold"}.get((side, role))
                if key is None:
                    continue
                if key == "setup":
                    facts["worst_start"][end] = start
                port = end if key.startswith("output") else start
                table = facts[key]
                if port not in table or slack < table[port][0]:
                    table[port] = (slack, end if not key.startswith("output") else start)
            elif kind == "sdc":
                sdc(facts, fields[1:])
    for kind in ("clocks", "reference", "ports"):
        if not facts[kind]:
            raise ParseError("%s: no '%s' lines" % (path, kind))
    effective = os.path.join(folder, "effective.sdc")
    with open(effective) as source:
        for line in source:
            match = re.match(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                facts["cases"].update(match.group(1).split())
    report = os.path.join(folder, "setup.rpt")
    with open(report) as source:
        text = source.read()
    facts["clock_slew"] = {}
    for clock in facts["clocks"]:
        match = re.search(r"^\s+\d+\s+[\d.]+\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+\^ %s \(in\)" % re.escape(clock), text, re.M)
        if match:
            facts["clock_slew"][clock] = float(match.group(1))
    return facts


def sdc(facts, words):
    command = words[0]
    ports = [item[6:] for word in words for item in word.split() if item.startswith("ports:")]
    if command in ("set_input_delay", "set_output_delay"):
        clock = words[words.index("-clock") + 1].replace("clocks:", "")
        side = "max" if "-max" in words else "min"
        reference = words[words.index("-reference_pin") + 1].replace("pins:", "") if "-reference_pin" in words else None
        table = facts["input_delay" if command == "set_input_delay" else "output_delay"]
        for port in ports:
            table.setdefault(port, {})[side] = (clock, float(words[1]), reference)
    elif command == "set_load":
        for port in ports:
            facts["load"][port] = float(words[words.index("-pin_load") + 1])
    elif command == "set_timing_derate":
        facts["derate"][words[1].lstrip("-")] = float(words[2])
    elif command == "set_clock_uncertainty":
        facts["uncertainty"][(words[3].replace("clocks:", ""), words[1].lstrip("-"))] = float(words[2])
    elif command == "set_false_path" and words[1] == "-hold" and words[2] == "-from":
        facts["hold_cut"].update(ports)


# Checks

class Views:
    def __init__(self, views, def_path, signoff, tech):
        self.views = views
        self.def_path = def_path
        self.signoff = signoff
        self.tech = tech
        self.cache = {}

    def path(self, name):
        return os.path.join(self.views, name)

    def get(self, key, reader, *args):
        if key not in self.cache:
            self.cache[key] = reader(*args)
        return self.cache[key]

    def design(self):
        return self.get("def", read_def_pins, self.def_path)

    def lef(self):
        unit = self.design()["units"]
        macros = self.get("lef", read_lef, self.path("dpd.lef"), unit)
        if "dpd" not in macros:
            raise ParseError("LEF: no MACRO dpd")
        return macros["dpd"]

    def spacings(self):
        return self.get("tech", read_spacings, self.tech)

    def liberty(self, corner):
        return self.get("lib_" + corner, read_liberty, self.path("dpd_%s.lib" % corner))

    def facts(self, corner):
        return self.get("facts_" + corner, read_facts, os.path.join(self.signoff, "timing", MODE, CORNERS[corner]))


def guarded(report, name, function, *args):
    try:
        function(report, name, *args)
    except Exception as error:
        report.fail(name, "cannot run: %s: %s" % (type(error).__name__, error))


def check_files(report, name, views):
    missing = [file for file in VIEW_FILES if not os.path.isfile(views.path(file)) or os.path.getsize(views.path(file)) == 0]
    if missing:
        report.fail(name, "missing or empty: %s" % ", ".join(missing))
        return
    for corner in ("max", "min"):
        with open(views.path("dpd_%s.spef" % corner)) as source:
            head = source.read(2000)
        if not re.search(r'^\*DESIGN\s+"dpd"', head, re.M):
            report.fail(name, "dpd_%s.spef has no *DESIGN \"dpd\" header" % corner)
            return
    report.ok(name, "%d files in %s" % (len(VIEW_FILES), views.views))


def check_facts(report, name, views):
    with open(os.path.join(views.signoff, "report.json")) as source:
        verdict = json.load(source)
    digest = hashlib.sha256()
    with open(views.def_path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    inputs = verdict.get("inputs", {})
    read = [path for path, value in inputs.items() if path.endswith(".def")]
    if not read:
        report.fail(name, "report.json names no DEF among the inputs that sign-off read")
        return
    # A frozen configuration also reads the layout it started from, so look for this DEF among them
    timed = [path for path in read if inputs[path] == digest.hexdigest()]
    if not timed:
        report.fail(name, "%s is not the DEF that sign-off timed (%s), so its port timing belongs to another layout"
                    % (views.def_path, ", ".join(read)))
        return
    report.ok(name, "sign-off verdict %s on this DEF (sha256 %s...)" % (verdict.get("verdict"), digest.hexdigest()[:12]))


def check_outline(report, name, views):
    design = views.design()
    macro = views.lef()
    unit = design["units"]
    die = design["die"]
    if len(die) != 2:
        report.fail(name, "the DEF die is a polygon of %d points, not a rectangle" % len(die))
        return
    (x0, y0), (x1, y1) = die
    sizes = macro["statements"].get("SIZE")
    if not sizes or len(sizes[0]) != 3 or sizes[0][1] != "BY":
        report.fail(name, "the LEF has no SIZE x BY y")
        return
    width = round(float(sizes[0][0]) * unit)
    height = round(float(sizes[0][2]) * unit)
    text = "SIZE %s BY %s against the DEF die (%g %g) (%g %g)" % (sizes[0][0], sizes[0][2], x0 / unit, y0 / unit,
                                                                 x1 / unit, y1 / unit)
    if (width, height) == (x1 - x0, y1 - y0):
        report.ok(name, text)
    else:
        report.fail(name, text)


def check_origin(report, name, views):
    macro = views.lef()
    origins = macro["statements"].get("ORIGIN")
    foreign = macro["statements"].get("FOREIGN", [])
    offsets = [words[1:3] for words in foreign if len(words) >= 3]
    bad_foreign = [words for words in offsets if [float(value) for value in words] != [0.0, 0.0]]
    if origins is None:
        text = "no ORIGIN statement, so 0 0 by the LEF default"
    elif [float(value) for value in origins[0][:2]] == [0.0, 0.0]:
        text = "ORIGIN 0 0"
    else:
        report.fail(name, "ORIGIN %s" % " ".join(origins[0]))
        return
    if bad_foreign:
        report.fail(name, "%s, but FOREIGN is offset by %s" % (text, " ".join(bad_foreign[0])))
        return
    text += ", FOREIGN %s" % (" ".join(foreign[0]) if foreign else "absent")
    low = min((min(rect[0], rect[1]) for pin in macro["pins"].values() for _, rect in pin["geometry"].boxes()),
              default=0)
    if low < 0:
        report.fail(name, "%s, but pin shapes lie below or left of it" % text)
        return
    report.ok(name, text)


def sides(geometry, width, height, offset=(0, 0)):
    touched = set()
    for _, (x0, y0, x1, y1) in geometry.boxes():
        x0, x1 = x0 - offset[0], x1 - offset[0]
        y0, y1 = y0 - offset[1], y1 - offset[1]
        if x0 <= 0:
            touched.add("W")
        if x1 >= width:
            touched.add("E")
        if y0 <= 0:
            touched.add("S")
        if y1 >= height:
            touched.add("N")
    return "".join(side for side in "NSEW" if side in touched) or "inside"


def layer_boxes(geometry, offset=(0, 0)):
    found = {}
    for layer, (x0, y0, x1, y1) in geometry.boxes():
        box = found.get(layer, (x0, y0, x1, y1))
        found[layer] = (min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
    return {layer: (box[0] - offset[0], box[1] - offset[1], box[2] - offset[0], box[3] - offset[1])
            for layer, box in found.items()}


def check_pins(report, name, views):
    design = views.design()
    macro = views.lef()
    (die_x0, die_y0), (die_x1, die_y1) = design["die"][0], design["die"][-1]
    width, height = die_x1 - die_x0, die_y1 - die_y0
    lef_pins, def_pins = macro["pins"], design["pins"]
    problems = []
    for pin in sorted(set(def_pins) - set(lef_pins)):
        problems.append("%s (%s) is in the DEF but not in the LEF" % (pin, def_pins[pin]["use"]))
    for pin in sorted(set(lef_pins) - set(def_pins)):
        problems.append("%s is in the LEF but not in the DEF" % pin)
    edges = {}
    for pin in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[pin], def_pins[pin]
        lef_edge = sides(lef_pin["geometry"], width, height)
        def_edge = sides(def_pin["geometry"], width, height, (die_x0, die_y0))
        lef_layers = sorted(lef_pin["geometry"].layers())
        def_layers = sorted(def_pin["geometry"].layers())
        if not lef_layers:
            problems.append("%s has no shape in the LEF" % pin)
            continue
        if lef_edge != def_edge:
            problems.append("%s is on edge %s in the LEF and %s in the DEF" % (pin, lef_edge, def_edge))
        if lef_layers != def_layers:
            problems.append("%s is on %s in the LEF and %s in the DEF" % (pin, "+".join(lef_layers), "+".join(def_layers)))
        elif layer_boxes(lef_pin["geometry"]) != layer_boxes(def_pin["geometry"], (die_x0, die_y0)):
            problems.append("%s has other shapes in the LEF than in the DEF" % pin)
        if (lef_pin["direction"] or "").upper() != (def_pin["direction"] or "").upper():
            problems.append("%s is %s in the LEF and %s in the DEF" % (pin, lef_pin["direction"], def_pin["direction"]))
        edges.setdefault(def_edge, []).append(pin)
    for problem in problems:
        report.fail(name, problem)
    if not problems:
        counts = ", ".join("%s %d" % (edge, len(pins)) for edge, pins in sorted(edges.items()))
        report.ok(name, "%d pins agree by name, direction, edge, layer and shape (%s)" % (len(def_pins), counts))


def uncovered(die, obstructions, openings):
    xs = sorted({die[0], die[2]} | {value for rect in obstructions + openings for value in (rect[0], rect[2])
                                    if die[0] < value < die[2]})
    ys = sorted({die[1], die[3]} | {value for rect in obstructions + openings for value in (rect[1], rect[3])
                                    if die[1] < value < die[3]})
    column = {value: index for index, value in enumerate(xs)}
    row = {value: index for index, value in enumerate(ys)}
    covered = [bytearray(len(xs) - 1) for _ in range(len(ys) - 1)]
    for mark, rects in ((1, obstructions), (2, openings)):
        for rect in rects:
            if rect[2] <= die[0] or rect[0] >= die[2] or rect[3] <= die[1] or rect[1] >= die[3]:
                continue
            left, right = column[max(rect[0], die[0])], column[min(rect[2], die[2])]
            bottom, top = row[max(rect[1], die[1])], row[min(rect[3], die[3])]
            for index in range(bottom, top):
                line = covered[index]
                for cell in range(left, right):
                    line[cell] |= mark
    gap = 0
    overlap = 0
    first = None
    for index, line in enumerate(covered):
        height = ys[index + 1] - ys[index]
        for cell, value in enumerate(line):
            if value == 0:
                gap += (xs[cell + 1] - xs[cell]) * height
                if first is None:
                    first = (xs[cell], ys[index])
            elif value == 3:
                overlap += (xs[cell + 1] - xs[cell]) * height
    return gap, overlap, first


def outline_of(views):
    unit = views.design()["units"]
    sizes = views.lef()["statements"]["SIZE"][0]
    return unit, (0, 0, round(float(sizes[0]) * unit), round(float(sizes[2]) * unit))


def pin_path(rect, die):
    x0, y0, x1, y1 = rect
    gaps = {"W": x0 - die[0], "E": die[2] - x1, "S": y0 - die[1], "N": die[3] - y1}
    side = min(gaps, key=gaps.get)
    path = {"W": (die[0], y0, x1, y1), "E": (x0, y0, die[2], y1),
            "S": (x0, die[1], x1, y1), "N": (x0, y0, x1, die[3])}[side]
    return side, gaps[side], path


def overlap_area(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0


def supply(pin):
    return pin["use"] in ("POWER", "GROUND")


def fail_some(report, name, problems, limit=6):
    for problem in problems[:limit]:
        report.fail(name, problem)
    if len(problems) > limit:
        report.fail(name, "%d more like these" % (len(problems) - limit))


def check_obstructions(report, name, views):
    macro = views.lef()
    unit, die = outline_of(views)
    area = (die[2] - die[0]) * (die[3] - die[1])
    spacings = views.spacings()
    obs = macro["obs"]

    # Allow an opening around each pin shape and its path to the outline
    paths = {}
    for pin in macro["pins"].values():
        for layer, rects in pin["geometry"].rects.items():
            paths.setdefault(layer, []).extend(pin_path(rect, die)[2] for rect in rects)
    problems = []
    shares = []
    for layer in REQUIRED_OBS_LAYERS:
        if layer in obs.polygons:
            problems.append("%s has POLYGON obstructions, which this check does not read" % layer)
            continue
        if layer not in obs.rects:
            problems.append("%s has no obstruction" % layer)
            continue
        if layer not in spacings:
            problems.append("%s has no spacing rule in %s" % (layer, views.tech))
            continue
        margin = round(spacings[layer] * unit)
        openings = [(rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)
                    for rect in paths.get(layer, [])]
        gap, _, first = uncovered(die, obs.rects[layer], openings)
        if gap:
            problems.append("%s leaves %.3f um2 open away from its pins, their paths to the outline and %g um "
                            "around them, first at (%g %g)"
                            % (layer, gap / unit ** 2, spacings[layer], first[0] / unit, first[1] / unit))
            continue
        outside = uncovered(die, paths.get(layer, []), [])[0]
        open_area = uncovered(die, obs.rects[layer], paths.get(layer, []))[0]
        shares.append("%s %.3f%%" % (layer, 100.0 * (outside - open_area) / outside))
    for layer in CHIP_LAYERS:
        shapes = len(obs.rects.get(layer, [])) + len(obs.polygons.get(layer, []))
        pins = [pin["name"] for pin in macro["pins"].values() if layer in pin["geometry"].layers()]
        if shapes:
            problems.append("%d %s obstruction shapes, but %s is the chip's" % (shapes, layer, layer))
        if pins:
            problems.append("pins on %s: %s" % (layer, bus_range(pins)))
    other = sorted(obs.layers() - set(REQUIRED_OBS_LAYERS) - set(CHIP_LAYERS))
    for problem in problems:
        report.fail(name, problem)
    if not problems:
        report.ok(name, "%s obstructed over the whole die except each pin shape, its path to the outline and the "
                  "layer's minimum spacing around them, nothing on %s"
                  % (", ".join(REQUIRED_OBS_LAYERS), ", ".join(CHIP_LAYERS)))
        report.note("blocked share of the outline outside pins and paths: %s" % ", ".join(shares))
    if other:
        report.note("obstructions on other layers: %s" % ", ".join(other))


def check_pin_access(report, name, views):
    macro = views.lef()
    unit, die = outline_of(views)
    obs = macro["obs"]
    problems = []
    counts = {}
    longest = 0
    for pin in sorted(macro["pins"].values(), key=lambda pin: pin["name"]):
        if supply(pin):
            continue
        if pin["geometry"].polygons:
            problems.append("%s has POLYGON shapes, which this check does not read" % pin["name"])
            continue
        for layer, rects in sorted(pin["geometry"].rects.items()):
            counts[layer] = counts.get(layer, 0) + 1
            if layer in obs.polygons:
                problems.append("%s: %s has POLYGON obstructions, which this check does not read"
                                % (pin["name"], layer))
                continue
            for rect in rects:
                side, distance, path = pin_path(rect, die)
                longest = max(longest, distance)
                covered = sum(overlap_area(path, block) for block in obs.rects.get(layer, []))
                if covered:
                    problems.append("%s: %.4f um2 of its %s shape and its path to the %s edge lie under obstruction"
                                    % (pin["name"], covered / unit ** 2, layer, side))
    if not counts:
        problems.append("no signal pin has a shape")
    fail_some(report, name, problems)
    if not problems:
        report.ok(name, "%d signal pins (%s) clear of obstruction on their own layer over the shape and its path "
                  "to the outline, longest path from a shape to its edge %g um"
                  % (sum(counts.values()), ", ".join("%s %d" % item for item in sorted(counts.items())),
                     longest / unit))


def check_supply_pins(report, name, views):
    macro = views.lef()
    unit, die = outline_of(views)
    obs = macro["obs"]
    problems = []
    found = []
    for pin in sorted(macro["pins"].values(), key=lambda pin: pin["name"]):
        if not supply(pin):
            continue
        if pin["geometry"].polygons:
            problems.append("%s has POLYGON shapes, which this check does not read" % pin["name"])
            continue
        straps = {}
        for layer, rects in sorted(pin["geometry"].rects.items()):
            for rect in rects:
                covered = sum(overlap_area(rect, block) for block in obs.rects.get(layer, []))
                if covered or layer in obs.polygons:
                    problems.append("%s: %s shape (%g %g) (%g %g) lies under obstruction"
                                    % ((pin["name"], layer) + tuple(value / unit for value in rect)))
                if (rect[1] <= die[1] and rect[3] >= die[3]) or (rect[0] <= die[0] and rect[2] >= die[2]):
                    width = min(rect[2] - rect[0], rect[3] - rect[1])
                    straps.setdefault((layer, width), set()).add(rect)
        if not straps:
            problems.append("%s has no shape from edge to edge of the outline" % pin["name"])
        for (layer, width), rects in sorted(straps.items()):
            found.append("%s %d %s straps %g um wide" % (pin["name"], len(rects), layer, width / unit))
    if not found and not problems:
        problems.append("no POWER or GROUND pin")
    fail_some(report, name, problems)
    if not problems:
        report.ok(name, "%s, each across the whole outline, no shape under obstruction" % ", ".join(found))


def check_ports(report, name, views):
    netlist = views.get("netlist", read_netlist_ports, views.path("dpd.v"))
    lef = {pin: data["direction"].lower() for pin, data in views.lef()["pins"].items() if data["use"] == "SIGNAL"}
    sets = {"netlist": {pin: kind for pin, kind in netlist.items()}, "LEF": lef}
    for corner in CORNERS:
        liberty = views.liberty(corner)
        sets["%s Liberty" % corner] = {pin: group.attrs.get("direction") for pin, group in liberty["pins"].items()}
    problems = []
    names = list(sets)
    for other in names[1:]:
        missing = sorted(set(sets["netlist"]) - set(sets[other]))
        extra = sorted(set(sets[other]) - set(sets["netlist"]))
        turned = sorted(pin for pin in set(sets["netlist"]) & set(sets[other]) if sets["netlist"][pin] != sets[other][pin])
        if missing:
            problems.append("the %s lacks %s" % (other, bus_range(missing)))
        if extra:
            problems.append("the %s has %s, which the netlist lacks" % (other, bus_range(extra)))
        if turned:
            problems.append("the %s gives other directions for %s" % (other, bus_range(turned)))
    for problem in problems:
        report.fail(name, problem)
    if not problems:
        report.ok(name, "the netlist, the LEF and both Liberty models have the same %d signal ports" % len(netlist))


def check_arcs(report, name, views, corner):
    liberty = views.liberty(corner)
    facts = views.facts(corner)
    pins = liberty["pins"]
    clocks = {pin for pin, group in pins.items() if group.attrs.get("clock") == "true"}
    problems = []
    timed = 0
    exempted = {}
    for port in sorted(pins):
        if port in clocks:
            continue
        group = pins[port]
        arcs = arcs_of(group)
        if port in EXEMPT:
            reason = EXEMPT[port]
            fact = facts["ports"].get(port)
            if arcs:
                problems.append("%s is exempt but has %d arcs, so the exemption is stale" % (port, len(arcs)))
            elif fact is None:
                problems.append("%s is exempt but sign-off knows no such port" % port)
            elif reason == CONSTANT and not (port in facts["cases"] and fact["constant"]):
                problems.append("%s is exempt as constant, but func sets no case analysis on it" % port)
            elif reason == UNREAD and fact["meets"]:
                problems.append("%s is exempt as unread, but sign-off finds it drives %s" % (port, fact["meets"][0]))
            else:
                exempted.setdefault(reason, []).append(port)
            continue
        direction = group.attrs.get("direction")
        delays = facts["input_delay" if direction == "input" else "output_delay"].get(port)
        if not delays:
            problems.append("%s has no %s delay in func, so its clock is unknown" % (port, direction))
            continue
        clock = delays.get("max", delays.get("min"))[0]
        found = {(related, kind) for related, kind, _ in arcs}
        if direction == "input":
            needed = [("setup_rising", "recovery_rising")]
            if port not in facts["hold_cut"]:
                needed.append(("hold_rising", "removal_rising"))
        else:
            needed = [("rising_edge",)]
        for kinds in needed:
            if not any((clock, kind) in found for kind in kinds):
                problems.append("%s lacks a %s arc from %s" % (port, " or ".join(kinds), clock))
        timed += 1
    missing = sorted(set(EXEMPT) - set(pins))
    if missing:
        problems.append("exempt ports not in the model: %s" % bus_range(missing))
    for problem in problems:
        report.fail(name, problem)
    if not problems:
        report.ok(name, "%d signal ports have their arcs to clk or pclk, %d exempt" %
                  (timed, sum(len(ports) for ports in exempted.values())))
    for reason, ports in exempted.items():
        report.note("exempt %s: %s" % (bus_range(ports), reason))
    scan = sorted(port for port in pins if port.startswith("scan_") and port not in EXEMPT)
    if scan:
        report.note("%s: timed in func (the chains' first and last flip-flops), so not exempt" % bus_range(scan))
    resets = sorted(port for port in facts["hold_cut"] if port in pins)
    if resets:
        report.note("%s: setup_rising only, which holds the recovery check of the reset synchronisers. The model "
                    "writer files every late check, recovery included, as setup_rising and every early one as "
                    "hold_rising, and func cuts hold from these ports (set_false_path -hold), so the model has no "
                    "hold or removal arc for them" % ", ".join(resets))


def model_value(liberty, pin, kind, clock, variables, pick):
    values = []
    for related, timing_type, timing in arcs_of(liberty["pins"][pin]):
        if related != clock or timing_type != kind:
            continue
        for table in timing.groups:
            if table.kind in ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall"):
                values.append(lookup(liberty, table, variables))
    if not values:
        raise ParseError("%s has no %s arc from %s" % (pin, kind, clock))
    return pick(values)


def check_figures(report, name, views, corner):
    liberty = views.liberty(corner)
    facts = views.facts(corner)
    library = liberty["library"]

    # Match the model to the corner
    match = re.match(r"^\w+?_(\d+)p(\d+)V_(m?)(\d+)C$", CORNERS[corner])
    voltage = float("%s.%s" % match.group(1, 2))
    temperature = float(match.group(4)) * (-1 if match.group(3) else 1)
    nominal = (float(library.attrs.get("nom_voltage", "nan")), float(library.attrs.get("nom_temperature", "nan")))
    if nominal != (voltage, temperature):
        report.fail(name, "the model is at %g V, %g C, but sign-off's %s is at %g V, %g C"
                    % (nominal + (CORNERS[corner], voltage, temperature)))
        return
    if library.attrs.get("time_unit") != "1ns":
        raise ParseError("time_unit %s, expected 1ns" % library.attrs.get("time_unit"))
    capacitance_unit = library.complex.get("capacitive_load_unit", [["1", "pf"]])[0]
    femtofarads = float(capacitance_unit[0]) * {"pf": 1000.0, "ff": 1.0}[capacitance_unit[1].lower()]

    # Sign-off terms of clk
    clock = "clk"
    period = facts["clocks"][clock]
    setup_margin = facts["uncertainty"][(clock, "setup")]
    hold_margin = facts["uncertainty"][(clock, "hold")]
    reference_pin, latency = facts["reference"][clock]
    slew = facts["clock_slew"][clock]
    derate = max(facts["derate"]["late"] - 1.0, 1.0 - facts["derate"]["early"])
    variables = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew}
    report.note("%s: clk %.3f ns, uncertainty %.2f/%.2f ns, reference %s at %.3f ns, clk slew %.4f ns, derate %g%%"
                % (corner, period, setup_margin, hold_margin, reference_pin, latency, slew, derate * 100))

    def compare(label, ports, kind, implied, pick):
        rows = []
        for port in ports:
            delays = facts["input_delay" if "setup" in kind or "hold" in kind else "output_delay"][port]
            for side in delays.values():
                if side[2] != reference_pin:
                    raise ParseError("%s counts from %s, not from the reference %s" % (port, side[2], reference_pin))
            model = model_value(liberty, port, kind, clock, dict(variables, total_output_net_capacitance=
                                                                 facts["load"].get(port, 0.0) / femtofarads), pick)
            signoff = implied(port, delays)
            tolerance = derate * (abs(model) + 2 * latency) + INTERPOLATION_NS
            rows.append((signoff - model, tolerance, port, model, signoff))
        if not rows:
            report.fail(name, "%s: sign-off has no path that starts or ends at these ports" % label)
            return
        worst = max(rows, key=lambda row: abs(row[0]) - row[1])
        outside = [row for row in rows if abs(row[0]) > row[1]]
        models = [row[3] for row in rows]
        signoffs = [row[4] for row in rows]
        text = ("%s, %d port%s: model %.3f to %.3f ns, sign-off %.3f to %.3f ns, worst %s %+.3f ns against %.3f ns"
                % (label, len(rows), "" if len(rows) == 1 else "s", min(models), max(models), min(signoffs),
                   max(signoffs), worst[2], worst[0], worst[1]))
        if outside:
            report.fail(name, text + "; outside: " + bus_range([row[2] for row in outside]))
        else:
            report.ok(name, text)

    def exact(table, ports):
        return sorted(port for port in ports if port in table)

    data_ports = sorted(port for port in liberty["pins"] if port.startswith("in_data["))
    dac_ports = sorted(port for port in liberty["pins"] if port.startswith("dac_data["))
    setup_ports = exact(facts["setup"], data_ports)
    hold_ports = exact(facts["hold"], data_ports)
    others = sorted(set(data_ports) - set(setup_ports))
    if others:
        starts = {facts["worst_start"].get(facts["hold"][port][1], "no setup path") if port in facts["hold"]
                  else "no hold path" for port in others}
        report.note("in_data setup is exact for %s only. Sign-off keeps the worst path of each endpoint, and the "
                    "registers of the other bits have their worst setup path from %s"
                    % (bus_range(setup_ports), ", ".join(sorted(starts))))

    def input_setup(port, delays):
        return period - setup_margin - delays["max"][1] - latency - facts["setup"][port][0]

    def input_hold(port, delays):
        return delays["min"][1] + latency - hold_margin - facts["hold"][port][0]

    def output_late(port, delays):
        return period - setup_margin - delays["max"][1] + latency - facts["output_setup"][port][0]

    def output_early(port, delays):
        return facts["output_hold"][port][0] + latency - delays["min"][1] + hold_margin

    # Where no in_data bit has its own worst setup path, in_valid (same budget and edge) stands in
    if setup_ports:
        compare("in_data setup", setup_ports, "setup_rising", input_setup, max)
    else:
        report.note("in_data setup: no bit has its own worst path in sign-off, so in_valid is compared instead")
        compare("in_valid setup", exact(facts["setup"], ["in_valid"]), "setup_rising", input_setup, max)
    compare("in_data hold", hold_ports, "hold_rising", input_hold, max)
    compare("dac_sync setup", exact(facts["setup"], ["dac_sync"]), "setup_rising", input_setup, max)
    compare("dac_sync hold", exact(facts["hold"], ["dac_sync"]), "hold_rising", input_hold, max)
    compare("dac_data clock-to-output", exact(facts["output_setup"], dac_ports), "rising_edge", output_late, max)
    compare("dac_data earliest output", exact(facts["output_hold"], dac_ports), "rising_edge", output_early, min)


TOLERANCE_TEXT = (
    "Sign-off figures are implied from its slack with the budget counted from the reference register, for example "
    "setup = period - uncertainty - input delay - reference latency - slack. Sign-off derates every cell and net "
    "by 5% and drives the inputs, the model has neither, so the two may differ by 5% of the delays on both sides "
    "of a check: 0.05 x (|model figure| + 2 x reference latency), plus 0.02 ns for the table lookup at the "
    "clock pin's slew.")


def run_checks(views, report, layout_only=False):
    guarded(report, "views", check_files, views)
    if not layout_only:
        guarded(report, "facts", check_facts, views)
    guarded(report, "outline", check_outline, views)
    guarded(report, "origin", check_origin, views)
    guarded(report, "pins", check_pins, views)
    guarded(report, "obstructions", check_obstructions, views)
    guarded(report, "pin access", check_pin_access, views)
    guarded(report, "supply pins", check_supply_pins, views)
    guarded(report, "ports", check_ports, views)
    if layout_only:
        report.note("facts, arcs and figures not run: they need sign-off's timing of this layout, "
                    "and the own checks run them after sign-off")
        return report
    for corner in CORNERS:
        guarded(report, "arcs %s" % corner, check_arcs, views, corner)
    report.note(TOLERANCE_TEXT)
    for corner in CORNERS:
        guarded(report, "figures %s" % corner, check_figures, views, corner)
    return report


# Bad copies for the self-test

def block_span(text, start):
    depth = 0
    index = text.index("{", start)
    while True:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
        index += 1


def move_pin(text, pin="dac_sync"):
    start = text.index("  PIN %s\n" % pin)
    end = text.index("  END %s\n" % pin, start)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY", text)
    width = float(size.group(1))
    body = text[start:end]

    def mirror(match):
        x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
        return "RECT  %g %g %g %g ;" % (width - x1, y0, width - x0, y1)

    moved = re.sub(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;", mirror, body)
    if moved == body:
        raise ParseError("no RECT in PIN %s" % pin)
    return text[:start] + moved + text[end:], "%s mirrored to the opposite edge" % pin


def add_obstruction(text, layer, rect):
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    shape = "\n    LAYER %s ;\n     RECT  %s ;" % (layer, " ".join("%g" % value for value in rect))
    return text[:end] + shape + text[end:]


def add_chip_obstruction(text):
    height = float(re.search(r"SIZE\s+[\d.]+\s+BY\s+([\d.]+)", text).group(1))
    return add_obstruction(text, "TopMetal2", (100, 0, 110, height)), "a TopMetal2 strap 10 um wide in the OBS"


def pin_shapes(text, pin):
    start = text.index("  PIN %s\n" % pin)
    end = text.index("  END %s\n" % pin, start)
    shapes = []
    layer = None
    for line in text[start:end].splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and words[-1] == ";" and len(words) == 3:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            shapes.append((layer, tuple(float(value) for value in words[1:5])))
    if not shapes:
        raise ParseError("no RECT in PIN %s" % pin)
    return shapes


def cover_pin(text, pin="dac_sync"):
    layer, rect = pin_shapes(text, pin)[0]
    return add_obstruction(text, layer, rect), "an obstruction over the %s shape of %s" % (layer, pin)


def cover_strap(text, pin="VDD"):
    layer, rect = max(pin_shapes(text, pin), key=lambda shape: shape[1][3] - shape[1][1])
    return (add_obstruction(text, layer, rect),
            "an obstruction over the %s strap of %s at x %g to %g um" % (layer, pin, rect[0], rect[2]))


def remove_obstruction(text, layer="Metal3"):
    start = text.index("\n  OBS\n")
    end = text.index("\n  END\n", start)
    rects = []
    current = None
    for match in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;\n?",
                             text[start:end]):
        if match.group(1):
            current = match.group(1)
        elif current == layer:
            x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
            rects.append(((x1 - x0) * (y1 - y0), start + match.start(), start + match.end()))
    if not rects:
        raise ParseError("no %s obstruction" % layer)
    area, first, last = max(rects)
    line_start = text.rindex("\n", 0, first) + 1
    return text[:line_start] + text[last:], "the largest %s obstruction (%.0f um2) removed" % (layer, area)


def remove_arc(text, pin="in_valid", kind="hold_rising"):
    start = text.index('pin("%s")' % pin)
    _, pin_end = block_span(text, start)
    position = start
    while True:
        timing = text.index("timing()", position, pin_end)
        timing_start, timing_end = block_span(text, timing)
        if re.search(r"timing_type\s*:\s*%s\s*;" % kind, text[timing_start:timing_end]):
            line_start = text.rindex("\n", 0, timing_start) + 1
            return text[:line_start] + text[timing_end:].lstrip(" ").lstrip("\n"), "%s of %s removed" % (kind, pin)
        position = timing_end


def shift_outputs(text, prefix="dac_data[", shift=0.5):
    pieces = []
    position = 0
    count = 0
    for match in re.finditer(r'pin\("%s\d+\]"\)' % re.escape(prefix), text):
        if match.start() < position:
            continue
        pin_start, pin_end = block_span(text, match.start())
        body = text[pin_start:pin_end]
        result = []
        cursor = 0
        for table in re.finditer(r"cell_(?:rise|fall)\s*\(", body):
            table_start, table_end = block_span(body, table.start())
            values = re.search(r"values\s*\((.*?)\)\s*;", body[table_start:table_end], re.S)
            inner_start = table_start + values.start(1)
            inner_end = table_start + values.end(1)
            shifted = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                             lambda number: "%.6g" % (float(number.group(0)) + shift), body[inner_start:inner_end])
            result.append(body[cursor:inner_start] + shifted)
            cursor = inner_end
            count += 1
        result.append(body[cursor:])
        pieces.append(text[position:pin_start] + "".join(result))
        position = pin_end
    pieces.append(text[position:])
    if count == 0:
        raise ParseError("no cell_rise or cell_fall table under %s*" % prefix)
    return "".join(pieces), "%d clock-to-output tables of %s*] shifted by %+g ns" % (count, prefix, shift)


CACHE_KEYS = {"dpd.lef": "lef", "dpd_slow.lib": "lib_slow", "dpd_fast.lib": "lib_fast"}

# A pin moved to the other edge also lies under that edge's obstruction and
# leaves its old opening bare, so three checks must fail on that copy.
BAD_COPIES = [
    ("pin edge", "dpd.lef", move_pin, ["pins", "pin access", "obstructions"]),
    ("TopMetal2 obstruction", "dpd.lef", add_chip_obstruction, ["obstructions"]),
    ("hole in obstruction", "dpd.lef", remove_obstruction, ["obstructions"]),
    ("pin covered", "dpd.lef", cover_pin, ["pin access"]),
    ("strap covered", "dpd.lef", cover_strap, ["supply pins"]),
    ("arc removed", "dpd_slow.lib", remove_arc, ["arcs slow"]),
    ("clock-to-output shifted", "dpd_slow.lib", shift_outputs, ["figures slow"]),
]
LAYOUT_FILES = ["dpd.lef"]


def self_test(arguments):
    print("self-test: the real views", flush=True)
    good_views = Views(arguments.views, arguments.def_path, arguments.signoff, arguments.tech)
    good = run_checks(good_views, Report(), arguments.layout_only)
    passed = not good.failures
    print("%s self-test good views: %s" % ("ok" if passed else "FAIL",
                                           "every check passes" if passed else
                                           "failing: " + ", ".join(sorted(good.failures))), flush=True)
    with tempfile.TemporaryDirectory(prefix="check_views_") as folder:
        for label, target, mutate, checks in BAD_COPIES:
            if arguments.layout_only and target not in LAYOUT_FILES:
                print("   self-test %s not run: it needs sign-off's timing" % label, flush=True)
                continue
            copy = os.path.join(folder, label.replace(" ", "_"))
            os.mkdir(copy)
            for file in os.listdir(arguments.views):
                if file != target:
                    os.symlink(os.path.abspath(os.path.join(arguments.views, file)), os.path.join(copy, file))
            try:
                with open(os.path.join(arguments.views, target)) as source:
                    text, change = mutate(source.read())
            except (OSError, ValueError, ParseError) as error:
                print("FAIL self-test %s: cannot build the bad copy: %s" % (label, error), flush=True)
                passed = False
                continue
            with open(os.path.join(copy, target), "w") as sink:
                sink.write(text)
            bad_views = Views(copy, arguments.def_path, arguments.signoff, arguments.tech)
            bad_views.cache = {key: value for key, value in good_views.cache.items() if key != CACHE_KEYS[target]}
            bad = run_checks(bad_views, Report(quiet=True), arguments.layout_only)
            new = {check: [message for message in bad.failures.get(check, [])
                           if message not in good.failures.get(check, [])] for check in checks}
            silent = [check for check in checks if not new[check]]
            elsewhere = sorted(name for name in bad.failures
                               if name not in checks and bad.failures[name] != good.failures.get(name))
            if not silent and not elsewhere:
                for check in checks:
                    print("ok self-test %s (%s): %s fails with '%s'" % (label, change, check, new[check][0]),
                          flush=True)
            else:
                passed = False
                why = ("%s does not fail anew" % ", ".join(silent) if silent
                       else "other checks changed: %s" % ", ".join(elsewhere))
                print("FAIL self-test %s (%s): %s" % (label, change, why), flush=True)
    print("self-test: %s" % ("passed" if passed else "failed"), flush=True)
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of dpd against its layout and sign-off.")
    parser.add_argument("--views", default="build/flow/views", help="folder of the hand-off views")
    parser.add_argument("--def", dest="def_path", default="build/flow/final.def", help="final DEF of the block")
    parser.add_argument("--signoff", default="build/signoff/dpd",
                        help="sign-off output folder, with report.json and timing/")
    parser.add_argument("--tech", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2",
                                                       "lef", "sg13g2_tech.lef"),
                        help="technology LEF, for each layer's minimum spacing")
    parser.add_argument("--self-test", action="store_true", help="also show that each check fails on a bad copy")
    parser.add_argument("--layout-only", action="store_true",
                        help="leave out the checks against sign-off, for use before it has run")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments)
    report = run_checks(Views(arguments.views, arguments.def_path, arguments.signoff, arguments.tech), Report(),
                        arguments.layout_only)
    failed = sorted(report.failures)
    print("check_views: %s" % ("every check passed" if not failed else "failed: " + ", ".join(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
