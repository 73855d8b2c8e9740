# ----------------------------------------------------------------
# layout_picture_dump.py: floorplan shapes of a database as JSON
# ----------------------------------------------------------------
# openroad -python -exit scripts/layout_picture_dump.py DATABASE JSON
# Run by layout_picture.sh. Every placed logic cell is given the unit
# of its name (first hierarchy level). Synthesis leaves most gates
# anonymous (_123_), so these take the unit of the nearest named
# cells through their nets, voted wave by wave from the named ones.

import collections
import json
import os
import re
import sys

import odb

database_file, json_file = sys.argv[1], sys.argv[2]

# Name classes
clock_pattern = re.compile(
    r"^(clkbuf|clkload|clkbalance|clkpart|clkroot|clkport|clkgate|delaybuf|cts)")
repair_pattern = re.compile(
    r"^(hold|place|wire|rebuffer|load_slew|input|output|max_length|max_cap|"
    r"split|fanout|buffer)(\d|$)")
anonymous_pattern = re.compile(r"^(_\d+_|clone\d)")
physical_types = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL",
                  "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST"}
memory_pattern = re.compile(r"ram|sram|mem", re.IGNORECASE)
top_label = "top level"
fanout_limit = 16


def unit_of(name):
    parts = re.split(r"(?<!\\)[./]", name.lstrip("\\"), maxsplit=1)
    return parts[0] if len(parts) == 2 else None


def box_of(rect):
    return [rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()]


database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
if block is None:
    sys.exit(f"layout_picture_dump.py: FAIL, no block in {database_file}")

# Die
die_points = [(point.getX(), point.getY())
              for point in block.getDieAreaPolygon().getPoints()]
if len(die_points) > 1 and die_points[0] == die_points[-1]:
    die_points.pop()
if len(die_points) < 3 or block.getDieArea().area() == 0:
    sys.exit(f"layout_picture_dump.py: FAIL, no die area in {database_file}")

# Instances
macros = []
cells = []
labels = []
neutral = []
index_of = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if not inst.isPlaced():
        continue
    name = inst.getName()
    if master.isBlock():
        kind = "memory" if memory_pattern.search(master.getName()) else "block"
        macros.append({"name": name.replace("\\", ""), "master": master.getName(),
                       "kind": kind, "unit": unit_of(name) or name,
                       "box": box_of(inst.getBBox())})
        continue
    if master.getType() in physical_types:
        continue
    index_of[inst.getId()] = len(cells)
    cells.append(inst)
    is_neutral = bool(clock_pattern.match(name) or repair_pattern.match(name))
    neutral.append(is_neutral)
    if is_neutral or anonymous_pattern.match(name):
        labels.append(None)
    else:
        labels.append(unit_of(name) or top_label)

# Signal nets between logic cells
net_members = []
cell_nets = [[] for _ in cells]
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL", "RESET", "SCAN", "TIEOFF"):
        continue
    terms = net.getITerms()
    if len(terms) < 2 or len(terms) > fanout_limit + 1:
        continue
    if any(term.getMTerm().getSigType() == "CLOCK" for term in terms):
        continue
    members = sorted({index_of[term.getInst().getId()] for term in terms
                      if term.getInst().getId() in index_of})
    if len(members) < 2:
        continue
    for member in members:
        cell_nets[member].append(len(net_members))
    net_members.append(members)

    # A hierarchical net name also names the unit of its driver
    net_unit = unit_of(net.getName())
    driver = net.getFirstOutput()
    if net_unit and driver and driver.getInst().getId() in index_of:
        position = index_of[driver.getInst().getId()]
        if labels[position] is None and not neutral[position]:
            labels[position] = net_unit

# Label waves
frontier = [position for position, label in enumerate(labels) if label]
waves = 0
while frontier:
    candidates = set()
    for position in frontier:
        for net_index in cell_nets[position]:
            for member in net_members[net_index]:
                if labels[member] is None:
                    candidates.add(member)
    votes = {}
    for member in candidates:
        count = collections.Counter()
        for net_index in cell_nets[member]:
            for neighbour in net_members[net_index]:
                if labels[neighbour]:
                    count[labels[neighbour]] += 1
        votes[member] = min(count.items(), key=lambda item: (-item[1], item[0]))[0]
    for member, label in votes.items():
        labels[member] = label
    frontier = list(votes)
    waves += bool(votes)

# Cell boxes by class
groups = collections.defaultdict(list)
for inst, label, is_neutral in zip(cells, labels, neutral):
    key = "neutral" if is_neutral else (label or top_label)
    groups[key].append(box_of(inst.getBBox()))

# Pins
pins = []
for term in block.getBTerms():
    for pin in term.getBPins():
        boxes = pin.getBoxes()
        if boxes:
            pins.append({"name": term.getName(), "io": term.getIoType(),
                         "box": box_of(boxes[0])})

picture = {
    "block": block.getName(),
    "source": os.path.basename(database_file),
    "dbu": block.getDbUnitsPerMicron(),
    "die": die_points,
    "macros": macros,
    "cells": groups,
    "pins": pins,
}
with open(json_file, "w") as stream:
    json.dump(picture, stream, separators=(",", ":"))

unlabelled = sum(1 for label, is_neutral in zip(labels, neutral)
                 if label is None and not is_neutral)
print(f"layout_picture_dump.py: {len(cells)} cells, {len(macros)} macros, "
      f"{len(pins)} pins, {waves} label waves, {unlabelled} unreached")
