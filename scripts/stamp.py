#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("stamp")
parser.add_argument("--files", nargs="*", default=[])
parser.add_argument("--settings", nargs="*", default=[])
args = parser.parse_args()

digest = hashlib.sha256()
for name in args.files:
    if not os.path.isfile(name):
        sys.exit(f"stamp: missing input {name}")
    digest.update(name.encode() + b"\0")
    with open(name, "rb") as handle:
        digest.update(hashlib.sha256(handle.read()).digest())
for setting in args.settings:
    digest.update(b"setting\0" + setting.encode() + b"\0")
line = digest.hexdigest() + "\n"

# Rewrite the stamp only when its content changes, so that make redoes a stage
# only when an input or a setting differs.
old = None
if os.path.exists(args.stamp):
    with open(args.stamp) as handle:
        old = handle.read()
if old != line:
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(line)
