#!/usr/bin/env python3
"""Static IR drop summed over the slice and the top, per rail."""

import argparse
import hashlib
import json
import os
import re
import sys

SUM_MAX_PCT = 3.0
RAILS = ("VDD", "VSS")
DROP = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV(?: at (.*))?$")


class Missing(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


# Read one level's drops from its sign-off report
def read_level(path, top):
    report_path = os.path.join(path, "report.json") if os.path.isdir(path) else path
    if not os.path.isfile(report_path):
        raise Missing(f"{report_path} does not exist")
    try:
        with open(report_path) as stream:
            report = json.load(stream)
        ir = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError) as error:
        raise Missing(f"{report_path} has no readable ir check ({error!r})")
    if report.get("top") != top:
        raise Missing(f"{report_path} is a report of {report.get('top')}, not of {top}")
    if ir.get("status") not in ("pass", "fail"):
        raise Missing(f"{report_path}: the ir check did not run (status {ir.get('status')})")
    print(f"check_ir_sum: {top}: {report_path}, verdict {report.get('verdict')}, ir {ir['status']}")
    for note in ir.get("notes", []):
        print(f"check_ir_sum: {top}:   note: {note}")

    # Refuse a report of another layout
    for name, digest in report.get("inputs", {}).items():
        if name.endswith(".odb") and os.path.isfile(name) and sha256(name) != digest:
            raise Missing(f"{report_path} was run on another {name} than the one in the build")

    drops = {}
    items = {item.get("name"): item for item in ir.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            raise Missing(f"{report_path} has no IR drop for {rail}")
        found = DROP.match(item.get("text", ""))
        if not found or float(found.group(1)) <= 0:
            raise Missing(f"{report_path}: drop/{rail} reads '{item.get('text')}'")
        percent, limit, millivolts = (float(value) for value in found.groups()[:3])
        fed = re.search(rf"\b{rail} at the (\d+) points of power\.sources", " ".join(ir.get("notes", [])))
        drops[rail] = {"percent": percent, "limit": limit, "mv": millivolts, "points": fed and int(fed.group(1)),
                       "supply": millivolts / percent * 100, "where": found.group(4) or "?"}
        print(f"check_ir_sum: {top}: {rail} {millivolts:.2f} mV, {percent:.3f}% (level limit {limit:g}%) "
              f"at {drops[rail]['where']}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("slice_report", help="the slice's sign-off output folder or its report.json")
    parser.add_argument("top_report", help="the top's sign-off output folder or its report.json")
    args = parser.parse_args()

    # Read both levels
    try:
        slice_drops = read_level(args.slice_report, "tce_slice")
        top_drops = read_level(args.top_report, "tce_top")
    except (Missing, OSError) as error:
        print(f"check_ir_sum: FAIL could not run: {error}")
        return 1

    # Sum each rail against the supply that sign-off used
    supplies = [drops[rail]["supply"] for drops in (slice_drops, top_drops) for rail in RAILS]
    supply = sum(supplies) / len(supplies)
    if max(supplies) - min(supplies) > 0.01 * supply:
        print(f"check_ir_sum: FAIL the reports imply different supplies: "
              + ", ".join(f"{value:.1f} mV" for value in supplies))
        return 1
    print(f"check_ir_sum: supply {supply / 1000:.3f} V, as sign-off's IR analysis used it")
    faults = []
    for rail in RAILS:
        total = slice_drops[rail]["mv"] + top_drops[rail]["mv"]
        percent = 100 * total / supply
        print(f"check_ir_sum: {rail}: slice {slice_drops[rail]['mv']:.2f} mV + top {top_drops[rail]['mv']:.2f} mV "
              f"= {total:.2f} mV, {percent:.2f}% (at most {SUM_MAX_PCT:g}%)")
        if percent > SUM_MAX_PCT:
            faults.append(f"{rail} drops {percent:.2f}% over both levels")

        # Refuse a slice fed along its whole pins
        # Such a feed leaves out the drop between the top's vias on a pin, so the two levels would not add up.
        if not slice_drops[rail]["points"]:
            faults.append(f"the slice's {rail} analysis was not fed at the points of power.sources, so the sum leaves a gap")
    for fault in faults:
        print(f"check_ir_sum: FAIL {fault}")
    if faults:
        return 1
    print("check_ir_sum: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
