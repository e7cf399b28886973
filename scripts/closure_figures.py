#!/usr/bin/env python3
"""Closure figures from a sign-off output folder"""
import argparse
import json
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"closure_figures: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        rows.append(line.split("\t"))
    if not any(row[0] == "end" for row in rows):
        fail(f"{path} has no end line")
    return rows


def clock_names(rows):
    return [row[1] for row in rows if row[0] == "clock"]


# Map each endpoint to the clock that captures it
# Registers by their clock pin's clock, ports by their output delay's clock, pins of a hardened block by
# the block's clock (SRAMs too, whose clock pins sign-off lists without a clock), and ports that have only a path delay to "path delay". Clock gate and SRAM pins take
# the clock of their path's start point, since each of those paths stays inside one clock.
def endpoint_clocks(rows, block_clock):
    register_clock = {}
    for row in rows:
        if row[0] == "sink":
            instance = row[2].rsplit("/", 1)[0]
            register_clock[instance] = row[1]
    for row in rows:
        if row[0] == "register":
            instance = row[1].rsplit("/", 1)[0]
            if instance not in register_clock and block_clock:
                register_clock[instance] = block_clock
    port_clock = {}
    input_clock = {}
    for row in rows:
        if row[0] == "sdc" and row[1] == "set_input_delay":
            clock = row[row.index("-clock") + 1].removeprefix("clocks:")
            input_clock[row[-1].removeprefix("ports:")] = clock
        if row[0] == "sdc" and row[1] == "set_output_delay":
            clock = row[row.index("-clock") + 1].removeprefix("clocks:")
            port_clock[row[-1].removeprefix("ports:")] = clock
    path_delay_ports = set()
    for row in rows:
        if row[0] == "sdc" and row[1] == "set_max_delay" and "-to" in row:
            for field in row[row.index("-to") + 1:]:
                path_delay_ports.update(re.findall(r"ports:([^ }]+)", field))
    return register_clock, port_clock, path_delay_ports, input_clock


def clock_of(endpoint, startpoint, maps, block_clock):
    register_clock, port_clock, path_delay_ports, input_clock = maps
    if "/" in endpoint:
        instance = endpoint.rsplit("/", 1)[0]
        if instance in register_clock:
            return register_clock[instance]
        if block_clock and re.fullmatch(r"u_slice\d+", instance):
            return block_clock
        start = startpoint.rsplit("/", 1)[0] if "/" in startpoint else None
        if start in register_clock:
            return register_clock[start]
        if start is None and startpoint in input_clock:
            return input_clock[startpoint]
        return None
    if endpoint in port_clock:
        return port_clock[endpoint]
    if endpoint in path_delay_ports:
        return "path delay"
    return None


def main():
    parser = argparse.ArgumentParser(description="WNS and TNS per clock, mode and corner from sign-off's timing tables")
    parser.add_argument("signoff_dir", type=Path)
    parser.add_argument("--block-clock", required=True, help="clock of the SRAMs and hardened blocks")
    args = parser.parse_args()

    report = args.signoff_dir / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    figures = json.loads(report.read_text())["figures"]

    print(f"closure_figures: reading {args.signoff_dir}", file=sys.stderr)
    lines = []
    for mode in MODES:
        for corner in CORNERS:
            table = args.signoff_dir / "timing" / mode / corner / "sta.tsv"
            rows = read_table(table)
            maps = endpoint_clocks(rows, args.block_clock)
            totals = {}
            for row in rows:
                if row[0] != "slack":
                    continue
                kind = "setup" if row[1] == "max" else "hold"
                clock = clock_of(row[5], row[6], maps, args.block_clock)
                if clock is None:
                    fail(f"{table}: no clock found for endpoint {row[5]}")
                slack = float(row[4])
                entry = totals.setdefault((clock, kind), [slack, 0.0, 0])
                entry[0] = min(entry[0], slack)
                entry[1] += min(slack, 0.0)
                entry[2] += 1
            for clock in clock_names(rows) + ["path delay"]:
                setup = totals.get((clock, "setup"))
                hold = totals.get((clock, "hold"))
                if setup is None and hold is None:
                    continue
                cells = [mode, corner, clock]
                for entry in (setup, hold):
                    if entry is None:
                        cells += ["", "", ""]
                    else:
                        cells += [f"{entry[0] * 1000:+.1f}", f"{entry[1] * 1000:.1f}", f"{entry[2]:,}"]
                lines.append(cells)
            print(f"closure_figures: {mode} {corner} read", file=sys.stderr)

    header = ["Mode", "Corner", "Clock", "Setup WNS (ps)", "Setup TNS (ps)", "Setup endpoints",
              "Hold WNS (ps)", "Hold TNS (ps)", "Hold endpoints"]
    print(".. csv-table::")
    print("   :header: " + ", ".join(f'"{cell}"' for cell in header))
    print()
    for cells in lines:
        print("   " + ", ".join(f'"{cell}"' for cell in cells))
    print()
    print(f"Sign-off verdict {json.loads(report.read_text())['verdict']}, "
          f"utilisation_pct {figures.get('utilisation_pct', float('nan')):.1f}, "
          f"placed cells {figures.get('placed_cells', 0):,}, IR drop {figures.get('ir_drop_pct', float('nan')):.3f}%.")


if __name__ == "__main__":
    main()
