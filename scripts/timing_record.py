#!/usr/bin/env python3
# Timing excerpt for a run record

import argparse
import json
import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

MODES = ("func", "shift")
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
SIDES = {"max": ("setup", SETUP_CORNER, "setup.rpt"), "min": ("hold", HOLD_CORNER, "hold.rpt")}

# Path groups that each report must hold. The delay limits on the crossings have no hold side,
# and shift mode has no loop group and times its resets under those limits.
PATH_GROUPS = {
    ("func", "max"): ("clk", "pclk", "iir_loop", "asynchronous", "path delay"),
    ("func", "min"): ("clk", "pclk", "iir_loop", "asynchronous"),
    ("shift", "max"): ("clk", "pclk", "path delay"),
    ("shift", "min"): ("clk", "pclk"),
}

PORT_GROUPS = (
    ("in_data, in_valid", "input", ("in_data", "in_valid")),
    ("dac_sync", "input", ("dac_sync",)),
    ("dac_data, dac_valid", "output", ("dac_data", "dac_valid")),
    ("APB inputs", "input", ("psel", "penable", "pwrite", "paddr", "pwdata")),
    ("APB outputs", "output", ("prdata", "pready", "pslverr")),
)

SLACK_KINDS = {
    "max": ("setup", "recovery", "output setup"),
    "min": ("hold", "removal", "output hold"),
}
PROPAGATING_ROLES = {
    "combinational", "Reg Clk to Q", "Reg Set/Clr", "Latch D to Q", "Latch En to Q",
    "tristate enable", "tristate disable",
}
CHECK_ROLES = {
    "setup", "hold", "recovery", "removal", "width", "period", "skew", "nochange",
    "latch setup", "latch hold", "clock gating setup", "clock gating hold",
    "non-seq setup", "non-seq hold", "data check setup", "data check hold",
}

SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=#]|\S")


class RecordError(Exception):
    pass


def progress(text):
    print(f"timing_record: {text}", file=sys.stderr, flush=True)


def base_name(port):
    return port.split("[", 1)[0]


def literal(text):
    return f"``{text}``"


def read_paths(path, side):
    """Return the paths of an OpenSTA path report in file order."""
    if not path.is_file():
        raise RecordError(f"{path}: report missing")
    paths = []
    current = None

    def close(number):
        if current is None:
            return
        for key in ("start", "end", "group", "type", "slack"):
            if key not in current:
                raise RecordError(f"{path}:{current['line']}: path has no {key} before line {number}")
        if current["type"] != side:
            raise RecordError(f"{path}:{current['line']}: path type {current['type']}, expected {side}")
        paths.append(current)

    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint:"):
            close(number)
            words = line.split()
            if len(words) < 2:
                raise RecordError(f"{path}:{number}: cannot parse '{line}'")
            current = {"start": words[1], "line": number}
        elif current is None:
            if line.strip() and not line.startswith(("[WARNING", "[INFO")):
                raise RecordError(f"{path}:{number}: cannot parse '{line}'")
        elif line.startswith("Endpoint:"):
            words = line.split()
            if len(words) < 2:
                raise RecordError(f"{path}:{number}: cannot parse '{line}'")
            current["end"] = words[1]
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif "slack (" in line:
            match = SLACK_LINE.match(line)
            if not match:
                raise RecordError(f"{path}:{number}: cannot parse '{line.strip()}'")
            current["slack"] = float(match.group(1))
    close(len(lines) + 1)
    if not paths:
        raise RecordError(f"{path}: no paths")
    return paths


def worst_paths(path, side, expected):
    """Return the first path of each group, after checking that none of its group is worse."""
    paths = read_paths(path, side)
    first = {}
    for found in paths:
        group = found["group"]
        if group not in first:
            first[group] = found
        elif found["slack"] < first[group]["slack"]:
            raise RecordError(
                f"{path}:{found['line']}: group {group} has a path at {found['slack']:.4f} ns, "
                f"worse than its first path at {first[group]['slack']:.4f} ns")
    missing = [group for group in expected if group not in first]
    if missing:
        raise RecordError(f"{path}: path group {', '.join(missing)} missing")
    return first


def read_facts(path):
    """Return the slack, port, cell and arc facts of a sign-off sta.tsv."""
    if not path.is_file():
        raise RecordError(f"{path}: facts missing")
    facts = {"slack": {"max": {}, "min": {}}, "worst": {}, "ports": {}, "masters": {}, "arcs": {}}
    ended = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            record = fields[0]
            where = f"{path}:{number}"
            if ended:
                raise RecordError(f"{where}: line after the end record")
            if record == "slack":
                read_slack(fields, facts, where)
            elif record == "worst":
                if len(fields) != 3 or fields[1] not in ("max", "min"):
                    raise RecordError(f"{where}: cannot parse worst line")
                facts["worst"][fields[1]] = number_field(fields[2], where)
            elif record == "port":
                if len(fields) < 6 or fields[2] not in ("input", "output", "tristate", "bidirect"):
                    raise RecordError(f"{where}: cannot parse port line")
                facts["ports"][fields[1]] = fields[2]
            elif record == "cell":
                if len(fields) < 3:
                    raise RecordError(f"{where}: cannot parse cell line")
                for instance in fields[3:]:
                    facts["masters"][instance] = fields[1]
            elif record == "cell_arc":
                if len(fields) != 6:
                    raise RecordError(f"{where}: cannot parse cell_arc line")
                master, role, source, target = fields[1:5]
                if role not in PROPAGATING_ROLES and role not in CHECK_ROLES:
                    raise RecordError(f"{where}: unknown arc role '{role}'")
                if role in PROPAGATING_ROLES:
                    facts["arcs"].setdefault(master, {}).setdefault(source, set()).add(target)
                else:
                    facts["arcs"].setdefault(master, {})
            elif record == "no_view":
                raise RecordError(f"{where}: cell {fields[1:]} has no timing view, so port cones are unknown")
            elif record == "end":
                ended = True
    if not ended:
        raise RecordError(f"{path}: no end record, the timing run did not finish")
    for side in ("max", "min"):
        if side not in facts["worst"] or not facts["slack"][side]:
            raise RecordError(f"{path}: no {side} slacks")
    return facts


def number_field(text, where):
    try:
        return float(text)
    except ValueError:
        raise RecordError(f"{where}: cannot parse '{text}' as a number") from None


def read_slack(fields, facts, where):
    if len(fields) != 7:
        raise RecordError(f"{where}: cannot parse slack line, {len(fields)} fields instead of 7")
    _, side, kind, flag, figure, end, start = fields
    if side not in SLACK_KINDS or kind not in SLACK_KINDS[side] or flag not in ("0", "1") or not end or not start:
        raise RecordError(f"{where}: cannot parse slack line '{chr(9).join(fields)}'")
    if (flag == "1") != kind.startswith("output"):
        raise RecordError(f"{where}: port flag {flag} does not fit a {kind} check")
    facts["slack"][side].setdefault(end, []).append((number_field(figure, where), start, kind.split()[-1]))


def precise(found, ends):
    """Return the slack of a reported path to six places from its sta.tsv line, or as reported."""
    for pin, lines in ends.items():
        if pin != found["end"] and not pin.startswith(found["end"] + "/"):
            continue
        for figure, start, _ in lines:
            if (start == found["start"] or start.startswith(found["start"] + "/")) \
                    and abs(figure - found["slack"]) <= 0.00005:
                return figure
    return found["slack"]


def read_audit(path):
    """Return the path groups that the audit found from each port, as (side, role, launch, capture) rows."""
    if not path.is_file():
        raise RecordError(f"{path}: audit facts missing")
    rows = {}
    ended = False
    with path.open() as lines:
        for number, line in enumerate(lines, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("after-port", "after-hold"):
                if len(fields) != 6 or fields[3] not in ("clocked", "bounded"):
                    raise RecordError(f"{path}:{number}: cannot parse {fields[0]} line")
                side = "max" if fields[0] == "after-port" else "min"
                rows.setdefault((fields[1], side), []).append(tuple(fields[3:]))
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise RecordError(f"{path}: no end record, the audit did not finish")
    return rows


def read_group_paths(path):
    """Return the filters of each group_path in an SDC, as {option: [(kind, name)]}."""
    if not path.is_file():
        raise RecordError(f"{path}: constraints missing")
    commands = re.sub(r"\\\n", " ", path.read_text()).splitlines()
    groups = []
    for command in commands:
        if not command.startswith("group_path"):
            continue
        filters = {}
        parts = re.split(r"\s-(\w+)", command)
        for option, argument in zip(parts[1::2], parts[2::2]):
            if option in ("name", "comment"):
                continue
            objects = re.findall(r"get_(pins|ports|cells|clocks|nets)\s+(?:-\w+\s+)*\{([^}]*)\}", argument)
            if not objects:
                raise RecordError(f"{path}: cannot parse group_path option -{option} in '{command[:80]}'")
            filters[option] = [(kind, name) for kind, names in objects for name in names.split()]
        groups.append(filters)
    return groups


def may_hold(filters, launch, capture, ports, ends, passed):
    """Tell whether a group_path can take a path from the ports, through the passed pins, to the ends."""
    instances = {pin.rsplit("/", 1)[0] for pin in passed if "/" in pin}
    for option, objects in filters.items():
        if option.endswith("from"):
            hit = any(kind == "ports" and name in ports or kind == "clocks" and name == launch
                      for kind, name in objects)
        elif option.endswith("to"):
            hit = any(kind in ("pins", "ports") and name in ends or kind == "clocks" and name == capture
                      or kind == "cells" and name in {end.rsplit("/", 1)[0] for end in ends}
                      for kind, name in objects)
        elif option.endswith("through"):
            hit = any(kind in ("pins", "ports") and name in passed or kind == "cells" and name in instances
                      or kind == "nets" for kind, name in objects)
        else:
            hit = True
        if not hit:
            return False
    return True


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def read_netlist(path):
    """Return the top module's instances with their pin nets, its ports and its net aliases."""
    if not path.is_file():
        raise RecordError(f"{path}: netlist missing")
    words = tokens(path.read_text())
    position = 0

    def fail(text):
        raise RecordError(f"{path}: {text} near token {position} ('{' '.join(words[position:position + 6])}')")

    def take(expected=None):
        nonlocal position
        if position >= len(words):
            fail("unexpected end")
        word = words[position]
        if expected is not None and word != expected:
            fail(f"expected '{expected}'")
        position += 1
        return word

    def name(word):
        return word[1:] if word.startswith("\\") else word

    def reference():
        """Return the bit nets of one connection, most significant first, with None for a constant."""
        word = take()
        if word == "{":
            bits = reference()
            while take() == ",":
                bits.extend(reference())
            if words[position - 1] != "}":
                fail("expected ',' or '}'")
            return bits
        if re.match(r"\d+'", word) or word.isdigit():
            return [None]
        if not re.match(r"\\|[A-Za-z_]", word):
            fail(f"cannot parse net '{word}'")
        net = name(word)
        if position < len(words) and words[position] == "[":
            take("[")
            high = take()
            if words[position] == ":":
                fail("part selects are not handled")
            take("]")
            return [f"{net}[{high}]"]
        if net in buses:
            fail(f"whole-bus connection of {net} is not handled")
        return [net]

    module = None
    ports = {}
    buses = set()
    instances = {}
    aliases = []
    while position < len(words):
        word = take()
        if word == "module":
            if module is not None:
                fail("more than one module")
            module = take()
            while take() != ";":
                pass
        elif word in ("input", "output", "inout", "wire"):
            width = None
            if words[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                net = name(take())
                if width:
                    buses.add(net)
                if word != "wire":
                    if width:
                        step = 1 if width[1] >= width[0] else -1
                        for index in range(width[0], width[1] + step, step):
                            ports[f"{net}[{index}]"] = word
                    else:
                        ports[net] = word
                if take() == ";":
                    break
        elif word == "assign":
            left = reference()
            take("=")
            right = reference()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            aliases.extend((one, other) for one, other in zip(left, right) if one and other)
        elif word == "endmodule":
            pass
        else:
            master = word
            if words[position] == "#":
                fail("parameterised instances are not handled")
            instance = name(take())
            take("(")
            pins = {}
            while words[position] != ")":
                take(".")
                pin = take()
                take("(")
                bits = [] if words[position] == ")" else reference()
                take(")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                if words[position] == ",":
                    take(",")
            take(")")
            take(";")
            if instance in instances:
                fail(f"instance {instance} appears twice")
            instances[instance] = (master, pins)
    if module is None:
        raise RecordError(f"{path}: no module")
    return {"module": module, "ports": ports, "instances": instances, "aliases": aliases}


class Connectivity:
    """Loads of each net, with the timing arcs that carry a path onward."""

    def __init__(self, netlist, facts, where):
        self.arcs = facts["arcs"]
        self.root = {}
        for one, other in netlist["aliases"]:
            one, other = self.find(one), self.find(other)
            if one != other:
                self.root[one] = other
        self.loads = {}
        self.pin_net = {}
        for instance, (master, pins) in netlist["instances"].items():
            known = facts["masters"].get(instance)
            if known is None:
                raise RecordError(f"{where}: netlist instance {instance} is not in the timing facts")
            if known != master:
                raise RecordError(f"{where}: {instance} is {master} in the netlist and {known} in the timing facts")
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.find(net)
                self.pin_net[(instance, pin)] = net
                self.loads.setdefault(net, []).append((instance, master, pin))
        self.instances = netlist["instances"]
        for instance, master in facts["masters"].items():
            if self.arcs.get(master) and instance not in self.instances:
                raise RecordError(f"{where}: timed instance {instance} is not in the netlist")
        if set(netlist["ports"]) != set(facts["ports"]):
            different = sorted(set(netlist["ports"]) ^ set(facts["ports"]))
            raise RecordError(f"{where}: netlist and timing facts disagree on ports {', '.join(different[:4])}")
        self.ports = netlist["ports"]
        self.port_nets = {}
        for port, direction in self.ports.items():
            self.port_nets.setdefault(self.find(port), []).append((port, direction))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def reach(self, starts):
        """Return every pin and output port that a path from the start ports can pass or end on."""
        waiting = [self.find(port) for port in starts]
        seen = set()
        reached = set()
        while waiting:
            net = waiting.pop()
            if net in seen:
                continue
            seen.add(net)
            for port, direction in self.port_nets.get(net, ()):
                if direction != "input":
                    reached.add(port)
            for instance, master, pin in self.loads.get(net, ()):
                reached.add(f"{instance}/{pin}")
                for target in self.arcs.get(master, {}).get(pin, ()):
                    onward = self.pin_net.get((instance, target))
                    if onward is not None:
                        waiting.append(onward)
        return reached


def port_margin(label, direction, names, facts, connectivity, side, grouping):
    """Return the worst slack of a port group, its port, its other end and how it was found."""
    members = [port for port, way in facts["ports"].items() if base_name(port) in names and way == direction]
    if not members:
        raise RecordError(f"port group {label} missing from the timing facts")
    ends = facts["slack"][side]
    result = {"members": len(members), "bound": None, "method": "endpoint", "untimed": []}
    if direction == "output":
        timed = [(figure, port, start) for port in members for figure, start, _ in ends.get(port, ())]
        if not timed:
            raise RecordError(f"port group {label} has no timed {SIDES[side][0]} path")
        figure, port, other = min(timed)
        result.update(slack=figure, port=port, other=other, exact=True,
                      untimed=[port for port in members if port not in ends])
        return result

    # Collect every endpoint line in the cone
    timed = {}
    passed = set()
    cones = {}
    untimed = []
    for port in members:
        reached = cones[port] = connectivity.reach([port])
        passed |= reached
        ends_reached = [end for end in reached if end in ends]
        if not ends_reached:
            untimed.append(port)
        for end in ends_reached:
            for figure, start, kind in ends[end]:
                timed[(end, start)] = (figure, end, start, kind)
    if not timed:
        raise RecordError(f"port group {label} reaches no timed {SIDES[side][0]} endpoint")
    result["untimed"] = untimed
    member_set = set(members)

    # Check the trace against the lines that start at the ports
    for end, lines in ends.items():
        for _, start, _ in lines:
            if start in member_set and end not in cones[start]:
                raise RecordError(f"the traced cone of {start} misses {end}, which sta.tsv reaches from it")
    own = [entry for entry in timed.values() if entry[2] in member_set]
    lowest = min(timed.values())
    if not own:
        result.update(slack=None, port=None, other=None, exact=False, bound=lowest)
        return result
    figure, end, port, _ = min(own)
    result.update(slack=figure, port=port, other=end, exact=figure <= lowest[0], bound=lowest, method="cone")
    if result["exact"] or grouping is None:
        return result

    # Fall back on the path group that holds every path from the ports
    rows = [grouping["rows"].get((member, side), []) for member in members]
    if any(len(found) > 1 for found in rows):
        return result
    rows = [found[0] for found in rows if found]
    if not rows or any(row[0] != "clocked" for row in rows) or len({row[2] for row in rows}) != 1:
        return result
    capture = rows[0][2]
    if any(entry[3] not in ("setup", "hold") for entry in timed.values()):
        return result
    endpoints = {entry[1] for entry in timed.values()}
    for filters in grouping["groups"]:
        if any(may_hold(filters, row[1], capture, member_set, endpoints, passed) for row in rows):
            return result
    worst = grouping["first"].get(capture)
    if worst is None or worst["start"] not in member_set or abs(worst["slack"] - figure) > 0.00006:
        return result
    if not end.startswith(worst["end"] + "/") and end != worst["end"]:
        return result
    result.update(exact=True, method="group", group=capture)
    return result


def table(headings, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headings, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def record(timing, netlist_path, report_path, run, commit):
    """Return the reStructuredText excerpt for one sign-off timing folder."""
    if not timing.is_dir():
        raise RecordError(f"{timing}: timing folder missing")
    for mode in MODES:
        for corner in (SETUP_CORNER, HOLD_CORNER):
            if not (timing / mode / corner).is_dir():
                raise RecordError(f"{timing / mode / corner}: corner folder missing")
    if not report_path.is_file():
        raise RecordError(f"{report_path}: sign-off report missing")
    try:
        report = json.loads(report_path.read_text())
        verdict = report["verdict"]
        figures = report["figures"]
    except (ValueError, KeyError) as error:
        raise RecordError(f"{report_path}: cannot read the verdict and figures ({error})") from None

    # Read worst paths by group
    path_rows = []
    facts = {}
    firsts = {}
    for mode in MODES:
        for side, (check, corner, report_name) in SIDES.items():
            folder = timing / mode / corner
            progress(f"reading {mode} {corner} {report_name}")
            first = worst_paths(folder / report_name, side, PATH_GROUPS[(mode, side)])
            firsts[(mode, side)] = first
            progress(f"reading {mode} {corner} sta.tsv")
            facts[(mode, corner)] = read_facts(folder / "sta.tsv")
            worst = facts[(mode, corner)]["worst"][side]

            # Check the reports against the facts and the sign-off figures
            lowest = min(found["slack"] for found in first.values())
            if abs(lowest - worst) > 0.00006:
                raise RecordError(f"{folder}: worst {check} path in {report_name} is {lowest:.4f} ns, "
                                  f"sta.tsv gives {worst:.6f} ns")
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                raise RecordError(f"{report_path}: figure {key} missing")
            if abs(figures[key] - worst) > 0.0000015:
                raise RecordError(f"{report_path}: {key} is {figures[key]} ns, sta.tsv gives {worst:.6f} ns")

            ordered = list(PATH_GROUPS[(mode, side)]) + sorted(set(first) - set(PATH_GROUPS[(mode, side)]))
            for group in ordered:
                found = first[group]
                figure = precise(found, facts[(mode, corner)]["slack"][side])
                path_rows.append((mode, f"{check}, {corner.split('_')[0]}", group, literal(found["start"]),
                                  literal(found["end"]), f"{figure:.3f}"))

    # Read the audit's path groups per port
    folder = timing / "func" / SETUP_CORNER
    progress(f"reading func {SETUP_CORNER} audit.tsv and effective.sdc")
    grouping = {"rows": read_audit(folder / "audit.tsv"), "groups": read_group_paths(folder / "effective.sdc"),
                "first": firsts[("func", "max")]}

    # Trace the port cones in the gate netlist
    # The audit runs at the slow corner alone, so hold figures rest on the cone.
    progress(f"reading {netlist_path}")
    netlist = read_netlist(netlist_path)
    margins = []
    for side, (check, corner, _) in SIDES.items():
        progress(f"tracing port groups for func {check} at {corner}")
        connectivity = Connectivity(netlist, facts[("func", corner)], f"{netlist_path} against func {corner}")
        for label, direction, names in PORT_GROUPS:
            margin = port_margin(label, direction, names, facts[("func", corner)], connectivity, side,
                                 grouping if side == "max" else None)
            margins.append((label, direction, check, corner, margin))

    # Write the excerpt
    title = f"Timing of run {run} at commit {commit}"
    lines = [title, "=" * len(title), ""]
    lines.append(
        f"Sign-off gave {verdict}. The worst setup slack is {figures['setup_slack_ns']:.3f} ns and the worst "
        f"hold slack is {figures['hold_slack_ns']:.3f} ns. The tables below come from the sign-off timing "
        f"reports at the slow corner ({SETUP_CORNER}) for setup and at the fast corner ({HOLD_CORNER}) for hold.")
    lines += ["", "Worst path of each path group", "-----------------------------", ""]
    lines.append(table(("Mode", "Check", "Group", "Start point", "End point", "Slack (ns)"), path_rows))
    lines += ["", "Port margins in func", "--------------------", ""]
    margin_rows = []
    for label, direction, check, corner, margin in margins:
        if margin["slack"] is None:
            figure = f">= {margin['bound'][0]:.3f}"
            port, other, kind = "none", literal(margin["bound"][1]), "bound"
        else:
            figure = f"{margin['slack']:.3f}"
            port, other = literal(margin["port"]), literal(margin["other"])
            if not margin["exact"]:
                kind = f"bound, >= {margin['bound'][0]:.3f}"
            elif margin["method"] == "group":
                kind = f"exact, group {margin['group']}"
            else:
                kind = f"exact, {margin['method']}"
        margin_rows.append((label, f"{check}, {corner.split('_')[0]}", figure, port, other, kind))
    lines.append(table(("Ports", "Check", "Slack (ns)", "Port", "Other end", "Figure"), margin_rows))
    lines += ["", exactness(margins), ""]
    return "\n".join(lines)


def exactness(margins):
    def named(entries):
        names = [f"{entry[0]} at {entry[2]}" for entry in entries]
        return names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]

    text = ("Output figures are exact (method endpoint), because each output port is an endpoint and "
            "sta.tsv gives the worst path into it. For an input group, the fan-out of its ports was traced "
            "through the final netlist and the cells' timing arcs to every endpoint it can reach. Of the "
            "sta.tsv slack lines at those endpoints, the worst one that starts at a port of the group is an "
            "upper bound and the worst of all is a lower bound, because sta.tsv gives the worst path into "
            "each endpoint in each path group. The figure is exact (method cone) when the two meet.")
    inputs = [entry for entry in margins if entry[1] == "input"]
    grouped = [entry for entry in inputs if entry[4]["exact"] and entry[4]["method"] == "group"]
    bounds = [entry for entry in inputs if not entry[4]["exact"]]
    for entry in grouped:
        margin = entry[4]
        text += (f" For {named([entry])} the cone holds a lower line ({margin['bound'][0]:.3f} ns into "
                 f"{literal(margin['bound'][1])} from {literal(margin['bound'][2])}), which belongs to another "
                 f"path group. That figure is still exact (method group), because the sign-off audit puts every "
                 f"path from those ports into the single group {margin['group']}, no group_path can take them, "
                 f"and the worst {margin['group']} path in setup.rpt starts at {literal(margin['port'])}.")
    if bounds:
        text += (f" The figures for {named(bounds)} are bounds only, between the lower bound in the table "
                 f"and the figure given.")
    else:
        text += " Every figure in the table is therefore exact."
    untimed = sorted({port for entry in margins for port in entry[4]["untimed"]})
    if untimed:
        text += (f" The figures leave out {', '.join(literal(name) for name in spans(untimed))} "
                 f"({len(untimed)} ports), which reach no timed endpoint.")
    return text


def spans(ports):
    """Return port names with runs of bus bits folded into ranges."""
    bits = {}
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        if match:
            bits.setdefault(match.group(1), []).append(int(match.group(2)))
        else:
            bits.setdefault(port, [])
    names = []
    for bus, indices in sorted(bits.items()):
        if not indices:
            names.append(bus)
            continue
        indices.sort()
        low = indices[0]
        for index, following in zip(indices, indices[1:] + [None]):
            if following != index + 1:
                names.append(f"{bus}[{index}:{low}]" if index != low else f"{bus}[{low}]")
                low = following
    return names


def drop_clk_paths(path):
    blocks = re.split(r"(?m)^(?=Startpoint:)", path.read_text())
    return "".join(block for block in blocks if "Path Group: clk\n" not in block)


def swap_clk_paths(path):
    blocks = re.split(r"(?m)^(?=Startpoint:)", path.read_text())
    clocked = [index for index, block in enumerate(blocks) if "Path Group: clk\n" in block]
    blocks[clocked[0]], blocks[clocked[1]] = blocks[clocked[1]], blocks[clocked[0]]
    return "".join(blocks)


def cut_slack_figure(path):
    return re.sub(r"(?m)^(slack\t[^\t]*\t[^\t]*\t[^\t]*\t)[^\t]*\t", r"\1", path.read_text(), count=1)


def drop_dac_outputs(path):
    pattern = re.compile(r"slack\t(max|min)\toutput \w+\t1\t[^\t]*\tdac_(data\[\d+\]|valid)\t")
    return "".join(line for line in path.read_text().splitlines(keepends=True) if not pattern.match(line))


def open_in_data(path):
    return path.read_text().replace("(in_data[3])", "(self_test_open)")


def group_psel(path):
    return path.read_text() + "group_path -name apb_select\\\n    -from [get_ports {psel}]\n"


SELF_TEST_CASES = (
    ("clean copy", None, None, lambda text: text.startswith("Timing of run self-test")),
    ("clk group removed from func setup.rpt", f"func/{SETUP_CORNER}/setup.rpt", drop_clk_paths,
     "path group clk missing"),
    ("slack figure cut from a func sta.tsv line", f"func/{SETUP_CORNER}/sta.tsv", cut_slack_figure,
     "cannot parse slack line"),
    ("first two clk paths swapped in func hold.rpt", f"func/{HOLD_CORNER}/hold.rpt", swap_clk_paths,
     "worse than its first path"),
    ("DAC output slacks removed from func sta.tsv", f"func/{SETUP_CORNER}/sta.tsv", drop_dac_outputs,
     "port group dac_data, dac_valid has no timed"),
    ("shift fast corner folder removed", f"shift/{HOLD_CORNER}", None, "corner folder missing"),
    ("in_data[3] cut from its input buffer in the netlist", "netlist", open_in_data,
     "traced cone of in_data[3] misses"),
    ("group_path from psel added to func effective.sdc", f"func/{SETUP_CORNER}/effective.sdc", group_psel,
     lambda text: re.search(r"(?m)^APB inputs +setup, slow .*(exact, cone|bound)", text) is not None),
)


def self_test(timing, netlist, report):
    """Run the record on damaged copies of the inputs and check that each one fails."""
    failures = 0
    with tempfile.TemporaryDirectory(prefix="timing_record.") as scratch:
        for number, (name, target, change, message) in enumerate(SELF_TEST_CASES):
            copy = pathlib.Path(scratch) / f"case{number}"
            for mode in MODES:
                for corner in (SETUP_CORNER, HOLD_CORNER):
                    source = timing / mode / corner
                    if not source.is_dir():
                        raise RecordError(f"{source}: corner folder missing")
                    (copy / mode / corner).mkdir(parents=True)
                    for file in source.iterdir():
                        (copy / mode / corner / file.name).symlink_to(file.resolve())

            # Damage one input
            copy_netlist = netlist
            if target == "netlist":
                copy_netlist = copy / "final.v"
                copy_netlist.write_text(change(netlist))
            elif target and change:
                text = change(copy / target)
                (copy / target).unlink()
                (copy / target).write_text(text)
            elif target:
                shutil.rmtree(copy / target)

            progress(f"self-test case {number}: {name}")
            command = [sys.executable, __file__, str(copy), "--run", "self-test", "--commit", "none",
                       "--netlist", str(copy_netlist), "--report", str(report)]
            result = subprocess.run(command, capture_output=True, text=True)
            said = [line for line in result.stderr.splitlines() if "error:" in line]
            if callable(message):
                good = result.returncode == 0 and message(result.stdout)
                outcome = f"exit {result.returncode}, excerpt {'as expected' if good else 'not as expected'}"
                row = re.search(r"(?m)^APB inputs +setup, slow .*$", result.stdout)
                if row:
                    outcome += f", row '{' '.join(row.group(0).split())}'"
            else:
                good = result.returncode != 0 and any(message in line for line in said)
                outcome = f"exit {result.returncode}: {said[0] if said else result.stderr.strip()[-300:]}"
            print(f"{'ok  ' if good else 'FAIL'}  {name}: {outcome}", flush=True)
            failures += not good
    count = len(SELF_TEST_CASES)
    print(f"timing_record self-test: {count - failures} of {count} cases behaved as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the timing excerpt of a run record from sign-off's "
                                                 "timing outputs.")
    parser.add_argument("timing", type=pathlib.Path, help="sign-off timing folder, e.g. build/signoff/dpd/timing")
    parser.add_argument("--run", help="run name for the title line")
    parser.add_argument("--commit", help="commit for the title line")
    parser.add_argument("--netlist", type=pathlib.Path, help="final netlist (default TIMING/../layout/final.v)")
    parser.add_argument("--report", type=pathlib.Path, help="sign-off report (default TIMING/../report.json)")
    parser.add_argument("--output", type=pathlib.Path, help="file for the excerpt (default standard output)")
    parser.add_argument("--self-test", action="store_true", help="check that damaged copies of the inputs fail")
    arguments = parser.parse_args()
    netlist = arguments.netlist or arguments.timing / ".." / "layout" / "final.v"
    report = arguments.report or arguments.timing / ".." / "report.json"

    if arguments.self_test:
        try:
            return self_test(arguments.timing, netlist, report)
        except (RecordError, OSError) as error:
            print(f"timing_record: error: {error}", file=sys.stderr)
            return 1
    if not arguments.run or not arguments.commit:
        parser.error("--run and --commit are required")
    try:
        text = record(arguments.timing, netlist, report, arguments.run, arguments.commit)
    except (RecordError, OSError) as error:
        print(f"timing_record: error: {error}", file=sys.stderr)
        return 1
    if arguments.output:
        arguments.output.write_text(text)
        progress(f"wrote {arguments.output}")
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
