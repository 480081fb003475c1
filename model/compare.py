#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare.py: compare two event listings as multisets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

EVENT = re.compile(r"EVENT [0-9a-f]{4}( [0-9a-f]{8})+")


def read(path):
    events = Counter()
    try:
        lines = list(enumerate(open(path), 1))
    except OSError as error:
        sys.exit(f"{path}: {error.strerror}")
    for number, text in lines:
        text = text.strip()
        if not text:
            continue
        if not EVENT.fullmatch(text):
            sys.exit(f"{path}:{number}: not an event line: '{text[:60]}'")
        events[text] += 1
    if not events:
        sys.exit(f"{path}: no events")
    return events


def first_difference(left, right):
    pairs = zip(left.split()[2:], right.split()[2:])
    return next((n for n, (a, b) in enumerate(pairs) if a != b), None)


def main():
    parser = argparse.ArgumentParser(description="Compare two event listings, order free.")
    parser.add_argument("expected")
    parser.add_argument("actual")
    arguments = parser.parse_args()

    expected = read(arguments.expected)
    actual = read(arguments.actual)
    missing = expected - actual
    extra = actual - expected
    if not missing and not extra:
        print(f"compare: {sum(expected.values())} events match")
        return 0

    # Differences, grouped by L1 ID
    for event in sorted(missing.elements()):
        print(f"only in {arguments.expected}: {event}")
        partner = next((e for e in extra if e.split()[1] == event.split()[1]), None)
        if partner:
            word = first_difference(event, partner)
            where = f"word {word}, counting from 0" if word is not None else "its length"
            print(f"  L1 ID {event.split()[1]} differs first at {where}")
    for event in sorted(extra.elements()):
        print(f"only in {arguments.actual}: {event}")
    print(f"compare: {sum(missing.values())} missing, {sum(extra.values())} unexpected")
    return 1


if __name__ == "__main__":
    sys.exit(main())
