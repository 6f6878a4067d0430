#!/usr/bin/env python3
"""Reads sign-off's routing check from a run of 'signoff run --only routing'
and writes its markers, one a line in sign-off's own form, for the routing
repair (flow/eco_drc.tcl). A check that did not end in pass, fail or open
(a failure listed in signoff/pending), a failed
item other than a routing rule, or a marker count that does not match the
marker list stops the repair: what is not a rule marker cannot be routed
around."""
import argparse
import json
import pathlib
import re
import sys


def fail(message):
    print(f"routing_markers: FAIL {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, type=pathlib.Path, help="the run's --out folder")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="marker list to write")
    args = parser.parse_args()

    report = args.run / "report.json"
    if not report.exists():
        fail(f"no report at {report}")
    checks = json.loads(report.read_text()).get("checks", {})
    routing = checks.get("routing")
    if routing is None:
        fail(f"no routing check in {report}")
    status = routing.get("status")
    if status not in ("pass", "fail", "open"):
        fail(f"routing check ended '{status}'")

    expected = 0
    for item in routing.get("items", []):
        if item.get("status") == "pass":
            continue
        name = item.get("name", "")
        if not name.startswith("rules/"):
            fail(f"routing item {name} is {item.get('status')}: {item.get('text')}")
        count = re.match(r"(\d+) in ", item.get("text", ""))
        if not count:
            fail(f"unread text of {name}: {item.get('text')}")
        expected += int(count.group(1))

    violations = args.run / "routing" / "violations.txt"
    lines = []
    if expected:
        if not violations.exists():
            fail(f"{expected} markers and no list at {violations}")
        lines = [line for line in violations.read_text().splitlines() if line.strip()]
        if len(lines) != expected:
            fail(f"{expected} markers counted and {len(lines)} listed in {violations}")
    elif status != "pass":
        fail(f"routing check {status} with no failed item")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("".join(line + "\n" for line in lines))
    print(f"routing_markers: PASS routing check {status}, {len(lines)} markers written to {args.out}")


if __name__ == "__main__":
    main()
