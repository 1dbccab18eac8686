#!/usr/bin/env python3
# Abstract comparison

"""Compare two LEF abstracts by content: the macro's header lines, each pin's block and the
obstructions, whatever the order in which the writer listed the pins."""

import sys


def blocks(path):
    """Top-level statements of the file, with each PIN and OBS block whole, as a sorted list."""
    found = []
    current = None
    closing = None
    with open(path) as stream:
        for line in stream:
            text = line.rstrip()
            words = text.split()
            if current is None and words[:1] == ["PIN"]:
                current, closing = [text], "END " + words[1]
            elif current is None and words[:1] == ["OBS"]:
                current, closing = [text], "END"
            elif current is not None:
                current.append(text)
                if text.strip() == closing:
                    found.append("\n".join(current))
                    current = None
            elif text.strip():
                found.append(text)
    if current is not None:
        sys.exit(f"compare_lef: {path} ends inside a block")
    return sorted(found)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_lef.py FIRST.lef SECOND.lef")
    first, second = blocks(sys.argv[1]), blocks(sys.argv[2])
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    print(f"compare_lef: {len(first)} and {len(second)} statements and blocks")
    for block in only_first[:5]:
        print(f"only in {sys.argv[1]}: {block.splitlines()[0].strip()}")
    for block in only_second[:5]:
        print(f"only in {sys.argv[2]}: {block.splitlines()[0].strip()}")
    if first != second:
        print("compare_lef: FAIL the abstracts differ")
        sys.exit(1)
    print("compare_lef: PASS the abstracts hold the same pins, obstructions and header")


if __name__ == "__main__":
    main()
