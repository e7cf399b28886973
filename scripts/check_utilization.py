# Utilization of the slice revisions

import argparse
import os
import sys

from openroad import Design, Tech

# The specification sizes the slice's outline so that its synthesized cells fill 51% of the core less
# macros, and the final revision's 8% more logic takes the same outline to 0.51 x 1.08 = 55.08%.
SLICE_START = 0.51
FINAL_START = SLICE_START * 1.08

FILL = "CORE_SPACER"
TAP = "CORE_WELLTAP"


def report(message):
    print(message, flush=True)


# Sum the areas of one layout by kind
def measure(path):
    if not os.path.isfile(path):
        raise RuntimeError(path + " does not exist")
    tech = Tech()
    design = Design(tech)
    design.readDb(path)
    block = design.getBlock()
    scale = float(block.getDbUnitsPerMicron()) ** 2
    core = block.getCoreArea()
    areas = {"core": core.dx() * core.dy() / scale, "macro": 0.0, "synthesized": 0.0, "logic": 0.0,
             "tap": 0.0, "fill": 0.0}
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / scale
        kind = master.getType()
        if master.isBlock():
            areas["macro"] += area
        elif kind == FILL:
            areas["fill"] += area
        elif kind == TAP:
            areas["tap"] += area
        else:
            areas["logic"] += area
            if kind == "CORE":
                areas["synthesized"] += area
    if areas["core"] <= areas["macro"]:
        raise RuntimeError("%s: the macros fill the core" % path)
    rows = list(block.getRows())
    if not rows:
        raise RuntimeError("%s: the core has no rows" % path)
    site = rows[0].getSite()
    areas["site_width"] = site.getWidth() / block.getDbUnitsPerMicron()
    areas["row_height"] = site.getHeight() / block.getDbUnitsPerMicron()
    areas["width"] = core.dx() / block.getDbUnitsPerMicron()
    areas["height"] = core.dy() / block.getDbUnitsPerMicron()
    areas["name"] = block.getName()
    return areas


# Start figures: synthesized cells over the base's core less macros
# The floorplan stage keeps the netlist as synthesized, with the scan flops swapped in, and adds only taps and
# tie cells, so its CORE cells are the synthesized cells that the outline was sized on.
def check_start(revision, base_path, final_path):
    failed = False
    report("Reading the base's floorplan " + base_path)
    base = measure(base_path)
    free = base["core"] - base["macro"]
    report("base: core %.3f x %.3f um (%.1f um2), macros %.1f um2, core less macros %.1f um2"
           % (base["width"], base["height"], base["core"], base["macro"], free))
    start = base["synthesized"] / free
    report("base: synthesized cells %.1f um2, start figure %.2f%%" % (base["synthesized"], 100 * start))

    # The outline rounds its width up to a whole site and its height to the row grid
    rounding = base["site_width"] * base["height"] + base["row_height"] * base["width"]
    least = base["synthesized"] / (base["synthesized"] / SLICE_START + rounding)
    if revision == "base":
        if start > SLICE_START + 0.0005:
            report("  FAIL base start figure %.2f%% is over the specification's %.0f%%"
                   % (100 * start, 100 * SLICE_START))
            failed = True
        elif start < least:
            report("  FAIL base start figure %.2f%% is under %.2f%%, 51%% less one site column and one row"
                   % (100 * start, 100 * least))
            failed = True
        else:
            report("base: start figure %.2f%% meets %.0f%% within the rounding of the row grid (%.2f%% to %.0f%%)"
                   % (100 * start, 100 * SLICE_START, 100 * least, 100 * SLICE_START))
        return failed

    report("Reading the final revision's floorplan " + final_path)
    final = measure(final_path)
    if abs(final["width"] - base["width"]) > 1e-6 or abs(final["height"] - base["height"]) > 1e-6:
        report("  FAIL final core %.3f x %.3f um is not the base's %.3f x %.3f um"
               % (final["width"], final["height"], base["width"], base["height"]))
        failed = True
    if abs(final["macro"] - base["macro"]) > 1e-3:
        report("  FAIL final macros %.1f um2 differ from the base's %.1f um2" % (final["macro"], base["macro"]))
        failed = True
    figure = final["synthesized"] / free
    growth = final["synthesized"] / base["synthesized"] - 1
    report("final: synthesized cells %.1f um2 (%+.1f%% over the base), figure %.2f%% in the base's outline"
           % (final["synthesized"], 100 * growth, 100 * figure))
    if figure > FINAL_START + 0.0005:
        report("  FAIL final figure %.2f%% is over the specification's %.1f%%" % (100 * figure, 100 * FINAL_START))
        failed = True
    else:
        report("final: figure %.2f%% meets at most %.1f%% (51%% x 1.08)" % (100 * figure, 100 * FINAL_START))
    return failed


# End figures, which the specification does not bound
def report_end(path):
    areas = measure(path)
    free = areas["core"] - areas["macro"]
    cells = areas["logic"] + areas["tap"]
    report("%s end: core %.1f um2, macros %.1f um2 (%.1f%% of the core), cells %.1f um2, taps %.1f um2, "
           "fill and decap %.1f um2"
           % (areas["name"], areas["core"], areas["macro"], 100 * areas["macro"] / areas["core"], areas["logic"],
              areas["tap"], areas["fill"]))
    report("%s end: plan figure %.1f%% (cells and taps over the core less macros), sign-off figure %.1f%% "
           "(utilisation_pct, with macros)"
           % (areas["name"], 100 * cells / free, 100 * (cells + areas["macro"]) / areas["core"]))


def main():
    parser = argparse.ArgumentParser(description="slice utilization at the start, as the specification states "
                                     "it, with the end figures beside it")
    parser.add_argument("--revision", choices=["base", "final"], required=True, help="the revision judged")
    parser.add_argument("--base", required=True, help="the base slice's floorplan database")
    parser.add_argument("--final", help="the final slice's floorplan database, for --revision final")
    parser.add_argument("layouts", nargs="*", help="finished layouts whose end figures are printed")
    args = parser.parse_args()

    report("Utilization check of the %s revision" % args.revision)
    failed = False
    if args.revision == "final" and not args.final:
        report("  FAIL --final is needed to judge the final revision")
        failed = True
    else:
        try:
            failed = check_start(args.revision, args.base, args.final)
        except Exception as error:
            report("  FAIL the floorplans could not be read: %s" % error)
            failed = True
    for path in args.layouts:
        report("Reading " + path)
        try:
            report_end(path)
        except Exception as error:
            report("  FAIL %s could not be read: %s" % (path, error))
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
