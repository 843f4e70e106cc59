#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# antenna_report.py : violations of the strict antenna deck
# ----------------------------------------------------------------------------

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: antenna_report.py REPORT.lyrdb")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna_report: FAIL: {sys.argv[1]} cannot be read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        sys.exit(f"antenna_report: FAIL: {sys.argv[1]} has no categories or items")
    names = [category.findtext("name") for category in categories.iter("category")]
    counts = Counter(item.findtext("category").strip("'") for item in items.iter("item"))
    print(f"antenna_report: {len(names)} rules, {sum(counts.values())} violations")
    for name in sorted(counts):
        print(f"  {name:24s} {counts[name]:6d}")
    if counts:
        print("antenna_report: FAIL")
        sys.exit(1)
    print("antenna_report: PASS")


if __name__ == "__main__":
    main()
