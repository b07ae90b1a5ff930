#!/usr/bin/env python3
"""Netlist copy without some outputs of the top module."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Find the top module's header, written with a plain port list
    header = re.compile(r"(\bmodule\s+\\?%s\s*\()([^;]*?)(\)\s*;)" % re.escape(args.top), re.S)
    match = header.search(text)
    if match is None:
        sys.exit(f"drop_outputs: no module {args.top} with a plain port list in {args.netlist}")
    start, end = match.span()
    body_end = text.find("endmodule", end)
    names = [name.strip() for name in match.group(2).split(",")]

    # Take each port out of the list and declare it as a wire
    body = text[end:body_end]
    for port in args.port:
        if port not in names:
            sys.exit(f"drop_outputs: {args.top} has no port {port}")
        names.remove(port)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?\\?%s\s*;)" % re.escape(port), re.M)
        body, count = declaration.subn(r"\1wire\2", body)
        if count != 1:
            sys.exit(f"drop_outputs: no single output declaration of {port}")
        print(f"drop_outputs: {port} is now an inner wire of {args.top}")

    header_text = match.group(1) + ", ".join(names) + match.group(3)
    with open(args.output, "w") as target:
        target.write(text[:start] + header_text + body + text[body_end:])


if __name__ == "__main__":
    main()
