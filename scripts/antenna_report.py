import collections
import sys
import xml.etree.ElementTree as ElementTree

# Summarise a KLayout report database of the antenna deck; any item fails.
path = sys.argv[1]
try:
    root = ElementTree.parse(path).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"FAIL antenna report unreadable: {error}")
    sys.exit(1)

items = root.find("items")
categories = root.find("categories")
if items is None or categories is None or len(categories) == 0:
    print(f"FAIL antenna report without categories or items: {path}")
    sys.exit(1)

counts = collections.Counter(item.findtext("category", "").strip("'") for item in items.findall("item"))
total = sum(counts.values())
print(f"rules read: {len(categories)}")
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
print(f"FIGURE antenna_strict_items {total}")
if total:
    print("FAIL gates over the antenna ratio without diode credit")
    sys.exit(1)
print("PASS no gate over the antenna ratio without diode credit")
