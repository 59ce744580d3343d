#!/usr/bin/env python3
"""Fail on every floor that the ECO's close stage reported missed."""

import sys
from pathlib import Path

reports = Path(sys.argv[1] if len(sys.argv) > 1 else "build/eco/reports")
misses = []
status = 0
for corner in ("slow", "typical", "fast"):
    path = reports / f"close_{corner}.rpt"
    if not path.is_file():
        print(f"FAIL: {path} is missing")
        status = 1
        continue
    lines = path.read_text().splitlines()
    if not any(line.startswith("final ") for line in lines):
        print(f"FAIL: {path} has no final figures; the stage did not finish")
        status = 1
    misses += [f"{corner}: {line[6:]}" for line in lines if line.startswith("miss: ")]
for miss in misses:
    print(f"  {miss}")
if misses:
    print(f"FAIL: {len(misses)} floors of the ECO missed")
    status = 1
elif status == 0:
    print("PASS: every floor of the ECO held at SS, TT and FF")
sys.exit(status)
