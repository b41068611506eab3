#!/usr/bin/env python3
"""Spare and tie instances of a later layout against an earlier one: cell, place, status and pins."""
import argparse
import re
import sys
from collections import defaultdict

PREFIX = "spare_"


def fail(message):
    print(f"spares_kept: FAIL {message}")
    sys.exit(1)


def read_def(path):
    components = {}
    pins = defaultdict(dict)
    sections = set()
    with open(path) as stream:
        section = None
        text = []
        for line in stream:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    sections.add(section)
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            text.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(text)
            text = []
            head = statement.partition(" + ")[0]
            if section == "COMPONENTS":
                name = head.split()[1]
                if name.startswith(PREFIX):
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*-?\d+\s+-?\d+\s*\)\s*\S+)?", statement)
                    if not place:
                        fail(f"{path}: no placement for {name}")
                    components[name] = (head.split()[2], " ".join(place.group(0).split()))
            else:
                match = re.match(r"-\s+(\S+)\s*(.*)$", head)
                if not match:
                    fail(f"{path}: unread net {head[:60]!r}")
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2)):
                    if inst.startswith(PREFIX):
                        pins[inst][pin] = match.group(1)
    for section in ("COMPONENTS", "NETS"):
        if section not in sections:
            fail(f"{path} has no {section} section")
    if not components:
        fail(f"{path} has no instance named {PREFIX}*")
    return components, pins


parser = argparse.ArgumentParser(description="spare and tie instances unchanged between two layouts")
parser.add_argument("--before", required=True, help="earlier DEF, such as the placed one")
parser.add_argument("--after", required=True, help="later DEF")
arguments = parser.parse_args()

before, before_pins = read_def(arguments.before)
after, after_pins = read_def(arguments.after)
changes = []
for name in sorted(set(before) | set(after)):
    if name not in after:
        changes.append(f"{name} is gone")
    elif name not in before:
        changes.append(f"{name} is new")
    else:
        if before[name] != after[name]:
            changes.append(f"{name}: {before[name][0]} {before[name][1]} became {after[name][0]} {after[name][1]}")
        if before_pins[name] != after_pins[name]:
            moved = sorted(pin for pin in set(before_pins[name]) | set(after_pins[name])
                           if before_pins[name].get(pin) != after_pins[name].get(pin))
            changes.append(f"{name}: pins " + ", ".join(
                f"{pin} {before_pins[name].get(pin, '-')} -> {after_pins[name].get(pin, '-')}" for pin in moved))
connections = sum(len(entry) for entry in before_pins.values())
print(f"spares_kept: {len(before)} spare and tie instances with {connections} pin connections in {arguments.before}")
for change in changes:
    print(f"  {change}")
if changes:
    fail(f"{len(changes)} changes in {arguments.after}")
print(f"spares_kept: PASS every one has the same cell, place, status and pins in {arguments.after}")
