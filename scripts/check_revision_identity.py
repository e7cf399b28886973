#!/usr/bin/env python3
"""Outlines and pin lists of two revisions' hand-offs, which must be identical."""

import argparse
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


def compare_abstracts(level, base, final):
    (base_size, base_pins, dbu), (final_size, final_pins, _) = base, final
    problems = []
    width, height = (value / dbu for value in base_size)
    if base_size != final_size:
        problems.append(f"{level} outline: base {width:g} x {height:g} um, final "
                        f"{final_size[0] / dbu:g} x {final_size[1] / dbu:g} um")
    else:
        say(f"PASS {level} outline {width:g} x {height:g} um")

    moved = []
    for name in sorted(set(base_pins) - set(final_pins)):
        moved.append(f"{level} pin {name} is in the base abstract only")
    for name in sorted(set(final_pins) - set(base_pins)):
        moved.append(f"{level} pin {name} is in the final abstract only")
    for name in sorted(set(base_pins) & set(final_pins)):
        old, new = base_pins[name], final_pins[name]
        for field in ("direction", "use"):
            if old[field] != new[field]:
                moved.append(f"{level} pin {name}: {field} {old[field]} in base, {new[field]} in final")
        if old["shapes"] != new["shapes"]:
            moved.append(f"{level} pin {name} moved: base {describe(old, dbu)}; final {describe(new, dbu)}")
    if not moved:
        say(f"PASS {level} abstract: {len(base_pins)} pins alike in name, direction, use, layer and shape")
    return problems + moved


def compare_pin_files(level, base, final):
    if base == final:
        say(f"PASS {level} pin file: {len(base)} pins in the same order and on the same edges")
        return []
    problems = []
    for index, (old, new) in enumerate(zip(base, final)):
        if old != new:
            problems.append(f"{level} pin file row {index + 1}: base {','.join(old)}, final {','.join(new)}")
    if len(base) != len(final):
        problems.append(f"{level} pin file: {len(base)} pins in base, {len(final)} in final")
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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="hand-off folder of the base revision, with a folder for each level")
    parser.add_argument("final", help="hand-off folder of the final revision")
    parser.add_argument("--level", dest="levels", action="append", choices=LEVELS,
                        help="check this level alone (can be given twice)")
    args = parser.parse_args()
    args.levels = args.levels or list(LEVELS)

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
        report(problems)
        differences += len(problems)

    if differences or unreadable:
        say(f"FAIL {differences} differences, {unreadable} levels unread")
        return 1
    say(f"PASS {' and '.join(args.levels)} identical in both revisions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
