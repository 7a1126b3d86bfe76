#!/usr/bin/env python3
import argparse
import hashlib
import json
import sys
from pathlib import Path

ITEMS_SHOWN = 5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    report = json.loads(args.report.read_text())

    # Layout judged
    # A whole run names the GDS among its inputs, and a run of the timing checks alone names the DEF.
    judged = {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith((".gds", ".def"))}
    if not judged:
        print(f"signoff_excerpt: {args.report} names no GDS or DEF among its inputs", file=sys.stderr)
        return 1
    layout = []
    for delivered in (args.gds, args.def_file):
        digest = hashlib.sha256(delivered.read_bytes()).hexdigest()
        suffix = delivered.suffix
        for path, judged_digest in judged.items():
            if path.endswith(suffix) and judged_digest != digest:
                print(f"signoff_excerpt: {args.report} judged {path} with another content than {delivered}",
                      file=sys.stderr)
                return 1
            if path.endswith(suffix):
                layout.append(f"{delivered.name} sha256 {digest}")

    lines = [f"verdict: SIGNOFF {report['verdict']} {report['name']}",
             f"judged: {', '.join(layout)}",
             ""]
    if report.get("not_run"):
        lines += [f"not run: {', '.join(report['not_run'])}", ""]

    # Checks
    for name, result in report["checks"].items():
        items = result.get("items", [])
        missed = [item for item in items if item["status"] != "pass"]
        passed = len(items) - len(missed)
        lines.append(f"{result['status'].upper():<5} {name:<12} {passed} of {len(items)} items passed")
        for item in missed[:ITEMS_SHOWN]:
            pending = f" [open: {item['pending']}]" if "pending" in item else ""
            lines.append(f"      {item['status']} {item['name']}: {item['text']}{pending}")
        if len(missed) > ITEMS_SHOWN:
            lines.append(f"      and {len(missed) - ITEMS_SHOWN} more")
        lines += [f"      note: {note}" for note in result.get("notes", [])]

    # Figures
    lines.append("")
    for name, value in sorted(report.get("figures", {}).items()):
        lines.append(f"{name} {value:.6g}" if isinstance(value, (int, float)) else f"{name} {value}")

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print(f"signoff_excerpt: wrote {args.out}, verdict {report['verdict']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
