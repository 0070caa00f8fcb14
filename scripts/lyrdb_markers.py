#!/usr/bin/env python3
# Markers of a KLayout report database, by rule

import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

if len(sys.argv) != 2:
    sys.exit("usage: lyrdb_markers.py REPORT.lyrdb")
try:
    root = ElementTree.parse(sys.argv[1]).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"lyrdb_markers: FAIL {sys.argv[1]} could not be read: {error}")
    sys.exit(1)
if root.tag != "report-database" or root.find("items") is None:
    print(f"lyrdb_markers: FAIL {sys.argv[1]} is not a report database with items")
    sys.exit(1)

# Count the items of each category
rules = [category.findtext("name") for category in root.find("categories").iter("category")] if root.find("categories") is not None else []
counts = Counter(item.findtext("category", "").strip("'") for item in root.find("items").iter("item"))
print(f"lyrdb_markers: {sys.argv[1]}: {len(rules)} rules, {sum(counts.values())} markers")
for rule, count in sorted(counts.items()):
    values = [value.text for item in root.find("items").iter("item")
              if item.findtext("category", "").strip("'") == rule
              for value in item.iter("value")][:3]
    print(f"lyrdb_markers:   {rule}: {count} ({'; '.join(v for v in values if v)})")
sys.exit(1 if counts else 0)
