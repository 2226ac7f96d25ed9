#!/usr/bin/env python3
# ============================================================================
# antenna_strict.py
# Verdict on the strict antenna report
# ============================================================================

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

# Cumulative ratio that the deck tags on each marker, per layer
METALS = {
    "Metal1":    "m1_ratio",
    "Metal2":    "sum_m1_m2",
    "Metal3":    "sum_m1_m3",
    "Metal4":    "sum_m1_m4",
    "Metal5":    "sum_m1_m5",
    "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}
VIAS = {
    "Via1":    "sum_v1",
    "Via2":    "sum_v1_v2",
    "Via3":    "sum_v1_v3",
    "Via4":    "sum_v1_v4",
    "TopVia1": "sum_v1_tv1",
    "TopVia2": "sum_v1_tv2",
}
OTHERS = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] \
    + [f"Ant.e_{metal}" for metal in METALS] + [f"Ant.f_{via}" for via in VIAS]

# A metal ratio up to 1.1 times the Ant.b limit (220 against 200) is listed
# and tolerated. Vias get the same factor on their own limit (22 against 20),
# because a fixed margin of 20 would double the via limit.
TOLERANCE = 1.1
ROUNDING = 1e-9

RATED = {f"Ant.b_{metal}": tag for metal, tag in METALS.items()}
RATED.update({f"Ant.d_{via}": tag for via, tag in VIAS.items()})

VALUE = re.compile(r"^\[#?([^\]]+)\]\s*(\w+):\s*(.*?)\s*$")
LIMIT = re.compile(r"=\s*([0-9]+(?:\.[0-9]+)?)\.?\s*$")
NUMBER = re.compile(r"-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?")


class CheckError(Exception):
    pass


def fail(message):
    print(f"antenna strict FAIL: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def read_report(path, top):
    try:
        with open(path, "rb") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read report {path}: {error.strerror}")
    if not text.strip():
        raise CheckError(f"report {path} is empty")
    try:
        root = ElementTree.fromstring(text)
    except ElementTree.ParseError as error:
        raise CheckError(f"report {path} does not parse: {error}")
    if root.tag != "report-database":
        raise CheckError(f"{path} is not a report database")

    report_top = (root.findtext("top-cell") or "").strip()
    if top and report_top != top:
        raise CheckError(f"report is of top cell '{report_top}', not '{top}'")

    categories = {}
    for category in root.findall("categories/category"):
        name = (category.findtext("name") or "").strip()
        if category.find("categories/category") is not None:
            raise CheckError(f"category {name} has subcategories")
        categories[name] = (category.findtext("description") or "").strip()
    if not categories:
        raise CheckError(f"report {path} declares no categories")

    items = []
    for item in root.findall("items/item"):
        name = (item.findtext("category") or "").strip().strip("'")
        if name not in categories:
            raise CheckError(f"item of undeclared category '{name}'")
        cell = (item.findtext("cell") or "").strip()
        values = {}
        shape = None
        for value in item.findall("values/value"):
            entry = (value.text or "").strip()
            match = VALUE.match(entry)
            if match:
                values[match.group(1)] = match.group(3)
            elif shape is None:
                shape = entry
        items.append((name, cell, shape, values))
    return categories, items


# ----------------------------------------------------------------------------
# Limits and ratios
# ----------------------------------------------------------------------------

def check_categories(categories):
    unknown = sorted(set(categories) - set(RATED) - set(OTHERS))
    if unknown:
        raise CheckError(f"unknown categories {', '.join(unknown)}")
    missing = [name for name in RATED if name not in categories]
    if missing:
        raise CheckError(f"report lacks categories {', '.join(missing)}")

    limits = {}
    for name in RATED:
        match = LIMIT.search(categories[name])
        if not match:
            raise CheckError(f"no limit in the description of {name}: '{categories[name]}'")
        limits[name] = float(match.group(1))
    return limits


def ratio_of(name, values):
    text = values.get(RATED[name])
    if text is None:
        raise CheckError(f"{name} marker without its {RATED[name]} value")
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{name} marker has {RATED[name]} '{text}'")


def location(cell, shape):
    numbers = [float(number) for number in NUMBER.findall(shape or "")]
    if len(numbers) < 2 or len(numbers) % 2:
        return f"{cell} {shape or 'no shape'}"
    xs, ys = numbers[0::2], numbers[1::2]
    return f"{cell} ({(min(xs) + max(xs)) / 2:.3f}, {(min(ys) + max(ys)) / 2:.3f})"


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        categories, items = read_report(args.report, args.top)
        limits = check_categories(categories)
        rows = {}
        for name, cell, shape, values in items:
            ratio = ratio_of(name, values) if name in RATED else None
            rows.setdefault(name, []).append((ratio, location(cell, shape)))
    except CheckError as error:
        fail(str(error))

    failed = {}
    tolerated = 0
    for name in [name for name in categories if name in rows]:
        if name in RATED:
            limit = limits[name]
            print(f"{name}  limit {limit:g}, tolerated to {limit * TOLERANCE:g}")
        else:
            print(f"{name}  any marker fails")
        for ratio, place in sorted(rows[name], key=lambda row: -(row[0] or 0)):
            if ratio is None:
                verdict = "fail"
                shown = "-"
            else:
                shown = f"{ratio:.2f}"
                if ratio < limit * (1 - ROUNDING):
                    verdict = "fail (below the limit, report inconsistent)"
                elif ratio <= limit * TOLERANCE:
                    verdict = "tolerated"
                else:
                    verdict = "fail"
            if verdict == "tolerated":
                tolerated += 1
            else:
                failed[name] = failed.get(name, 0) + 1
            print(f"  {shown:>10}  {verdict:<9}  {place}")

    markers = sum(len(rows[name]) for name in rows)
    print(f"antenna strict: {markers} markers, {sum(failed.values())} fail, {tolerated} tolerated")
    if failed:
        fail(", ".join(f"{name} {count}" for name, count in failed.items()))
    print("antenna strict PASS")


if __name__ == "__main__":
    main()
