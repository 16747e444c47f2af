#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_record.py  Functional ECO record from the DEF before and after
# ----------------------------------------------------------------------------

import argparse
import hashlib
import re
from collections import Counter

LISTED = 40
FILL = re.compile(r"^sg13g2_(fill|decap)")
SEGMENT = re.compile(r"\b(?:ROUTED|FIXED|COVER|NEW)\s+")


def digest(text):
    return hashlib.blake2b(text.encode(), digest_size=12).digest()


def statements(path, keep=None):
    """Components and nets by name, with the other sections as a whole.
    Statements are kept as digests, or as text for the names in keep."""
    components = {}
    nets = {}
    texts = {}
    sections = {}
    section = "HEADER"
    other = []
    current = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if section in ("COMPONENTS", "NETS"):
                if words[:2] == ["END", section]:
                    section = "HEADER"
                    continue
                current.append(line.strip())
                if not line.rstrip().endswith(";"):
                    continue
                text = " ".join(current)
                current = []
                name = text.split()[1]
                if section == "COMPONENTS":
                    fields = text.split()
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    components[name] = (fields[2], place.groups() if place else None)
                else:
                    nets[name] = digest(text)
                    if keep is not None and name in keep:
                        texts[name] = text
                continue
            if words and words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                sections[section] = digest("".join(other))
                other = []
                section = words[0]
                continue
            if words and words[0] in ("VIAS", "NONDEFAULTRULES", "REGIONS", "PINS", "BLOCKAGES",
                                      "SPECIALNETS", "GROUPS") and len(words) == 3:
                sections[section] = digest("".join(other))
                other = []
                section = words[0]
            other.append(line)
    sections[section] = digest("".join(other))
    return components, nets, texts, sections


def segments(text):
    """Route pieces of a net statement by layer."""
    pieces = Counter()
    for piece in SEGMENT.split(text)[1:]:
        piece = piece.split(" + ")[0].split(" ;")[0].strip()
        if piece:
            pieces[piece] += 1
    return pieces


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--changes", required=True, help="summary of the netlist comparison")
    parser.add_argument("--nets", required=True, help="nets whose wires the ECO removed")
    args = parser.parse_args()

    before_cells, before_nets, _, before_sections = statements(args.before)
    after_cells, after_nets, _, after_sections = statements(args.after)
    changed = {name for name in before_nets.keys() & after_nets.keys() if before_nets[name] != after_nets[name]}
    before_texts = after_texts = {}
    if changed:
        _, _, before_texts, _ = statements(args.before, changed)
        _, _, after_texts, _ = statements(args.after, changed)

    added = sorted(after_cells.keys() - before_cells.keys())
    removed = sorted(before_cells.keys() - after_cells.keys())
    kept = before_cells.keys() & after_cells.keys()
    # Fill is placed anew around the edits, so a filler's name can come back
    # on another master or place
    kept = {name for name in kept if not FILL.match(before_cells[name][0])}
    replaced = sorted(name for name in kept if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in kept if before_cells[name][1] != after_cells[name][1])
    fill_added = [name for name in added if FILL.match(after_cells[name][0])]
    fill_removed = [name for name in removed if FILL.match(before_cells[name][0])]
    logic_added = [name for name in added if not FILL.match(after_cells[name][0])]
    logic_removed = [name for name in removed if not FILL.match(before_cells[name][0])]

    layers = Counter()
    for name in changed:
        old = segments(before_texts[name])
        new = segments(after_texts[name])
        for piece, count in ((old - new) + (new - old)).items():
            layers[piece.split()[0]] += count

    with open(args.nets) as listed:
        rerouted = [line.strip() for line in listed if line.strip()]
    with open(args.changes) as summary:
        netlist = summary.read().split("\n\n")[0].splitlines()

    print("Functional ECO record")
    print()
    print("Netlist comparison")
    for line in netlist:
        print("  " + line)
    print()
    print("Layout, DEF before and after")
    rows = [
        ("cells added", len(logic_added)),
        ("cells removed", len(logic_removed)),
        ("cells with another master", len(replaced)),
        ("cells moved", len(moved)),
        ("fill cells added", len(fill_added)),
        ("fill cells removed", len(fill_removed)),
        ("nets added", len(after_nets.keys() - before_nets.keys())),
        ("nets removed", len(before_nets.keys() - after_nets.keys())),
        ("nets with other pins or wires", len(changed)),
        ("nets whose wires the ECO removed", len(rerouted)),
    ]
    for label, value in rows:
        print(f"  {label:36s} {value}")
    touched = " ".join(f"{layer} ({count})" for layer, count in sorted(layers.items())) or "none"
    print(f"  {'layers touched (route pieces)':36s} {touched}")
    unchanged = [name for name in before_sections if before_sections[name] == after_sections.get(name)]
    differing = sorted(set(before_sections) ^ set(after_sections)
                       | {name for name in before_sections if before_sections[name] != after_sections.get(name)})
    print(f"  {'sections unchanged':36s} {' '.join(unchanged) or 'none'}")
    print(f"  {'sections changed':36s} {' '.join(differing) or 'none'}")
    print()
    for title, names in (("added", logic_added), ("removed", logic_removed), ("replaced", replaced),
                         ("moved", moved)):
        for name in names[:LISTED]:
            cell = after_cells.get(name) or before_cells.get(name)
            print(f"  cell {title:9s} {cell[0]:24s} {name}")
        if len(names) > LISTED:
            print(f"  cell {title:9s} ... {len(names) - LISTED} more")
    for name in rerouted[:LISTED]:
        print(f"  net rerouted   {name}")
    if len(rerouted) > LISTED:
        print(f"  net rerouted   ... {len(rerouted) - LISTED} more")


if __name__ == "__main__":
    main()
