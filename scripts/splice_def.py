#!/usr/bin/env python3
import argparse
import re
import sys


def net_entries(text, path):
    """Each net of the NETS section by name, as the text of its entry."""
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.S | re.M)
    if not match:
        sys.exit(f"{path}: no NETS section")
    body_start = match.start(2)
    entries = {}
    for entry in re.finditer(r"^\s*- (\S+)(.*?;)\s*$", match.group(2), re.S | re.M):
        entries[entry.group(1)] = (body_start + entry.start(), body_start + entry.end(), entry.group(0))
    if len(entries) != int(match.group(1)):
        sys.exit(f"{path}: {len(entries)} nets read, {match.group(1)} declared")
    return entries


def connections(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="Take the wires of the touched nets from the routing session's DEF.")
    parser.add_argument("--patched", required=True, help="DEF of the patched netlist, touched nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the routing session")
    parser.add_argument("--nets", required=True, help="names of the touched nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    patched = open(args.patched).read()
    routed = open(args.routed).read()
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit(f"{args.nets} names no net")
    patched_entries = net_entries(patched, args.patched)
    routed_entries = net_entries(routed, args.routed)

    # SPLICE
    # Entries are replaced from the end, so that earlier offsets stay valid.
    replacements = []
    for name in names:
        escaped = re.sub(r"([\[\]])", r"\\\1", name)
        key = name if name in patched_entries else escaped
        if key not in patched_entries or key not in routed_entries:
            sys.exit(f"net {name} missing from one of the DEF files")
        start, end, entry = patched_entries[key]
        new_entry = routed_entries[key][2]
        if connections(entry) != connections(new_entry):
            sys.exit(f"net {name} connects other pins in the routed DEF")
        if "ROUTED" not in new_entry and len(connections(new_entry)) > 1:
            sys.exit(f"net {name} has no wires in the routed DEF")
        replacements.append((start, end, new_entry))
    for start, end, new_entry in sorted(replacements, reverse=True):
        patched = patched[:start] + new_entry + patched[end:]
    open(args.out, "w").write(patched)
    print(f"{len(replacements)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
