# ==============================================================================
# antenna_report.py: reads the antenna deck's report, and fails on any item
# ==============================================================================
# Usage: python3 tests/antenna_report.py REPORT.lyrdb KIT_DECK [SCALE]
#
# Every rule that the deck writes must stand in the report as a category,
# so that a deck which stopped early, or a report of another deck, fails
# here instead of passing with no items. The rules are read from the kit's
# deck: each output('NAME' ...), and each cumulative rule for each metal and
# via that its steps name. Each item is printed with its rule, place and any
# values the deck gave it.
#
# With SCALE below 1 (the deck's ratio limits multiplied by SCALE, see
# antenna_gds.sh), items are expected: the worst ratio of each rule is
# printed against the rule's real limit, which is the limit that the
# category's description gives divided by SCALE, and only a report that
# can't be read fails.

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
    categories = {}

    def walk(node, prefix):
        for category in node.findall("category"):
            name = category.findtext("name")
            if name is None:
                raise CheckError("a category without a name")
            name = name.strip("'")
            full = f"{prefix}.{name}" if prefix else name
            categories[full] = (category.findtext("description") or "").strip("'")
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


def applied_limit(category, description):
    """The ratio limit that the deck applied to a cumulative rule, from its description"""
    match = re.search(r"= ([0-9]+(?:\.[0-9]+)?)\.?$", description)
    if not match:
        raise CheckError(f"the description of {category} gives no limit: {description!r}")
    return float(match.group(1))


def main():
    if len(sys.argv) not in (3, 4):
        raise CheckError("usage: antenna_report.py REPORT.lyrdb KIT_DECK [SCALE]")
    scale = float(sys.argv[3]) if len(sys.argv) == 4 else 1.0
    if not 0.0 < scale <= 1.0:
        raise CheckError(f"scale {scale} is not above 0 and at most 1")
    rules = expected_rules(sys.argv[2])
    categories, items = read_report(sys.argv[1])
    missing = sorted(set(rules) - set(categories))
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
    if scale < 1.0:
        margin(rules, categories, counts, worst, scale)
        return
    if total:
        raise CheckError(f"{total} antenna items")
    print("ANTENNAGDS PASS")


# Rules whose limit is a ratio that SCALE multiplies but whose items carry no
# value; their items are counted and not judged here, as the run at the real
# limits judges them. Every other rule without a value keeps its limit.
SCALED_WITHOUT_VALUE = ("Ant.a", "Ant.c")


def margin(rules, categories, counts, worst, scale):
    """Prints how far each rule's worst item lies below its real limit"""
    highest = None
    broken = []
    for category in sorted(rules):
        judged = rules[category]
        if judged is None:
            found = counts.get(category, 0)
            if category in SCALED_WITHOUT_VALUE:
                print(f"ANTENNAGDS margin {category} items {found} above {100 * scale:g}% "
                      f"of its limit (no ratio given)")
            else:
                print(f"ANTENNAGDS margin {category} items {found} (limit not scaled)")
                if found:
                    broken.append(category)
            continue
        limit = applied_limit(category, categories[category]) / scale
        if category in worst:
            share = worst[category] / limit
            print(f"ANTENNAGDS margin {category} worst ratio {worst[category]:.1f} "
                  f"of limit {limit:g} ({100 * share:.1f}%)")
            if share >= 1.0:
                broken.append(category)
            if highest is None or share > highest[0]:
                highest = (share, category, worst[category], limit)
        else:
            print(f"ANTENNAGDS margin {category} every ratio below {scale * limit:g} "
                  f"of limit {limit:g}")
    if highest is None:
        print(f"ANTENNAGDS MARGIN every cumulative ratio below {100 * scale:g}% of its limit")
    else:
        share, category, value, limit = highest
        print(f"ANTENNAGDS MARGIN worst {category} ratio {value:.1f} of limit {limit:g} "
              f"({100 * share:.1f}%)")
    if broken:
        raise CheckError(f"items at or above the real limit of {' '.join(broken)}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"ANTENNAGDS FAIL: {error}")
        sys.exit(1)
