#!/usr/bin/env python3
# Scale the capacitance of a SPEF

import argparse
import sys


def fail(message):
    print(f"scale_spef: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("factor", type=float)
    parser.add_argument("--corner", required=True, help="RC corner named in the header")
    args = parser.parse_args()

    nets = 0
    caps = 0
    section = None
    with open(args.source) as source, open(args.target, "w") as target:
        for number, line in enumerate(source, 1):
            words = line.split()

            # Note the corner in the header
            if line.startswith("*DESIGN_FLOW"):
                target.write(line)
                target.write(f"// capacitance of the nominal extraction times {args.factor:g}, "
                             f"{args.corner} RC corner; written by scripts/scale_spef.py\n")
                continue
            if line.startswith("*C_UNIT") and words[1:] != ["1", "PF"]:
                fail(f"line {number}: expected *C_UNIT 1 PF, read {line.strip()}")

            # Scale each net's total and each capacitor
            if words and words[0] == "*D_NET":
                if len(words) != 3:
                    fail(f"line {number}: unparsed net header: {line.strip()}")
                words[2] = f"{float(words[2]) * args.factor:.6g}"
                target.write(" ".join(words) + "\n")
                nets += 1
                continue
            if words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and words:
                if len(words) not in (3, 4):
                    fail(f"line {number}: unparsed capacitor: {line.strip()}")
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                target.write(" ".join(words) + "\n")
                caps += 1
                continue
            target.write(line)

    if nets == 0 or caps == 0:
        fail(f"{args.source} holds {nets} nets and {caps} capacitors")
    print(f"scale_spef: {args.target}: {nets} nets, {caps} capacitors times {args.factor:g} ({args.corner} RC)")


if __name__ == "__main__":
    main()
