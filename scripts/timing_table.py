#!/usr/bin/env python3
"""Tabulates the per-session timing lines and fails on negative slack or a missing session."""
import argparse
import re
import sys

LINE = re.compile(r"^timing (\S+) (\S+) (\S+) setup (\S+) tns (\S+) hold (\S+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()

    failures = []
    rows = []
    for path in args.reports:
        try:
            with open(path) as report:
                lines = [LINE.match(line.strip()) for line in report if line.strip()]
        except OSError as error:
            failures.append(f"{path}: {error.strerror}")
            continue
        if len(lines) != 1 or lines[0] is None:
            failures.append(f"{path}: no single timing line")
            continue
        mode, corner, revision, setup, tns, hold = lines[0].groups()
        try:
            setup, tns, hold = float(setup), float(tns), float(hold)
        except ValueError:
            failures.append(f"{path}: slack is not a number")
            continue
        rows.append((mode, corner, revision, setup, tns, hold))
        for check, slack in (("setup", setup), ("hold", hold)):
            if slack < 0.0:
                failures.append(f"{mode} {corner} {revision}: {check} slack {slack:+.3f} ns")

    print(f"{'mode':6} {'corner':6} {'liberty':9} {'setup':>8} {'tns':>8} {'hold':>8}")
    for mode, corner, revision, setup, tns, hold in rows:
        print(f"{mode:6} {corner:6} {revision:9} {setup:+8.3f} {tns:8.3f} {hold:+8.3f}")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {len(rows)} sessions, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main())
