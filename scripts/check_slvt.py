# SLVT share check

import argparse
import os
import re
import sys

from openroad import Design, Tech

SHARE_MAX = 0.32
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")

# Fill, decap and tap cells are physical only, and the flow takes them in one fixed flavour, so they stay
# out of the share that is judged: counted in, they would dilute it.
PHYSICAL = ("CORE_SPACER", "CORE_WELLTAP")


def report(message):
    print(message, flush=True)


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


# Count the flavours of one layout
def count(path, edit):
    if not os.path.isfile(path):
        raise RuntimeError(path + " does not exist")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    if edit:
        design.evalTclString("source " + edit)
        report("  edited by " + edit)
    block = design.getBlock()
    counts = {"SL": 0, "L": 0, "R": 0, "physical": 0, "blocks": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            counts["blocks"][master.getName()] = counts["blocks"].get(master.getName(), 0) + 1
            continue
        if master.getType() in PHYSICAL:
            counts["physical"] += 1
            continue
        flavour = FLAVOUR.search(master.getName())
        if not flavour:
            raise RuntimeError("%s: master %s has no ASAP7 flavour" % (inst.getName(), master.getName()))
        counts[flavour.group(1)] += 1
    counts["name"] = block.getName()
    return counts


def show(label, counts, copies=1):
    cells = sum(counts[flavour] for flavour in ("SL", "L", "R")) * copies
    slvt = counts["SL"] * copies
    everything = cells + counts["physical"] * copies
    share = percent(slvt, cells)
    report("%-28s SLVT %7d of %7d cells, %5.1f%% (at most %.0f%%), %5.1f%% with %d fill and tap cells counted in"
           % (label, slvt, cells, share, 100 * SHARE_MAX, percent(slvt, everything), counts["physical"] * copies))
    return share


def main():
    parser = argparse.ArgumentParser(description="SLVT share per level and over the design")
    parser.add_argument("slice_layout", help="the slice's final database (eco.odb)")
    parser.add_argument("top_layout", help="the top's final database (final.odb)")
    parser.add_argument("--block", default="tce_slice", help="master of the hardened slice")
    parser.add_argument("--edit", help="Tcl file sourced on each layout after it is read")
    args = parser.parse_args()

    # Read both levels
    report("SLVT check: %s and %s" % (args.slice_layout, args.top_layout))
    report("Counted: standard cells with a logic function; fill, decap and tap cells are left out of the share")
    try:
        report("Reading " + args.slice_layout)
        slice_counts = count(args.slice_layout, args.edit)
        report("Reading " + args.top_layout)
        top_counts = count(args.top_layout, args.edit)
    except Exception as error:
        report("SLVT check could not run: %s" % error)
        return 1
    copies = top_counts["blocks"].get(args.block, 0)
    if slice_counts["name"] != args.block or not copies:
        report("SLVT check could not run: the top holds %d copies of %s, and the slice layout is %s"
               % (copies, args.block, slice_counts["name"]))
        return 1

    # Judge each level and the whole design
    shares = [
        ("tce_slice, one copy", show("tce_slice, one copy", slice_counts)),
        ("tce_top, own cells", show("tce_top, own cells", top_counts)),
    ]
    whole = {key: top_counts[key] + copies * slice_counts[key] for key in ("SL", "L", "R", "physical")}
    label = "design, top and %d slices" % copies
    shares.append((label, show(label, whole)))
    missed = [name for name, share in shares if share > 100 * SHARE_MAX]
    for name in missed:
        report("  FAIL %s is over %.0f%% SLVT" % (name, 100 * SHARE_MAX))
    if missed:
        report("SLVT check failed")
        return 1
    report("SLVT check passed")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
