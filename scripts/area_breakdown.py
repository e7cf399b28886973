"""Cell area by kind in a database"""
# usage: openroad -python -no_splash scripts/area_breakdown.py DATABASE.odb
import os
import re
import sys
from collections import defaultdict

import odb

# Instance name prefixes that OpenROAD's resizer and tree builder give the cells they add
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "place", "load_slew", "max_length", "fanout", "input", "output",
                   "buffer", "gate_clone", "clone")
CLOCK_PREFIXES = ("clkbuf", "clkload", "delaybuf", "clknet")


def kind_of(inst):
    master = inst.getMaster()
    name = inst.getName()
    if master.isBlock():
        return "macros"
    if master.getName().startswith(("TAP", "FILL", "DECAP")):
        return "taps and fill"
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(CLOCK_PREFIXES) or master.getName().startswith("ICG"):
        return "clock tree and gates"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", master.getName()):
        return "registers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        print("usage: area_breakdown.py DATABASE.odb", file=sys.stderr)
        sys.exit(2)
    if not os.path.isfile(sys.argv[1]):
        print(f"area_breakdown: FAIL {sys.argv[1]} is missing", file=sys.stderr)
        sys.exit(1)
    database = odb.dbDatabase.create()
    if odb.read_db(database, sys.argv[1]) is None or database.getChip() is None:
        print(f"area_breakdown: FAIL could not read {sys.argv[1]}", file=sys.stderr)
        sys.exit(1)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron() ** 2
    area = defaultdict(float)
    count = defaultdict(int)
    for inst in block.getInsts():
        kind = kind_of(inst)
        master = inst.getMaster()
        area[kind] += master.getWidth() * master.getHeight() / scale
        count[kind] += 1

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / scale
    free = core_area - area["macros"]
    print(f"{'kind':24s} {'cells':>8s} {'area um2':>10s} {'% of core less macros':>22s}")
    for kind in sorted(area, key=lambda key: -area[key]):
        if kind == "macros":
            continue
        print(f"{kind:24s} {count[kind]:8,d} {area[kind]:10.1f} {100 * area[kind] / free:22.1f}")
    print(f"core {core_area:.1f} um2, macros {area['macros']:.1f} um2")


main()
