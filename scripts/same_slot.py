#!/usr/bin/env python3
# Check that two abstracts take the same slot

import argparse
import pathlib
import re
import sys
import tempfile


def slot(path):
    """Return the outline, every pin's geometry and the obstructions of a LEF abstract."""
    outline = {}
    pins = {}
    obstructions = []
    pin = None
    layer = None
    in_obstruction = False
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = raw.split()
        if not words:
            continue
        key = words[0]
        if key in ("SIZE", "ORIGIN", "CLASS", "FOREIGN", "SYMMETRY") and pin is None and not in_obstruction:
            outline[key] = " ".join(words[1:]).rstrip(" ;")
        elif key == "PIN":
            pin = words[1]
            pins[pin] = {"attributes": [], "shapes": []}
        elif key == "OBS":
            in_obstruction = True
        elif key in ("DIRECTION", "USE", "SHAPE") and pin is not None:
            pins[pin]["attributes"].append(" ".join(words).rstrip(" ;"))
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            values = re.findall(r"-?\d+(?:\.\d+)?", raw)
            if len(values) != 4:
                raise SystemExit(f"same slot: {path} line {number}: unreadable RECT")
            shape = (layer, tuple(round(float(value), 3) for value in values))
            if in_obstruction:
                obstructions.append(shape)
            elif pin is not None:
                pins[pin]["shapes"].append(shape)
            else:
                raise SystemExit(f"same slot: {path} line {number}: RECT outside a pin or obstruction")
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin:
            pin = None
        elif key == "END" and len(words) == 1 and in_obstruction:
            in_obstruction = False
    if "SIZE" not in outline or not pins:
        raise SystemExit(f"same slot: {path} has no SIZE or no pins")
    return outline, pins, sorted(obstructions)


def compare(first, second):
    """Return the differences between two abstracts' slots, antenna figures aside."""
    outline_a, pins_a, obs_a = slot(first)
    outline_b, pins_b, obs_b = slot(second)
    problems = []
    for key in sorted(set(outline_a) | set(outline_b)):
        if outline_a.get(key) != outline_b.get(key):
            problems.append(f"{key}: {outline_a.get(key)} against {outline_b.get(key)}")
    for name in sorted(set(pins_a) ^ set(pins_b)):
        problems.append(f"pin {name} is in only one abstract")
    for name in sorted(set(pins_a) & set(pins_b)):
        if pins_a[name]["attributes"] != pins_b[name]["attributes"]:
            problems.append(f"pin {name}: {pins_a[name]['attributes']} against {pins_b[name]['attributes']}")
        if sorted(pins_a[name]["shapes"]) != sorted(pins_b[name]["shapes"]):
            problems.append(f"pin {name}: shapes differ")
    if obs_a != obs_b:
        problems.append(f"obstructions differ ({len(obs_a)} against {len(obs_b)} rectangles)")
    return problems, len(pins_a)


def self_test(first, second):
    """Show the check failing on a copy with one pin moved by one track."""
    text = pathlib.Path(second).read_text()
    match = re.search(r"PIN in_data\[3\]\n.*?RECT\s+-?[\d.]+\s+(-?[\d.]+)", text, re.S)
    if not match or "END in_data[3]" in match.group(0):
        raise SystemExit("same slot: self-test found no in_data[3] shape to move")
    moved = text[:match.start(1)] + f"{float(match.group(1)) + 0.42:.3f}" + text[match.end(1):]
    with tempfile.TemporaryDirectory() as folder:
        copy = pathlib.Path(folder) / "moved.lef"
        copy.write_text(moved)
        problems, _ = compare(first, copy)
    if not any("in_data[3]" in problem for problem in problems):
        print("same slot: self-test FAIL, a moved pin was not found")
        return 1
    print(f"same slot: self-test passed, a pin moved by 0.42 um was found ({problems[0]})")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", help="abstract of one grade")
    parser.add_argument("second", help="abstract of the other grade")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test(args.first, args.second)
    problems, count = compare(args.first, args.second)
    for problem in problems:
        print(f"same slot: FAIL {problem}")
    if problems:
        return 1
    print(f"same slot: {args.first} and {args.second} have the same outline, {count} pins and obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
