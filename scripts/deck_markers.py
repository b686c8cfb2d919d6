#!/usr/bin/env python3
"""Count the markers in KLayout report databases written by a rule deck.

Usage: deck_markers.py NAME=REPORT.lyrdb [NAME=REPORT.lyrdb ...]

Prints the markers of each report by rule and ends with PASS when no report
holds a marker, FAIL otherwise. A report that is missing, cannot be parsed or
lists no rule at all (a deck that did not run its rules) fails too.
"""

import collections
import sys
import xml.etree.ElementTree as ET


def count(path):
    """Return {rule: markers} for one report, and the number of rules it lists."""
    root = ET.parse(path).getroot()
    categories = root.find("categories")
    if categories is None:
        raise ValueError("no categories section")
    rules = [c.findtext("name") for c in categories.findall("category")]
    if not rules:
        raise ValueError("no rule is listed")
    markers = collections.Counter()
    items = root.find("items")
    if items is None:
        raise ValueError("no items section")
    for item in items.findall("item"):
        name = (item.findtext("category") or "").strip("'")
        markers[name] += 1
    return markers, len(rules)


def main(arguments):
    if not arguments:
        print("deck_markers: FAIL, no report given")
        return 1
    failed = False
    for argument in arguments:
        name, _, path = argument.partition("=")
        if not path:
            print(f"deck_markers: FAIL, '{argument}' is not NAME=REPORT")
            failed = True
            continue
        try:
            markers, rules = count(path)
        except (OSError, ET.ParseError, ValueError) as error:
            print(f"deck_markers: FAIL {name}: {path} cannot be read: {error}")
            failed = True
            continue
        total = sum(markers.values())
        print(f"deck_markers: {name}: {total} markers over {rules} rules in {path}")
        for rule, number in sorted(markers.items()):
            print(f"deck_markers:   {rule:20s} {number}")
        if total:
            failed = True
    print("deck_markers: FAIL" if failed else "deck_markers: PASS, no marker")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
