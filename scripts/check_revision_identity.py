#!/usr/bin/env python3
"""Outlines and pin lists of two revisions' hand-offs, which must be identical."""

import argparse
import json
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pins import read_pin_file  # noqa: E402

LEVELS = ("tce_slice", "tce_top")
SHOWN = 10


class Unreadable(Exception):
    pass


def say(text):
    print(f"check_revision_identity: {text}", flush=True)


def tokens(path):
    with open(path) as stream:
        for line in stream:
            line = line.split("#", 1)[0]
            yield from line.replace(";", " ; ").split()


def statement(stream):
    words = []
    for word in stream:
        if word == ";":
            return words
        words.append(word)
    raise Unreadable("ends inside a statement")


def read_port(stream, dbu):
    shapes = []
    layer = ""
    for word in stream:
        if word == "END":
            return shapes
        words = [word] + statement(stream)
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            values = [value for value in words[1:] if value != "MASK"]
            if words[1] == "MASK":
                values = values[1:]
            try:
                points = tuple(round(float(value) * dbu) for value in values)
            except ValueError:
                raise Unreadable(f"bad {words[0]} {' '.join(words[1:])}")
            shapes.append((layer, words[0], points))
        elif words[0] == "VIA":
            shapes.append((words[-1], "VIA", tuple(words[1:])))
    raise Unreadable("ends inside a PORT")


def read_pin(stream, name, dbu):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    for word in stream:
        if word == "END":
            end = next(stream, None)
            if end != name:
                raise Unreadable(f"pin {name} ends with END {end}")
            pin["shapes"].sort()
            return pin
        if word == "PORT":
            pin["shapes"] += read_port(stream, dbu)
            continue
        words = [word] + statement(stream)
        if words[0] == "DIRECTION":
            pin["direction"] = " ".join(words[1:])
        elif words[0] == "USE":
            pin["use"] = words[1]
    raise Unreadable(f"ends inside pin {name}")


def read_abstract(path, macro):
    """SIZE and pins of one macro, in database units."""
    if not os.path.isfile(path):
        raise Unreadable("missing")
    stream = tokens(path)
    dbu = 1000
    size = None
    pins = {}
    for word in stream:
        if word == "DATABASE":
            words = statement(stream)
            dbu = int(float(words[-1]))
        elif word == "MACRO" and next(stream, None) == macro:
            for word in stream:
                if word == "PIN":
                    name = next(stream)
                    if name in pins:
                        raise Unreadable(f"pin {name} twice")
                    pins[name] = read_pin(stream, name, dbu)
                elif word == "OBS":
                    while next(stream, "END") != "END":
                        pass
                elif word == "END":
                    break
                else:
                    words = [word] + statement(stream)
                    if words[0] == "SIZE" and len(words) == 4:
                        size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            break
    if size is None:
        raise Unreadable(f"no macro {macro} with a SIZE")
    if not pins:
        raise Unreadable(f"macro {macro} has no pins")
    return size, pins, dbu


def microns(points, dbu):
    return " ".join(f"{value / dbu:g}" for value in points)


def describe(pin, dbu):
    shapes = ", ".join(f"{layer} {kind} {microns(points, dbu) if kind != 'VIA' else ' '.join(points)}"
                       for layer, kind, points in pin["shapes"][:3])
    more = f" and {len(pin['shapes']) - 3} more" if len(pin["shapes"]) > 3 else ""
    return f"{pin['direction']} {pin['use']}, {shapes}{more}"


def compare_abstracts(level, base, final, names=("base", "final")):
    first, second = names
    (base_size, base_pins, dbu), (final_size, final_pins, _) = base, final
    problems = []
    width, height = (value / dbu for value in base_size)
    if base_size != final_size:
        problems.append(f"{level} outline: {first} {width:g} x {height:g} um, {second} "
                        f"{final_size[0] / dbu:g} x {final_size[1] / dbu:g} um")
    else:
        say(f"PASS {level} outline {width:g} x {height:g} um, {first} and {second}")

    moved = []
    for name in sorted(set(base_pins) - set(final_pins)):
        moved.append(f"{level} pin {name} is in the {first} abstract only")
    for name in sorted(set(final_pins) - set(base_pins)):
        moved.append(f"{level} pin {name} is in the {second} abstract only")
    for name in sorted(set(base_pins) & set(final_pins)):
        old, new = base_pins[name], final_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                moved.append(f"{level} pin {name}: {field} {old[field]} in {first}, {new[field]} in {second}")
        if old["shapes"] != new["shapes"]:
            moved.append(f"{level} pin {name} moved: {first} {describe(old, dbu)}; {second} {describe(new, dbu)}")
    if not moved:
        say(f"PASS {level} abstract: {len(base_pins)} pins alike in name, direction, use, layer and shape, {first} and {second}")
    return problems + moved


def compare_pin_files(level, base, final, names=("base", "final")):
    first, second = names
    if base == final:
        say(f"PASS {level} pin file: {len(base)} pins in the same order and on the same edges, {first} and {second}")
        return []
    problems = []
    for index, (old, new) in enumerate(zip(base, final)):
        if old != new:
            problems.append(f"{level} pin file row {index + 1}: {first} {','.join(old)}, {second} {','.join(new)}")
    if len(base) != len(final):
        problems.append(f"{level} pin file: {len(base)} pins in {first}, {len(final)} in {second}")
    return problems


def report(problems):
    for problem in problems[:SHOWN]:
        say(f"FAIL {problem}")
    if len(problems) > SHOWN:
        say(f"FAIL and {len(problems) - SHOWN} more like these")


def read_level(folder, level):
    abstract = os.path.join(folder, level, f"{level}.lef")
    pin_file = os.path.join(folder, level, f"{level}_pins.csv")
    say(f"reading {abstract}")
    try:
        size, pins, dbu = read_abstract(abstract, level)
    except (OSError, UnicodeDecodeError, Unreadable, ValueError, StopIteration) as error:
        raise Unreadable(f"{abstract}: {error}")
    say(f"  {len(pins)} pins, {size[0] / dbu:g} x {size[1] / dbu:g} um")
    say(f"reading {pin_file}")
    if not os.path.isfile(pin_file):
        raise Unreadable(f"{pin_file}: missing")
    try:
        rows = read_pin_file(pin_file)
    except SystemExit as error:
        raise Unreadable(str(error).removeprefix("check_pins: "))
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{pin_file}: {error}")
    say(f"  {len(rows)} pins")
    return (size, pins, dbu), rows


def write_release(path, folder, levels, note):
    """Write the outlines, pins and pin files of one hand-off as a release's list."""
    listing = {"note": note, "levels": {}}
    for level in levels:
        (size, pins, dbu), rows = read_level(folder, level)
        listing["levels"][level] = {"size": list(size), "dbu": dbu, "pins": pins, "pin_file": [list(row) for row in rows]}
    # One pin or pin file row to a line
    with open(path, "w") as stream:
        stream.write("{\"note\": %s,\n \"levels\": {\n" % json.dumps(note))
        for index, (level, entry) in enumerate(listing["levels"].items()):
            stream.write("  %s: {\"size\": %s, \"dbu\": %d,\n   \"pins\": {\n"
                         % (json.dumps(level), json.dumps(entry["size"]), entry["dbu"]))
            pins = [f"    {json.dumps(name)}: {json.dumps(pin, sort_keys=True)}" for name, pin in sorted(entry["pins"].items())]
            stream.write(",\n".join(pins) + "},\n   \"pin_file\": [\n")
            stream.write(",\n".join(f"    {json.dumps(row)}" for row in entry["pin_file"]) + "]}")
            stream.write(",\n" if index < len(listing["levels"]) - 1 else "}}\n")
    say(f"wrote {path}: {', '.join(levels)}")


def read_release(path, level):
    """One level of a release's list, in the form that read_level gives."""
    try:
        with open(path) as stream:
            listing = json.load(stream)
        entry = listing["levels"][level]
        pins = {}
        for name, pin in entry["pins"].items():
            shapes = [(layer, kind, tuple(points)) for layer, kind, points in pin["shapes"]]
            pins[name] = {"direction": pin["direction"], "use": pin["use"], "shapes": sorted(shapes)}
        rows = [tuple(row) for row in entry["pin_file"]]
        return (tuple(entry["size"]), pins, entry["dbu"]), rows
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: {error!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="hand-off folder of the base revision, with a folder for each level")
    parser.add_argument("final", help="hand-off folder of the final revision")
    parser.add_argument("--level", dest="levels", action="append", choices=LEVELS,
                        help="check this level alone (can be given twice)")
    parser.add_argument("--release", help="a released list of outlines and pins that both revisions must equal")
    parser.add_argument("--write-release", metavar="LIST", help="write the base folder's outlines and pins to LIST")
    parser.add_argument("--note", default="", help="the list's note of its source, with --write-release")
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)

    if args.write_release:
        try:
            write_release(args.write_release, args.base, args.levels, args.note)
        except Unreadable as error:
            report([f"could not read {error}"])
            return 1
        return 0

    differences = 0
    unreadable = 0
    for level in args.levels:
        say(f"{level}: base {args.base}, final {args.final}")
        try:
            base_abstract, base_rows = read_level(args.base, level)
            final_abstract, final_rows = read_level(args.final, level)
        except Unreadable as error:
            report([f"could not read {error}"])
            unreadable += 1
            continue
        problems = compare_abstracts(level, base_abstract, final_abstract)
        problems += compare_pin_files(level, base_rows, final_rows)

        # Each revision against the release
        if args.release:
            say(f"{level}: each revision against {args.release}")
            try:
                release_abstract, release_rows = read_release(args.release, level)
            except Unreadable as error:
                report([f"could not read {error}"])
                unreadable += 1
                continue
            for revision, abstract, rows in (("base", base_abstract, base_rows), ("final", final_abstract, final_rows)):
                names = ("release", revision)
                problems += compare_abstracts(level, release_abstract, abstract, names)
                problems += compare_pin_files(level, release_rows, rows, names)
        report(problems)
        differences += len(problems)

    if differences or unreadable:
        say(f"FAIL {differences} differences, {unreadable} levels unread")
        return 1
    say(f"PASS {' and '.join(args.levels)} identical in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
