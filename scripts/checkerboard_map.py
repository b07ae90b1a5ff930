#!/usr/bin/env python3
# Checkerboard against the history SRAM's bit map

import argparse
import sys

ROWS = 128
COLUMNS = 128
WORDS = 512
BITS = 32


def place(address, bit):
    """Return (row, column) of a cell, from the bit map in the specification."""
    row = address >> 2
    select = address & 3
    if bit < 16:
        column = 4 * bit + 3 - select
    else:
        column = 64 + 4 * (bit - 16) + select
    return row, column


PATTERNS = {
    "a0^a2": lambda address, bit: (address ^ (address >> 2)) & 1,
    "a0^a1": lambda address, bit: (address ^ (address >> 1)) & 1,
    "solid": lambda address, bit: 0,
}


def score(pattern):
    """Count neighbour pairs in one row and in one column that hold opposite values."""
    grid = {}
    for address in range(WORDS):
        for bit in range(BITS):
            grid[place(address, bit)] = pattern(address, bit)
    if len(grid) != ROWS * COLUMNS:
        sys.exit(f"checkerboard: the map places {len(grid)} cells, not {ROWS * COLUMNS}")

    # Columns 63 and 64 sit either side of the row decoders, so they are no neighbours
    along = [grid[(row, column)] != grid[(row, column + 1)]
             for row in range(ROWS) for column in range(COLUMNS - 1) if column != 63]
    across = [grid[(row, column)] != grid[(row + 1, column)]
              for row in range(ROWS - 1) for column in range(COLUMNS)]
    return sum(along), len(along), sum(across), len(across)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("pattern", nargs="?", default="a0^a2", choices=sorted(PATTERNS))
    args = parser.parse_args()

    print(f"checkerboard: scoring {args.pattern} over {ROWS} rows by {COLUMNS} columns")
    along, along_pairs, across, across_pairs = score(PATTERNS[args.pattern])
    print(f"checkerboard: {along} of {along_pairs} pairs in a row and {across} of {across_pairs} pairs "
          f"in a column hold opposite values")
    if along != along_pairs or across != across_pairs:
        sys.exit(f"checkerboard: FAIL, {args.pattern} is no physical checkerboard")
    print(f"checkerboard: {args.pattern} is a physical checkerboard")


if __name__ == "__main__":
    main()
