# ==============================================================================
# antenna_report.py: reads the antenna deck's report, and fails on any item
# ==============================================================================
# Usage: python3 tests/antenna_report.py REPORT.lyrdb KIT_DECK
#
# Every rule that the deck writes must stand in the report as a category,
# so that a deck which stopped early, or a report of another deck, fails
# here instead of passing with no items. The rules are read from the kit's
# deck: each output('NAME' ...), and each cumulative rule for each metal and
# via that its steps name. Each item is printed with its rule, place and any
# values the deck gave it.

import re
import sys
import xml.etree.ElementTree as ElementTree


class CheckError(Exception):
    pass


def expected_rules(deck_path):
    """The deck's rules, and for each cumulative rule the value that it judges"""
    with open(deck_path) as file:
        deck = file.read()
    rules = {name: None for name in re.findall(r"\.output\('([A-Za-z0-9_.]+)'", deck)}
    metals = re.findall(r"\{ met_name: '(\w+)',\s*ratio: \"(\w+)\"", deck)
    vias = re.findall(r"\{ via_name: '(\w+)',\s*ratio: \"(\w+)\"", deck)
    templates = re.findall(r'\.output\("(Ant\.\w)_#\{(met|via)_name\}"', deck)
    for prefix, kind in templates:
        for name, ratio in metals if kind == "met" else vias:
            rules[f"{prefix}_{name}"] = ratio
    if not metals or not vias or len(templates) != 4:
        raise CheckError(f"the deck {deck_path} does not have the cumulative steps this check reads")
    return rules


def item_values(values):
    """The deck's named values of an item, as floats"""
    named = {}
    for value in values:
        match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value.strip())
        if match:
            named[match.group(1)] = float(match.group(2))
    return named


def read_report(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"report {path} can't be read: {error}")
    if root.tag != "report-database":
        raise CheckError(f"report {path} is not a report database ({root.tag})")
    categories = set()

    def walk(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name")
            if name is None:
                raise CheckError("a category without a name")
            name = name.strip("'")
            full = f"{prefix}.{name}" if prefix else name
            categories.add(full)
            sub = category.find("categories")
            if sub is not None:
                walk(sub, full)

    top = root.find("categories")
    if top is None:
        raise CheckError(f"report {path} has no categories")
    walk(top, "")
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category:
            raise CheckError("an item without a category")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def place(values):
    for value in values:
        numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
        if value.startswith(("polygon", "box", "edge")) and len(numbers) >= 2:
            xs, ys = numbers[0::2], numbers[1::2]
            return f"({min(xs):.2f}, {min(ys):.2f}) to ({max(xs):.2f}, {max(ys):.2f})"
    return "no place"


def main():
    if len(sys.argv) != 3:
        raise CheckError("usage: antenna_report.py REPORT.lyrdb KIT_DECK")
    rules = expected_rules(sys.argv[2])
    categories, items = read_report(sys.argv[1])
    missing = sorted(set(rules) - categories)
    if missing:
        raise CheckError(f"the report lacks {len(missing)} of the deck's {len(rules)} rules: {' '.join(missing)}")
    counts = {}
    worst = {}
    for category, values in items:
        if category not in categories:
            raise CheckError(f"an item of an unknown category {category}")
        counts[category] = counts.get(category, 0) + 1
        line = f"ANTENNAGDS item {category} at {place(values)}"
        judged = rules.get(category)
        if judged is not None:
            named = item_values(values)
            if judged not in named:
                raise CheckError(f"an item of {category} without its value {judged}")
            worst[category] = max(worst.get(category, 0.0), named[judged])
            terms = " ".join(f"{name[:-6]} {value:.1f}" for name, value in sorted(named.items())
                             if name.endswith("_ratio") and value)
            line += f" ratio {named[judged]:.1f} ({judged}; layers {terms})"
        print(line)
    for category in sorted(rules):
        figure = f" worst ratio {worst[category]:.1f}" if category in worst else ""
        print(f"ANTENNAGDS rule {category} items {counts.get(category, 0)}{figure}")
    total = sum(counts.values())
    print(f"ANTENNAGDS rules {len(rules)} items {total}")
    if total:
        raise CheckError(f"{total} antenna items")
    print("ANTENNAGDS PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ANTENNAGDS FAIL: {error}")
        sys.exit(1)
