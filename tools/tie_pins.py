"""Copies a flat netlist with chosen pins of chosen instances tied to a constant."""

import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--tie", action="append", default=[], help="INSTANCE_PATTERN/PIN=VALUE, as u_pad_scan_out_*/c2p=1'b0")
    args = parser.parse_args()

    ties = [re.fullmatch(r"(.+)/(\w+)=(\S+)", tie).groups() for tie in args.tie]
    found = 0

    def tied(match):
        nonlocal found
        name = match[2].lstrip("\\")
        text = match[0]
        for pattern, pin, value in ties:
            if fnmatch.fnmatchcase(name, pattern):
                text, count = re.subn(rf"(\.{pin}\s*\()[^()]*(\))", rf"\g<1>{value}\g<2>", text)
                found += count
        return text

    text = re.sub(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((?:[^;]|\n)*?\)\s*;", tied, open(args.source).read(), flags=re.M)
    if not found:
        raise SystemExit(f"no pin matches {args.tie}")
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
