#!/usr/bin/env python3
# Antenna ratios of a merged GDS

import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# The kit's deck takes diffusion anywhere on the finished net, a driver's
# output or a diode, as protection for every metal step, and judges such a
# net by the looser Ant.e ratio. These edits count each layer's area unless
# diffusion is already joined at that step, and hold every net to Ant.b, so
# a driver or diode that only a higher metal reaches protects nothing below
# it.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def write_deck(kit_deck, path):
    # Apply each edit exactly once, so that a changed kit deck stops the check
    with open(kit_deck) as source:
        text = source.read()
    for old, new in EDITS:
        count = text.count(old)
        if count != 1:
            fail(f"'{old}' found {count} times in {kit_deck}, expected once")
        text = text.replace(old, new)

    # Point the copy at the kit's rule tables
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.strip().startswith("script_dir = ")]
    if len(found) != 1:
        fail(f"'script_dir = ' found {len(found)} times in {kit_deck}, expected once")
    lines[found[0]] = f"script_dir = '{os.path.dirname(kit_deck)}'\n"
    with open(path, "w") as deck:
        deck.write("".join(lines))


def read_report(path):
    root = ElementTree.parse(path).getroot()
    listed = root.find("categories")
    if listed is None:
        fail(f"{path} has no list of rules")
    categories = [category.findtext("name") for category in listed.findall("category")]
    found = root.find("items")
    if found is None:
        fail(f"{path} has no list of items")
    items = []
    for item in found.findall("item"):
        values = [value.text or "" for value in item.iter("value")]
        ratios = [text for text in values[1:] if not text.endswith(" 0")]
        items.append((item.findtext("category").strip("'"), item.findtext("cell"), values[0] if values else "", ratios))
    return categories, items


def main():
    parser = argparse.ArgumentParser(description="antenna ratios of a merged GDS, with diffusion credited only where it is joined")
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell")
    parser.add_argument("--out", required=True, help="folder for the deck, log and report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--limit", type=int, default=50, help="violations printed")
    arguments = parser.parse_args()

    # Write the deck from the kit's own
    kit_deck = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_DECK)
    if not os.path.isfile(kit_deck):
        fail(f"no antenna deck at {kit_deck}")
    if not os.path.isfile(arguments.gds):
        fail(f"no layout at {arguments.gds}")

    # The deck resolves relative paths against its own folder
    out = os.path.abspath(arguments.out)
    gds = os.path.abspath(arguments.gds)
    os.makedirs(out, exist_ok=True)
    deck = os.path.join(out, "antenna_strict.drc")
    write_deck(kit_deck, deck)
    print(f"antenna: deck {deck} from {kit_deck}")

    # Run the deck
    report = os.path.join(out, f"{arguments.top}.lyrdb")
    log = os.path.join(out, f"{arguments.top}.log")
    if os.path.exists(report):
        os.remove(report)
    print(f"antenna: checking {gds} ({arguments.top}) with {arguments.threads} threads, log {log}")
    with open(log, "w") as output:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={gds}",
                                  "-rd", f"topcell={arguments.top}", "-rd", f"report={report}",
                                  "-rd", f"threads={arguments.threads}"], stdout=output, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the deck stopped with status {status}, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    with open(log) as output:
        if "Executing rule Ant.i" not in output.read():
            fail(f"the deck did not reach its last rule, see {log}")

    # Read the violations
    categories, items = read_report(report)
    expected = ["Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.g", "Ant.h"]
    missing = [name for name in expected if name not in categories]
    if missing:
        fail(f"the report has no rule {', '.join(missing)}")
    print(f"antenna: {len(categories)} rules run")
    for category, cell, shape, ratios in items[:arguments.limit]:
        print(f"VIOLATION {category} in {cell}: {shape} {' '.join(ratios)}")
    if items:
        fail(f"{len(items)} antenna violations in {arguments.top}")
    print(f"PASS: no antenna violation in {arguments.top}")


if __name__ == "__main__":
    main()
