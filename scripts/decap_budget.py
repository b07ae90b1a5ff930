#!/usr/bin/env python3
# Decap budget check

import argparse
import os
import re
import subprocess
import sys
import tempfile

# Capacitance per cell in pF at the slow corner (1.08 V, 125 C), from
# Goldeneye-DPD specification, section Power integrity, subsection Decap cells
CELL_PF = {
    "sg13g2_decap_4": 0.0171,
    "sg13g2_decap_8": 0.0338,
}

# A decap cell sits between VDD and VSS, so it counts once on each rail
RAILS = ("VDD", "VSS")

PLACED_STATUS = ("PLACED", "FIXED", "COVER")


class ParseError(Exception):
    pass


def picofarads(value):
    return f"{value:.1f}" if value >= 10 else f"{value:.3f}"


def is_decap(master):
    return master in CELL_PF or "decap" in master.lower()


def components_section(text):
    header = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;", text, re.MULTILINE)
    if not header:
        raise ParseError("no COMPONENTS section")
    end = re.search(r"^\s*END\s+COMPONENTS\b", text[header.end():], re.MULTILINE)
    if not end:
        raise ParseError("COMPONENTS section has no END COMPONENTS")
    return header, header.end(), header.end() + end.start()


def split_statements(text, start, stop):
    # Keep each statement's own text and its first line, so that a copy can be
    # written back and an error can point at the DEF line.
    statements = []
    position = start
    line = text.count("\n", 0, start) + 1
    for match in re.finditer(r"(?<!\S);(?!\S)", text[start:stop]):
        chunk = text[position:start + match.end()]
        leading = chunk[:len(chunk) - len(chunk.lstrip())]
        statements.append((chunk, line + leading.count("\n")))
        line += chunk.count("\n")
        position = start + match.end()
    if text[position:stop].strip() != "":
        raise ParseError(f"line {line}: component statement without ';'")
    return statements


def parse_component(chunk, line):
    tokens = chunk.split()
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise ParseError(f"line {line}: not a component: {' '.join(tokens[:6])}")
    name, master = tokens[1], tokens[2]
    placed = False
    x = y = None
    for index, token in enumerate(tokens):
        if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in PLACED_STATUS:
            where = tokens[index + 2:index + 7]
            if len(where) < 5 or where[0] != "(" or where[3] != ")":
                raise ParseError(f"line {line}: bad location of {name}")
            try:
                x = int(where[1])
                y = int(where[2])
            except ValueError:
                raise ParseError(f"line {line}: bad location of {name}")
            placed = True
    return name, master, placed, x, y


def read_def(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ParseError(f"cannot read {path}: {error.strerror}")
    header, start, stop = components_section(text)
    statements = split_statements(text, start, stop)
    declared = int(header.group(1))
    if declared != len(statements):
        raise ParseError(f"COMPONENTS declares {declared}, section holds {len(statements)}")
    components = [parse_component(chunk, line) for chunk, line in statements]
    return text, header, start, stop, statements, components


def count_decaps(components):
    counts = {master: 0 for master in CELL_PF}
    placed_cells = 0
    for name, master, placed, _, _ in components:
        if not placed:
            continue
        placed_cells += 1
        if master in CELL_PF:
            counts[master] += 1
        elif is_decap(master):
            raise ParseError(f"decap master {master} ({name}) has no capacitance figure")
    if placed_cells == 0:
        raise ParseError("no placed cell in COMPONENTS")
    return counts, placed_cells


def write_report(path, def_path, counts, placed_pf, required_pf, verdict, local=None, tile_um=None):
    rows = [(master, str(counts[master]), picofarads(counts[master] * CELL_PF[master]))
            for master in CELL_PF]
    rails = [(rail, picofarads(placed_pf), picofarads(required_pf), verdict) for rail in RAILS]
    lines = [f"Decap placed in ``{os.path.basename(def_path)}``.", ""]
    lines += rst_table(("cell", "placed", "pF"), rows)
    lines += [""]
    lines += rst_table(("rail", "placed (pF)", "required (pF)", "result"), rails)
    if local:
        lines += ["", f"Decap in the {tile_um} um tile of the logic that it serves: {picofarads(local[0])} pF, "
                  f"{100.0 * local[0] / required_pf:.0f}% of the requirement."]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
    out.append(rule)
    return out


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            with open(path) as handle:
                name = None
                for line in handle:
                    words = line.split()
                    if len(words) >= 2 and words[0] == "MACRO":
                        name = words[1]
                    elif name and len(words) >= 4 and words[0] == "SIZE":
                        sizes[name] = float(words[1]) * float(words[3])
        except OSError as error:
            raise ParseError(f"cannot read {path}: {error.strerror}")
    return sizes


def local_coverage(text, components, sizes, required_pf, tile_um):
    """Decap that lies in the tile whose logic it serves

    Each square tile's share of the requirement follows its standard-cell area
    (fillers, decaps and macros left out), and its decap counts up to that
    share. Decap beyond a tile's share, or in a tile without logic, counts for
    nothing here.
    """
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise ParseError("no UNITS DISTANCE MICRONS")
    step = tile_um * int(units.group(1))
    area = {}
    decap = {}
    for name, master, placed, x, y in components:
        if not placed:
            continue
        tile = (int(x // step), int(y // step))
        if master in CELL_PF:
            decap[tile] = decap.get(tile, 0.0) + CELL_PF[master]
        elif master.startswith("sg13g2_") and not master.startswith("sg13g2_fill_"):
            if master not in sizes:
                raise ParseError(f"no LEF size for {master} ({name})")
            area[tile] = area.get(tile, 0.0) + sizes[master]
    total = sum(area.values())
    if total == 0:
        raise ParseError("no standard cell to share the requirement over")
    local = sum(min(decap.get(tile, 0.0), required_pf * cells / total) for tile, cells in area.items())
    return local, len(area)


def check(def_path, required_pf, report, sizes=None, tile_um=75.6):
    print(f"decap-budget: reading {def_path}")
    print(f"decap-budget: required {picofarads(required_pf)} pF per rail, given by --required-pf "
          "(the specification's figure, section Power integrity)")
    try:
        text, _, _, _, _, components = read_def(def_path)
        counts, placed_cells = count_decaps(components)
        local = local_coverage(text, components, sizes, required_pf, tile_um) if sizes else None
    except ParseError as error:
        print(f"decap-budget: ERROR: {error}")
        return 2, 0.0
    print(f"decap-budget: {len(components)} components, {placed_cells} placed")

    # Total the decap per master
    placed_pf = 0.0
    for master, count in counts.items():
        capacitance = count * CELL_PF[master]
        placed_pf += capacitance
        print(f"decap-budget: {master} {count} cells {picofarads(capacitance)} pF")

    # Compare each rail with the budget
    if placed_pf >= required_pf:
        verdict = "PASS"
    else:
        short = required_pf - placed_pf
        verdict = f"SHORT by {picofarads(short)} pF ({100.0 * short / required_pf:.0f}%)"
    for rail in RAILS:
        print(f"decap-budget: {rail} {picofarads(placed_pf)} pF placed against "
              f"{picofarads(required_pf)} pF required: {verdict}")
    if local:
        print(f"decap-budget: in the {tile_um} um tile of the logic that it serves, {picofarads(local[0])} pF "
              f"({100.0 * local[0] / required_pf:.0f}% of the requirement, over {local[1]} tiles with logic; "
              "a figure, not judged)")

    if report:
        write_report(report, def_path, counts, placed_pf, required_pf, verdict, local, tile_um)
        print(f"decap-budget: wrote {report}")
    return (0 if verdict == "PASS" else 1), placed_pf


def self_test(def_path, required_pf):
    try:
        text, header, start, stop, statements, components = read_def(def_path)
    except ParseError as error:
        print(f"decap-budget self-test: ERROR: {error}")
        return 1

    # Drop every decap component and fix the count
    kept = [chunk for (chunk, _), (_, master, _, _, _) in zip(statements, components)
            if not is_decap(master)]
    removed = len(statements) - len(kept)
    print(f"decap-budget self-test: removed {removed} decap components from {def_path}")
    head = text[:header.start()] + re.sub(r"\d+", str(len(kept)), header.group(0), count=1)
    body = "".join(kept) + text[start:stop][len("".join(chunk for chunk, _ in statements)):]
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "no_decap.def")
        with open(copy, "w") as handle:
            handle.write(head + body + text[stop:])
        result = subprocess.run([sys.executable, os.path.abspath(__file__), copy,
                                 "--required-pf", repr(required_pf)],
                                capture_output=True, text=True)
    for line in result.stdout.splitlines():
        if " VDD " in line or " VSS " in line or "ERROR" in line:
            print("  " + line)
    if result.returncode != 1:
        print(f"decap-budget self-test: FAIL, the check gave exit {result.returncode} "
              "on a DEF without decap cells, not 1")
        return 1
    print("decap-budget self-test: the check fails on a DEF without decap cells (exit 1)")

    # The counts against a plain count of the masters in the text
    counts, _ = count_decaps(components)
    for master in CELL_PF:
        plain = len(re.findall(r"^\s*-\s+\S+\s+" + re.escape(master) + r"\s", text[start:stop], re.M))
        if plain != counts[master]:
            print(f"decap-budget self-test: FAIL, {counts[master]} {master} counted, {plain} in the text")
            return 1
    placed_pf = sum(counts[master] * CELL_PF[master] for master in CELL_PF)
    if placed_pf == 0:
        return 0

    # The verdict turns at the placed figure
    for factor, expected in ((0.999, 0), (1.001, 1)):
        result = subprocess.run([sys.executable, os.path.abspath(__file__), def_path,
                                 "--required-pf", repr(placed_pf * factor)], capture_output=True, text=True)
        if result.returncode != expected:
            print(f"decap-budget self-test: FAIL, exit {result.returncode} against {factor} times the "
                  f"placed {picofarads(placed_pf)} pF, not {expected}")
            return 1
    print(f"decap-budget self-test: the counts match the text, and the verdict turns at the placed "
          f"{picofarads(placed_pf)} pF")
    return 0


def listed(pending, key):
    """Whether the open-items file holds a row under the key"""
    if not os.path.exists(pending):
        return False
    with open(pending) as handle:
        return any(line.split()[:1] == [key] for line in handle if line.strip())


def judge(status, placed_pf, pending, key, floor_pf):
    # A shortfall listed as an open item is open, not passed, as long as the
    # decap stays at the listed figure; a listed row under which nothing fails
    # must go, as with sign-off's own rows.
    if not pending:
        return status
    if status == 1 and listed(pending, key):
        if floor_pf is None:
            print("decap-budget: FAIL, a listed shortfall needs --floor-pf, the placed figure of the open item")
            return 1
        if placed_pf < floor_pf:
            print(f"decap-budget: FAIL, {picofarads(placed_pf)} pF placed is below the {picofarads(floor_pf)} pF "
                  f"of the open item {key}")
            return 1
        print(f"decap-budget: OPEN, the shortfall is listed in {pending} under {key}, "
              f"and the placed decap holds the listed {picofarads(floor_pf)} pF")
        return 0
    if status == 0 and listed(pending, key):
        print(f"decap-budget: FAIL, {pending} lists {key} but the budget is met; remove the row")
        return 1
    return status


def main():
    parser = argparse.ArgumentParser(description="Count placed decap cells in a DEF "
                                     "against the required capacitance per rail.")
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--def", dest="def_option", metavar="DEF_FILE")
    parser.add_argument("--required-pf", type=float, required=True)
    parser.add_argument("--report")
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--pending", help="open-items file, whose row under --key makes a shortfall open")
    parser.add_argument("--key", default="decap-budget")
    parser.add_argument("--floor-pf", type=float, help="placed figure of the open item")
    parser.add_argument("--lef", action="append", help="LEF with the cells' sizes, for the local figure")
    parser.add_argument("--tile-um", type=float, default=75.6)
    args = parser.parse_args()
    def_file = args.def_option or args.def_file
    if not def_file or (args.def_option and args.def_file):
        print("decap-budget: ERROR: give exactly one DEF")
        return 2
    if not args.required_pf > 0:
        print("decap-budget: ERROR: --required-pf must be above 0")
        return 2
    if args.self_test:
        return self_test(def_file, args.required_pf)
    try:
        sizes = lef_sizes(args.lef) if args.lef else None
    except ParseError as error:
        print(f"decap-budget: ERROR: {error}")
        return 2
    status, placed_pf = check(def_file, args.required_pf, args.report, sizes, args.tile_um)
    return judge(status, placed_pf, args.pending, args.key, args.floor_pf)


if __name__ == "__main__":
    sys.exit(main())
