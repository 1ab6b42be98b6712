#!/usr/bin/env python3
# Antenna report reader

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = [("Metal1", "m1"), ("Metal2", "m2"), ("Metal3", "m3"), ("Metal4", "m4"), ("Metal5", "m5"),
          ("TopMetal1", "tm1"), ("TopMetal2", "tm2")]
VIAS = [("Via1", "v1"), ("Via2", "v2"), ("Via3", "v3"), ("Via4", "v4"), ("TopVia1", "tv1"), ("TopVia2", "tv2")]

# Rules with a cumulative ratio: the properties that add up to it, and the deck's own sum where it gives one
CUMULATIVE = {}
DECK_SUM = {}
for rules, layers, first in ((("Ant.b", "Ant.e"), METALS, "m1"), (("Ant.d", "Ant.f"), VIAS, "v1")):
    for index, (layer, short) in enumerate(layers):
        for rule in rules:
            CUMULATIVE[f"{rule}_{layer}"] = [f"{name}_ratio" for _, name in layers[:index + 1]]
            if short != first:
                DECK_SUM[f"{rule}_{layer}"] = f"sum_{first}_{short}"
RULES = ["Ant.a", "Ant.c"] + list(CUMULATIVE) + ["Ant.g", "Ant.h", "Ant.i"]

# Layers that must hold shapes, or the run saw no design
LOGGED_LAYERS = ["gatpoly_drw", "activ_drw", "metal1_drw", "metal2_drw"]


class ReportError(Exception):
    pass


def read_log(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"can't read the KLayout log: {error}")
    for layer in LOGGED_LAYERS:
        found = re.search(rf"\b{layer} has (\d+) polygons", text)
        if not found:
            raise ReportError(f"the KLayout log gives no polygon count for {layer}")
        if int(found.group(1)) == 0:
            raise ReportError(f"the GDS has no {layer} shapes")
    if "Executing rule Ant.i" not in text:
        raise ReportError("the KLayout log ends before the last rule")


def rule_limit(description):
    found = re.search(r"(?:=|:)\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$", description or "")
    return float(found.group(1)) if found else None


def polygon_centre(text):
    found = re.fullmatch(r"(?:polygon|box): \((.*)\)", text)
    if not found:
        return None
    points = []
    for pair in re.split(r"[;/]", found.group(1)):
        x, y = pair.split(",")
        points.append((float(x), float(y)))
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def read_marker(item, categories, top):
    rule = item.findtext("category", "").strip("'")
    if rule not in categories:
        raise ReportError(f"a marker has the unknown rule '{rule}'")
    cell = item.findtext("cell", "")
    centre = None
    properties = {}
    for value in item.iter("value"):
        text = (value.text or "").strip()
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", text)
        if found:
            properties[found.group(1)] = float(found.group(2))
            continue
        shape = polygon_centre(text)
        if shape is None or centre is not None:
            raise ReportError(f"can't read the value '{text}' of a marker of {rule}")
        centre = shape
    if centre is None:
        raise ReportError(f"a marker of {rule} has no shape")
    ratio = None
    if rule in CUMULATIVE:
        missing = [name for name in CUMULATIVE[rule] if name not in properties]
        if missing:
            raise ReportError(f"a marker of {rule} lacks {', '.join(missing)}")
        ratio = sum(properties[name] for name in CUMULATIVE[rule])
        deck_sum = properties.get(DECK_SUM.get(rule))
        if deck_sum is not None and abs(deck_sum - ratio) > 1e-6 * max(1.0, ratio):
            raise ReportError(f"a marker of {rule} gives the sum {deck_sum}, not {ratio}")
    where = f"({centre[0]:.3f}, {centre[1]:.3f})"
    if cell != top:
        where += f" in cell {cell}"
    return rule, where, ratio


def check_level(level, report_path, log_path, standing):
    print(f"antenna: {level}: reading {report_path}")
    read_log(log_path)
    try:
        root = ElementTree.parse(report_path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"can't read the report: {error}")
    top = root.findtext("top-cell")
    if top != level:
        raise ReportError(f"the report's top cell is '{top}', not '{level}'")

    # Take each rule's limit from its description
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is not None:
            limits[name] = rule_limit(category.findtext("description"))
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise ReportError(f"the report lacks the rules {', '.join(missing)}")
    for rule in CUMULATIVE:
        if limits[rule] is None:
            raise ReportError(f"can't read the limit of {rule}")

    items = root.find("items")
    if items is None:
        raise ReportError("the report has no item list")
    markers = [read_marker(item, limits, top) for item in items.findall("item")]

    # Count by rule
    print(f"antenna: {level}: {len(markers)} markers")
    print(f"  {'rule':<18} {'limit':>8} {'markers':>8} {'worst ratio':>12}")
    for rule in RULES:
        ratios = [ratio for name, _, ratio in markers if name == rule]
        count = sum(1 for name, _, _ in markers if name == rule)
        worst = f"{max(ratios):.1f}" if ratios else "-"
        limit = f"{limits[rule]:g}" if limits[rule] is not None else "-"
        print(f"  {rule:<18} {limit:>8} {count:>8} {worst:>12}")

    # List every marker with its verdict
    failed = 0
    for rule, where, ratio in markers:
        if ratio is None:
            verdict = "FAILS, no ratio to judge"
            failed += 1
        elif ratio > standing * limits[rule]:
            verdict = f"FAILS, above {standing * limits[rule]:g}"
            failed += 1
        else:
            verdict = f"stands, up to {standing * limits[rule]:g}"
        shown = f"{ratio:.1f}" if ratio is not None else "-"
        print(f"  {rule:<18} ratio {shown:>8}  at {where}  {verdict}")
    standing_count = len(markers) - failed
    print(f"antenna: {level}: {failed} markers fail, {standing_count} stand")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Judge the strict antenna reports of the routed levels.")
    parser.add_argument("--standing", type=float, required=True,
                        help="markers up to this factor times the rule's limit stand")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("TOPCELL", "REPORT", "LOG"))
    arguments = parser.parse_args()

    failed_levels = []
    for level, report_path, log_path in arguments.level:
        try:
            if check_level(level, report_path, log_path, arguments.standing):
                failed_levels.append(level)
        except (ReportError, ValueError) as error:
            print(f"antenna: {level}: FAILED: {error}")
            failed_levels.append(level)
    if failed_levels:
        print(f"antenna: FAILED at {', '.join(failed_levels)}")
        return 1
    print("antenna: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
