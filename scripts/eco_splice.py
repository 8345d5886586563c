#!/usr/bin/env python3
import argparse
import re
import sys


def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section_bounds(lines, keyword):
    start = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " ") and line.rstrip().endswith(";"):
            start = index
        elif start is not None and line == "END " + keyword:
            return start, index
    if start is None:
        return None
    sys.exit(f"eco splice: FAIL, section {keyword} has no end")


def entries(lines, bounds):
    """Entries of a DEF section by name, each as its list of lines."""
    found = {}
    start, end = bounds
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            if name is not None:
                sys.exit(f"eco splice: FAIL, entry {name} has no terminating semicolon")
            name = line[6:].split(" ", 1)[0]
            found[name] = [line]
        elif name is None:
            sys.exit(f"eco splice: FAIL, unparsed line: {line}")
        else:
            found[name].append(line)
        if line.rstrip().endswith(";"):
            name = None
    if name is not None:
        sys.exit(f"eco splice: FAIL, entry {name} has no terminating semicolon")
    return found


def connections(entry):
    head = " ".join(entry).split(" + ", 1)[0]
    return sorted(re.findall(r"\( (\S+) (\S+) \)", head))


def vias_used(entry):
    used = set()
    for line in entry:
        match = re.search(r"\) (\S+)\s*;?\s*$", line)
        if match and match.group(1) not in ("RECT", "+", ";") and not match.group(1).startswith("("):
            used.add(match.group(1))
    return used


parser = argparse.ArgumentParser(description="Replace the changed nets of a DEF with their routed copies")
parser.add_argument("patched", help="DEF of the edited database")
parser.add_argument("routed", help="DEF written by the ECO routing session")
parser.add_argument("nets", help="changed nets, one a line")
parser.add_argument("output", help="spliced DEF")
args = parser.parse_args()

with open(args.nets) as handle:
    changed = [name.strip() for name in handle if name.strip()]
if not changed:
    sys.exit("eco splice: FAIL, no changed nets listed")

patched = read_lines(args.patched)
routed = read_lines(args.routed)
patched_nets_bounds = section_bounds(patched, "NETS")
routed_nets_bounds = section_bounds(routed, "NETS")
if patched_nets_bounds is None or routed_nets_bounds is None:
    sys.exit("eco splice: FAIL, a DEF has no NETS section")
patched_nets = entries(patched, patched_nets_bounds)
routed_nets = entries(routed, routed_nets_bounds)

# NETS
# The routing session held every other net as special, so in its NETS section only the changed nets have wires.
errors = []
listed = set(changed)
extra = sorted(name for name, entry in routed_nets.items()
               if name not in listed and any("+ ROUTED" in line for line in entry))
if extra:
    errors.append(f"{len(extra)} nets off the list have wires in the routed DEF, {', '.join(extra[:5])}")
for name in changed:
    if name not in patched_nets:
        errors.append(f"{name} is not in {args.patched}")
    elif name not in routed_nets:
        errors.append(f"{name} is not in {args.routed}")
    elif connections(patched_nets[name]) != connections(routed_nets[name]):
        errors.append(f"{name} has other pins in the routed DEF")
    elif len(connections(routed_nets[name])) > 1 and not any("+ ROUTED" in line for line in routed_nets[name]):
        errors.append(f"{name} has no wires in the routed DEF")
if errors:
    for error in errors:
        print(f"eco splice: {error}")
    sys.exit("eco splice: FAIL")

# VIAS
# Vias that the router generated are defined in its own DEF and copied over. Others are the technology's.
patched_vias_bounds = section_bounds(patched, "VIAS")
routed_vias_bounds = section_bounds(routed, "VIAS")
patched_vias = entries(patched, patched_vias_bounds) if patched_vias_bounds else {}
routed_vias = entries(routed, routed_vias_bounds) if routed_vias_bounds else {}
new_vias = []
for name in sorted(set().union(*(vias_used(routed_nets[net]) for net in changed))):
    if name in patched_vias:
        if name in routed_vias and routed_vias[name] != patched_vias[name]:
            sys.exit(f"eco splice: FAIL, via {name} is defined differently in the two DEFs")
    elif name in routed_vias:
        new_vias.append(name)

# SPLICE
output = []
index = 0
start, end = patched_nets_bounds
while index < len(patched):
    line = patched[index]
    if new_vias and patched_vias_bounds and index == patched_vias_bounds[0]:
        count = len(patched_vias) + len(new_vias)
        output.append(f"VIAS {count} ;")
        index += 1
        continue
    if new_vias and patched_vias_bounds and index == patched_vias_bounds[1]:
        for name in new_vias:
            output.extend(routed_vias[name])
    if new_vias and not patched_vias_bounds and line.startswith("COMPONENTS "):
        output.append(f"VIAS {len(new_vias)} ;")
        for name in new_vias:
            output.extend(routed_vias[name])
        output.append("END VIAS")
    if start < index < end and line.startswith("    - "):
        name = line[6:].split(" ", 1)[0]
        length = len(patched_nets[name])
        if name in listed:
            output.extend(routed_nets[name])
        else:
            output.extend(patched[index:index + length])
        index += length
        continue
    output.append(line)
    index += 1

with open(args.output, "w") as handle:
    handle.write("\n".join(output))
print(f"eco splice: {len(changed)} nets spliced, {len(new_vias)} vias added, {args.output}")
