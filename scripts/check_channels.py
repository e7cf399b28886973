# Channel widths between the slices

import argparse
import os
import sys

from openroad import Design, Tech

CHANNEL_MAX = 10.0

# Upper and lower slice of each column
COLUMNS = {"west": ("u_slice0", "u_slice2"), "east": ("u_slice1", "u_slice3")}


def report(message):
    print(message, flush=True)


def main():
    parser = argparse.ArgumentParser(description="width of the channel between the upper and lower slice of each column")
    parser.add_argument("top_layout", help="the top's final database (final.odb)")
    parser.add_argument("--edit", help="Tcl file sourced on the layout after it is read")
    args = parser.parse_args()

    # Read the top
    report("Channel check: " + args.top_layout)
    if not os.path.isfile(args.top_layout):
        report("Channel check could not run: %s does not exist" % args.top_layout)
        return 1
    tech = Tech()
    design = Design(tech)
    try:
        design.readDb(args.top_layout)
        if args.edit:
            design.evalTclString("source " + args.edit)
            report("  edited by " + args.edit)
    except Exception as error:
        report("Channel check could not run: %s" % error)
        return 1
    block = design.getBlock()
    scale = float(block.getDbUnitsPerMicron())

    # Find the slice boxes
    boxes = {}
    for upper, lower in COLUMNS.values():
        for name in (upper, lower):
            inst = block.findInst(name)
            if inst is None:
                report("Channel check could not run: %s is not in %s" % (name, args.top_layout))
                return 1
            box = inst.getBBox()
            boxes[name] = [value / scale for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]
            report("%s %s at (%.3f, %.3f) to (%.3f, %.3f)" % (name, inst.getOrient(), *boxes[name]))

    # Measure each column's channel
    failures = []
    for column, (upper, lower) in COLUMNS.items():
        top_box, bottom_box = boxes[upper], boxes[lower]
        overlap = min(top_box[2], bottom_box[2]) - max(top_box[0], bottom_box[0])
        width = top_box[1] - bottom_box[3]
        report("%s column: %s over %s, channel %.3f um (at most %.0f um), sides overlap by %.3f um"
               % (column, upper, lower, width, CHANNEL_MAX, overlap))
        if overlap <= 0:
            failures.append("%s and %s do not stand in one column" % (upper, lower))
        if width < 0:
            failures.append("%s overlaps %s" % (upper, lower))
        elif width > CHANNEL_MAX:
            failures.append("the %s channel is %.3f um wide" % (column, width))
    for failure in failures:
        report("  FAIL " + failure)
    if failures:
        report("Channel check failed")
        return 1
    report("Channel check passed")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
