#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
parser.add_argument("--log", required=True)
parser.add_argument("command", nargs=argparse.REMAINDER)
arguments = parser.parse_args()

log = pathlib.Path(arguments.log)
with log.open("w") as output:
    result = subprocess.run(arguments.command, stdout=output, stderr=subprocess.STDOUT)

lines = log.read_text(errors="replace").splitlines()
passed = result.returncode == 0 and any(line.startswith("PASS") for line in lines)
summary = [line for line in lines if line.startswith(("PASS", "FAIL", "ERROR", "  ")) or "Error" in line]
label = " ".join(pathlib.Path(arguments.command[0]).parts[-1:] + tuple(arguments.command[1:]))

if passed == (arguments.expect == "pass"):
    print(f"ok     {label}: {summary[-1] if summary else 'no output'}")
    sys.exit(0)
print(f"WRONG  {label} (expected {arguments.expect}), see {log}")
for line in summary[:10]:
    print("       " + line)
sys.exit(1)
