"""Cuts the pads, their bond pads, ports and pad nets out of a final DEF, as a small input for the pinout test."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    kept = []
    section = None
    entry = []
    for line in open(source, errors="replace"):
        if section is None:
            if line.startswith(("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN ", "UNITS", "DIEAREA")):
                kept.append(line)
            elif re.match(r"(COMPONENTS|PINS|SPECIALNETS) \d+", line):
                section = line.split()[0]
                body = []
            continue
        if line.startswith(f"END {section}"):
            kept += [f"{section} {len(body)} ;\n"] + body + [line]
            section = None
            continue
        entry.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = "".join(entry)
        entry = []
        if section == "COMPONENTS" and re.match(r"\s*- (IO_BOND_)?u_pad_", text):
            body.append(text)
        elif section == "PINS" and re.search(r"\+ USE (SIGNAL|CLOCK)", text):
            body.append(text)
        elif section == "SPECIALNETS" and "u_pad_" in text and re.search(r"\+ USE (SIGNAL|CLOCK)", text):
            body.append(re.sub(r"\s\+ (ROUTED|FIXED) .*?(?=;)", " ", text, flags=re.S))
    kept.append("END DESIGN\n")
    with open(target, "w") as handle:
        handle.write(f"# Pads of {source}, cut by tests/handoff/cut_pads.py\n")
        handle.writelines(kept)


if __name__ == "__main__":
    main()
