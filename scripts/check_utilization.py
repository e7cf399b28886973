# Utilization of the final layouts

import argparse
import os
import sys

from openroad import Design, Tech

# The slice's outline is sized for 51% at the start, and the final revision's 8% more logic takes it to
# 0.51 x 1.08 = 55.08%. No margin is given over that, so the end figure is held to it as it stands.
SLICE_START = 0.51
SLICE_END = SLICE_START * 1.08

FILL = "CORE_SPACER"
TAP = "CORE_WELLTAP"


def report(message):
    print(message, flush=True)


# Sum the areas of one layout
def measure(path):
    if not os.path.isfile(path):
        raise RuntimeError(path + " does not exist")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    scale = float(block.getDbUnitsPerMicron()) ** 2
    core = block.getCoreArea()
    areas = {"core": core.dx() * core.dy() / scale, "macro": 0.0, "logic": 0.0, "tap": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        if master.isBlock():
            areas["macro"] += area
        elif master.getType() == FILL:
            areas["fill"] += area
        elif master.getType() == TAP:
            areas["tap"] += area
        else:
            areas["logic"] += area
    if areas["core"] <= areas["macro"]:
        raise RuntimeError("%s: the macros fill the core" % path)
    areas["name"] = block.getName()
    return areas


def main():
    parser = argparse.ArgumentParser(description="utilization of each level in the plan's and sign-off's figures")
    parser.add_argument("layouts", nargs="+", help="final databases, the slice's (eco.odb) and the top's (final.odb)")
    parser.add_argument("--slice", default="tce_slice", help="the level that the plan sizes")
    args = parser.parse_args()

    report("Utilization check: " + ", ".join(args.layouts))
    report("Plan: standard cells and taps, without fill and decap, over the core less macros")
    report("Sign-off: utilisation_pct, standard cells, taps and macros over the core")
    failed = False
    levels = []
    for path in args.layouts:
        # Read the layout
        report("Reading " + path)
        try:
            areas = measure(path)
        except Exception as error:
            report("  FAIL %s could not be read: %s" % (path, error))
            failed = True
            continue
        levels.append(areas["name"])
        free = areas["core"] - areas["macro"]
        cells = areas["logic"] + areas["tap"]
        plan = cells / free
        signoff = (cells + areas["macro"]) / areas["core"]
        share = areas["macro"] / areas["core"]
        report("%s: core %.1f um2, macros %.1f um2 (%.1f%% of the core), cells %.1f um2, taps %.1f um2, fill and decap %.1f um2"
               % (areas["name"], areas["core"], areas["macro"], 100 * share, areas["logic"], areas["tap"], areas["fill"]))
        report("%s: plan figure %.1f%% (%.1f%% without taps), sign-off figure %.1f%%"
               % (areas["name"], 100 * plan, 100 * areas["logic"] / free, 100 * signoff))

        # Compare with the plan
        if areas["name"] != args.slice:
            report("%s: the plan sets no utilization for this level" % areas["name"])
            continue
        equivalent = SLICE_END + share * (1 - SLICE_END)
        verdict = "meets" if plan <= SLICE_END else "misses"
        report("%s: plan figure %.1f%% %s the end target of %.1f%% (start target %.0f%%, %+.1f points from it)"
               % (areas["name"], 100 * plan, verdict, 100 * SLICE_END, 100 * SLICE_START, 100 * (plan - SLICE_START)))
        verdict = "meets" if signoff <= equivalent else "misses"
        report("%s: sign-off figure %.1f%% %s the end target's equivalent of %.1f%% at these macros"
               % (areas["name"], 100 * signoff, verdict, 100 * equivalent))
        if plan > SLICE_END:
            report("  FAIL %s ends at %.1f%%, over the plan's %.1f%%" % (areas["name"], 100 * plan, 100 * SLICE_END))
            failed = True
    if args.slice not in levels:
        report("  FAIL no layout of %s was read, so its end target is not judged" % args.slice)
        failed = True
    if failed:
        report("Utilization check failed")
        return 1
    report("Utilization check passed")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
