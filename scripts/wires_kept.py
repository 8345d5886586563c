#!/usr/bin/env python3
import argparse
import collections
import re
import sys

SECTIONS = ("VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS", "BLOCKAGES", "GROUPS", "SPECIALNETS", "NETS")


def parse(path):
    """Header lines, and each section as a dict of entry name to its text."""
    header = []
    sections = {}
    current = None
    name = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.rstrip("\n")
            if current is None:
                word = line.split(" ", 1)[0]
                if word in SECTIONS and line.rstrip().endswith(";"):
                    current = word
                    sections[current] = {}
                elif line.startswith("END DESIGN"):
                    return header, sections
                else:
                    header.append(line.strip())
                continue
            if line == "END " + current:
                if name is not None:
                    sys.exit(f"wires kept: FAIL, {path}:{number}: entry {name} has no terminating semicolon")
                current = None
                continue
            if line.startswith("    - "):
                if name is not None:
                    sys.exit(f"wires kept: FAIL, {path}:{number}: entry {name} has no terminating semicolon")
                name = line[6:].split(" ", 1)[0]
                if current == "BLOCKAGES":
                    name = f"{name} {len(sections[current])}"
                elif name in sections[current]:
                    sys.exit(f"wires kept: FAIL, {path}:{number}: {name} appears twice in {current}")
                sections[current][name] = []
            elif name is None:
                sys.exit(f"wires kept: FAIL, {path}:{number}: unparsed line: {line}")
            sections[current][name].append(line.strip())
            if line.rstrip().endswith(";"):
                name = None
    sys.exit(f"wires kept: FAIL, {path} has no END DESIGN")


def statement(text):
    """One wiring statement with every '*' replaced by the coordinate that it repeats."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    result = []
    previous = None
    index = 0
    after_rect = False
    while index < len(tokens):
        token = tokens[index]
        if token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            if not after_rect:
                if previous is not None:
                    values = [previous[i] if value == "*" and i < 2 else value for i, value in enumerate(values)]
                if "*" in values:
                    raise ValueError(f"'*' without a previous point: {text}")
                previous = values
            result.append("(" + " ".join(values) + ")")
            index = close + 1
            continue
        after_rect = token == "RECT"
        result.append(token)
        index += 1
    return " ".join(result)


def net_view(lines):
    """Pins, attributes and the multiset of wiring statements of one net."""
    text = " ".join(lines).rstrip(";").strip()
    parts = text.split(" + ")
    pins = sorted(re.findall(r"\( (\S+) (\S+) \)", parts[0]))
    attributes = []
    wiring = collections.Counter()
    for part in parts[1:]:
        keyword = part.split(" ", 1)[0]
        if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            for piece in re.split(r"\bNEW\b", part[len(keyword):]):
                if piece.strip():
                    wiring[(keyword, statement(piece.strip()))] += 1
        else:
            attributes.append(part.strip())
    return pins, sorted(attributes), wiring


parser = argparse.ArgumentParser(description="Compare every net's wiring between two DEFs of one block")
parser.add_argument("before", help="DEF before the ECO")
parser.add_argument("after", help="DEF after the ECO")
parser.add_argument("--changed", required=True, help="nets that the ECO may change, one a line")
args = parser.parse_args()

with open(args.changed) as handle:
    changed = {name.strip() for name in handle if name.strip()}
before_header, before = parse(args.before)
after_header, after = parse(args.after)
failures = []

# EVERYTHING BUT THE NETS
if before_header != after_header:
    failures.append("header lines (rows, tracks, die area) differ")
for section in SECTIONS:
    if section == "NETS":
        continue
    old = before.get(section, {})
    new = after.get(section, {})
    if section == "VIAS":
        lost = [name for name in old if old[name] != new.get(name)]
        if lost:
            failures.append(f"VIAS: {len(lost)} vias lost or redefined, {', '.join(lost[:5])}")
        continue
    differ = [name for name in set(old) | set(new) if old.get(name) != new.get(name)]
    if differ:
        failures.append(f"{section}: {len(differ)} entries differ, {', '.join(sorted(differ)[:5])}")
    elif section == "SPECIALNETS":
        print(f"wires kept: SPECIALNETS identical, {sum(len(lines) for lines in new.values())} lines")

# NETS
old_nets = before.get("NETS")
new_nets = after.get("NETS")
if old_nets is None or new_nets is None:
    sys.exit("wires kept: FAIL, a DEF has no NETS section")
missing = sorted(set(old_nets) - set(new_nets))
added = sorted(set(new_nets) - set(old_nets))
if missing:
    failures.append(f"{len(missing)} nets missing after, {', '.join(missing[:5])}")
if added:
    failures.append(f"{len(added)} nets added after, {', '.join(added[:5])}")
unknown = sorted(changed - set(new_nets))
if unknown:
    failures.append(f"{len(unknown)} listed nets are not in {args.after}, {', '.join(unknown[:5])}")

kept = 0
statements = 0
differ = []
for name in sorted(set(old_nets) & set(new_nets)):
    if name in changed:
        continue
    try:
        old_view = net_view(old_nets[name])
        new_view = net_view(new_nets[name])
    except ValueError as error:
        sys.exit(f"wires kept: FAIL, net {name}: {error}")
    if old_view != new_view:
        differ.append(name)
        continue
    kept += 1
    statements += sum(old_view[2].values())
if differ:
    failures.append(f"{len(differ)} unchanged nets differ, {', '.join(differ[:10])}")

unrouted = []
for name in sorted(changed & set(new_nets)):
    pins, attributes, wiring = net_view(new_nets[name])
    if len(pins) > 1 and not wiring:
        unrouted.append(name)
if unrouted:
    failures.append(f"{len(unrouted)} changed nets have no wires, {', '.join(unrouted[:10])}")

print(f"wires kept: {kept} nets with identical pins and wiring ({statements} wiring statements), "
      f"{len(changed)} changed nets left out of the comparison")
for failure in failures:
    print(f"wires kept: {failure}")
if failures:
    sys.exit("wires kept: FAIL")
print("wires kept: PASS")
