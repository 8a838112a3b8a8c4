# DRC marker count of a KLayout report database

import argparse
import sys
import xml.etree.ElementTree as ET


def count(path):
    root = ET.parse(path).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{path}: not a report database")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ValueError(f"{path}: no categories or items section")
    rules = {}
    for category in categories.iter("category"):
        name = category.findtext("name")
        if name:
            rules.setdefault(name, 0)
    if not rules:
        raise ValueError(f"{path}: no rules listed")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        if not rule:
            raise ValueError(f"{path}: an item without a rule")
        rules[rule] = rules.get(rule, 0) + 1
    return rules


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="lyrdb file")
    parser.add_argument("--summary", help="text file for the counts")
    args = parser.parse_args()
    try:
        rules = count(args.report)
    except (OSError, ET.ParseError, ValueError) as error:
        print(f"markers: FAIL, {error}")
        return 1
    total = sum(rules.values())
    lines = [f"{args.report}: {len(rules)} rules, {total} markers"]
    lines += [f"  {rule}: {n}" for rule, n in sorted(rules.items()) if n]
    lines.append(f"markers: {'PASS' if total == 0 else 'FAIL'}")
    text = "\n".join(lines)
    print(text)
    if args.summary:
        with open(args.summary, "w") as handle:
            handle.write(text + "\n")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
