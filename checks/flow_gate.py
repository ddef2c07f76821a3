#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def figure(path, pattern):
    text = Path(path).read_text()
    match = re.search(pattern, text, re.M)
    if not match:
        raise SystemExit(f"FAIL {path}: no line matches '{pattern}'")
    return float(match[1])


def pending_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


parser = argparse.ArgumentParser()
parser.add_argument("--revision", required=True)
parser.add_argument("--stage", required=True)
parser.add_argument("--slack", required=True, help="the stage's slack report")
parser.add_argument("--route-log", help="the global route's log, for its overflow")
parser.add_argument("--pending", default="signoff/pending")
arguments = parser.parse_args()

rows = pending_rows(arguments.pending)
failed = False

wns = figure(arguments.slack, r"^wns max (-?[\d.]+)")
key = f"sstb_{arguments.revision}-{arguments.stage}-slack"
if wns < 0 and key not in rows:
    print(f"FAIL slack: {arguments.stage} WNS {wns:.1f} ps and no pending row {key}")
    failed = True
else:
    print(f"ok   slack: {arguments.stage} WNS {wns:.1f} ps" + (f" (pending: {key})" if wns < 0 else ""))

if arguments.route_log:
    overflow = figure(arguments.route_log, r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)")
    key = f"sstb_{arguments.revision}-{arguments.stage}-overflow"
    if overflow > 0 and key not in rows:
        print(f"FAIL overflow: {overflow:.0f} and no pending row {key}")
        failed = True
    else:
        print(f"ok   overflow: {overflow:.0f}" + (f" (pending: {key})" if overflow > 0 else ""))

sys.exit(1 if failed else 0)
