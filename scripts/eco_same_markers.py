#!/usr/bin/env python3
"""Say whether two reports of the router's checker hold the same markers.

Usage: eco_same_markers.py EARLIER LATER

The repair stage's check (flow/eco_lib.tcl, eco_check) writes each marker
as a "violation type:" line followed by its "srcs:" and "bbox" lines. The
strips of the check can list the same markers in another order, so the two
reports are compared as sets of whole markers. Exit status 0: the same
markers; 1: not the same; 2: a report that cannot be read (a missing file,
or a line that belongs to no marker).
"""

import collections
import sys


def markers(path):
    try:
        with open(path) as file:
            lines = [line.rstrip("\n") for line in file]
    except OSError as error:
        print(f"eco_same_markers: {error}", file=sys.stderr)
        sys.exit(2)
    found = collections.Counter()
    record = None
    for number, line in enumerate(lines, start=1):
        text = line.strip()
        if not text:
            continue
        if text.startswith("violation type:"):
            if record is not None:
                found[tuple(record)] += 1
            record = [text]
        elif record is not None and (text.startswith("srcs:") or text.startswith("bbox")):
            record.append(text)
        else:
            print(f"eco_same_markers: {path}:{number}: line outside a marker: {text}", file=sys.stderr)
            sys.exit(2)
    if record is not None:
        found[tuple(record)] += 1
    return found


def main():
    if len(sys.argv) != 3:
        print("usage: eco_same_markers.py EARLIER LATER", file=sys.stderr)
        sys.exit(2)
    earlier, later = markers(sys.argv[1]), markers(sys.argv[2])
    if earlier == later:
        print(f"eco_same_markers: the same {sum(later.values())} markers")
        sys.exit(0)
    print(f"eco_same_markers: {sum((later - earlier).values())} markers new, "
          f"{sum((earlier - later).values())} gone")
    sys.exit(1)


if __name__ == "__main__":
    main()
