#!/usr/bin/env python3
# Pin compatibility of a final layout with a released one: die, pad ring,
# bond pads, SRAMs, PLL, PLL halo and top-level pins

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

# Instance classes by master, with the count the reference must hold (None: at least one)
CLASSES = [
    ("pad cells", re.compile(r"^sg13g2_IOPad"), None),
    ("corner cells", re.compile(r"^sg13g2_Corner$"), 4),
    ("I/O fillers", re.compile(r"^sg13g2_Filler\d+$"), None),
    ("bond pads", re.compile(r"^bondpad_"), None),
    ("SRAMs", re.compile(r"^RM_IHPSG13_1P_"), 12),
    ("PLL", re.compile(r"^baotou_pll$"), 1),
]
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES")
HEADS = SECTIONS + ("DIEAREA",)
SHOWN = 10


class DefError(Exception):
    pass


def say(text):
    print(f"pin_compat: {text}", flush=True)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        raise DefError(f"{where}: '{token}' is not a number") from None


def point(tokens, i, where):
    """A point ( x y ) at tokens[i]; returns the point and the next index"""
    if tokens[i:i + 1] != ["("] or tokens[i + 3:i + 4] != [")"]:
        raise DefError(f"{where}: point not understood at '{' '.join(tokens[i:i + 4])}'")
    return (number(tokens[i + 1], where), number(tokens[i + 2], where)), i + 4


def placement(tokens, i, where):
    """PLACED, FIXED or COVER ( x y ) orientation at tokens[i]"""
    status = tokens[i]
    at, i = point(tokens, i + 1, where)
    if i >= len(tokens) or tokens[i] not in ORIENTS:
        raise DefError(f"{where}: orientation not understood after {status} ( {at[0]} {at[1]} )")
    return (status, at, tokens[i]), i + 1


def read_component(tokens, where):
    """- name master [+ keyword ...] ;  ->  name, (master, status, location, orientation, halo)"""
    if len(tokens) < 4 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: component not understood")
    name, master = tokens[1], tokens[2]
    place = (None, None, None)
    halo = None
    i = 3
    while i < len(tokens) - 1:
        if tokens[i] != "+" or i + 1 >= len(tokens) - 1:
            raise DefError(f"{where}: component {name} not understood at '{tokens[i]}'")
        keyword = tokens[i + 1]
        if keyword in ("PLACED", "FIXED", "COVER"):
            place, i = placement(tokens, i + 1, where)
        elif keyword == "UNPLACED":
            place = ("UNPLACED", None, None)
            i += 2
        elif keyword == "HALO":
            j = i + 2
            soft = tokens[j:j + 1] == ["SOFT"]
            j += soft
            halo = (soft, *(number(token, where) for token in tokens[j:j + 4]))
            if len(halo) != 5:
                raise DefError(f"{where}: halo of component {name} not understood")
            i = j + 4
        elif keyword in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "ROUTEHALO", "PROPERTY", "GENERATE"):
            i += 2
            while i < len(tokens) - 1 and tokens[i] != "+":
                i += 1
        else:
            raise DefError(f"{where}: component {name} has an unknown keyword {keyword}")
    return name, (master, *place, halo)


def read_pin(tokens, where):
    """- name + NET net [+ SPECIAL] + DIRECTION d + USE u [+ PORT] + LAYER l ( ) ( ) + FIXED ( ) o ... ;"""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[-1] != ";":
        raise DefError(f"{where}: pin not understood")
    name = tokens[1]
    fields = {"net": None, "direction": None, "use": None}
    ports = []
    port = None
    i = 2
    while i < len(tokens) - 1:
        if tokens[i] != "+" or i + 1 >= len(tokens) - 1:
            raise DefError(f"{where}: pin {name} not understood at '{tokens[i]}'")
        keyword = tokens[i + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            fields[keyword.lower()] = tokens[i + 2]
            i += 3
        elif keyword == "SPECIAL":
            i += 2
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            ports.append(port)
            i += 2
        elif keyword in ("LAYER", "POLYGON", "VIA", "PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                ports.append(port)
            if keyword in ("PLACED", "FIXED", "COVER"):
                if port["place"] is not None:
                    raise DefError(f"{where}: pin {name} has two places in one port")
                port["place"], i = placement(tokens, i + 1, where)
            elif keyword == "LAYER":
                layer = tokens[i + 2]
                i += 3
                extra = []
                while tokens[i] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    extra.append((tokens[i], number(tokens[i + 1], where)))
                    i += 2
                low, i = point(tokens, i, where)
                high, i = point(tokens, i, where)
                port["shapes"].append(("LAYER", layer, tuple(extra), low, high))
            elif keyword == "POLYGON":
                layer = tokens[i + 2]
                i += 3
                points = []
                while tokens[i] == "(":
                    corner, i = point(tokens, i, where)
                    points.append(corner)
                if len(points) < 3:
                    raise DefError(f"{where}: polygon of pin {name} not understood")
                port["shapes"].append(("POLYGON", layer, tuple(points)))
            else:
                via = tokens[i + 2]
                at, i = point(tokens, i + 3, where)
                port["shapes"].append(("VIA", via, at))
        else:
            raise DefError(f"{where}: pin {name} has an unknown keyword {keyword}")
    if fields["direction"] is None:
        raise DefError(f"{where}: pin {name} has no direction")
    if not ports or any(not port["shapes"] or port["place"] is None for port in ports):
        raise DefError(f"{where}: pin {name} has a port without a shape or a place")
    shapes = sorted((tuple(port["shapes"]), port["place"]) for port in ports)
    return name, (fields["net"], fields["direction"], fields["use"], tuple(shapes))


def read_blockage(tokens, where):
    """- PLACEMENT [+ keyword ...] RECT ( ) ( ) ... ;  or  - LAYER layer ... ;  ->  a normalized tuple"""
    if len(tokens) < 3 or tokens[0] != "-" or tokens[1] not in ("PLACEMENT", "LAYER") or tokens[-1] != ";":
        raise DefError(f"{where}: blockage not understood")
    kind = tokens[1]
    i = 2
    layer = None
    if kind == "LAYER":
        layer = tokens[2]
        i = 3
    options = []
    shapes = []
    while i < len(tokens) - 1:
        token = tokens[i]
        if token == "+":
            keyword = tokens[i + 1] if i + 1 < len(tokens) - 1 else None
            if keyword in ("SOFT", "PUSHDOWN", "FILLS", "SLOTS", "EXCEPTPGNET"):
                options.append((keyword,))
                i += 2
            elif keyword in ("PARTIAL", "SPACING", "DESIGNRULEWIDTH", "MASK", "COMPONENT"):
                options.append((keyword, tokens[i + 2]))
                i += 3
            else:
                raise DefError(f"{where}: blockage has an unknown keyword {keyword}")
        elif token == "RECT":
            low, i = point(tokens, i + 1, where)
            high, i = point(tokens, i, where)
            shapes.append(("RECT", low, high))
        elif token == "POLYGON":
            i += 1
            points = []
            while tokens[i] == "(":
                corner, i = point(tokens, i, where)
                points.append(corner)
            if len(points) < 3:
                raise DefError(f"{where}: blockage polygon not understood")
            shapes.append(("POLYGON", tuple(points)))
        else:
            raise DefError(f"{where}: blockage not understood at '{token}'")
    if not shapes:
        raise DefError(f"{where}: blockage without a shape")
    return (kind, layer, tuple(sorted(options)), tuple(shapes))


class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []


def read_def(path):
    """Units, die area, components, pins and blockages of a DEF"""
    layout = Layout(path)
    declared = {}
    ended = set()
    section = None
    pending = []
    started_at = 0
    readers = {"COMPONENTS": read_component, "PINS": read_pin, "BLOCKAGES": read_blockage}
    read_all = False
    with open(path) as stream:
        for number_, line in enumerate(stream, 1):
            if section is None:
                # After the three sections only a repeated head is looked for, since the DEF grammar
                # allows a section again anywhere in the file and its cells would go unchecked
                if read_all and not line.lstrip().startswith(HEADS):
                    continue
                tokens = line.split()
                if not tokens or tokens[0].startswith("#"):
                    continue
                where = f"{path} line {number_}"
                head = tokens[0]
                if head in SECTIONS:
                    if len(tokens) != 3 or not tokens[1].isdigit() or tokens[2] != ";":
                        raise DefError(f"{where}: section head not understood")
                    if head in declared:
                        raise DefError(f"{where}: a second {head} section")
                    section = head
                    declared[head] = int(tokens[1])
                    started_at = number_
                elif head == "UNITS":
                    if tokens[1:3] != ["DISTANCE", "MICRONS"] or len(tokens) != 5 or tokens[4] != ";":
                        raise DefError(f"{where}: units not understood")
                    layout.units = number(tokens[3], where)
                elif head == "DIEAREA":
                    if layout.die is not None:
                        raise DefError(f"{where}: a second DIEAREA line")
                    corners = []
                    i = 1
                    while i < len(tokens) and tokens[i] == "(":
                        corner, i = point(tokens, i, where)
                        corners.append(corner)
                    if tokens[i:] != [";"] or len(corners) < 2:
                        raise DefError(f"{where}: die area not understood")
                    layout.die = tuple(corners)
                continue

            # Inside a section: statements up to each semicolon
            tokens = line.split()
            if not tokens or tokens[0].startswith("#"):
                continue
            where = f"{path} line {number_}"
            if tokens[0] == "END":
                if tokens != ["END", section] or pending:
                    raise DefError(f"{where}: the {section} section that starts on line {started_at} ends badly")
                ended.add(section)
                section = None
                read_all = all(name in ended for name in SECTIONS)
                continue
            pending.extend(tokens)
            if tokens[-1] != ";" and ";" not in tokens:
                continue
            while ";" in pending:
                end = pending.index(";")
                statement, pending = pending[:end + 1], pending[end + 1:]
                result = readers[section](statement, where)
                if section == "COMPONENTS":
                    if result[0] in layout.components:
                        raise DefError(f"{where}: component {result[0]} given twice")
                    layout.components[result[0]] = result[1]
                elif section == "PINS":
                    if result[0] in layout.pins:
                        raise DefError(f"{where}: pin {result[0]} given twice")
                    layout.pins[result[0]] = result[1]
                else:
                    layout.blockages.append(result)
    if section is not None:
        raise DefError(f"{path}: the {section} section that starts on line {started_at} has no END")
    for name in SECTIONS:
        if name not in declared:
            raise DefError(f"{path}: no {name} section")
    if layout.units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if layout.die is None:
        raise DefError(f"{path}: no DIEAREA line")
    counts = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "BLOCKAGES": len(layout.blockages)}
    for name in SECTIONS:
        if counts[name] != declared[name]:
            raise DefError(f"{path}: {counts[name]} {name.lower()} read, {declared[name]} declared")
    return layout


def um(value, units):
    return f"{value / units:.3f}".rstrip("0").rstrip(".")


def describe(instance, units):
    master, status, at, orient, halo = instance
    if at is None:
        return f"{master} {status or 'without a place'}"
    text = f"{master} at ({um(at[0], units)}, {um(at[1], units)}) {orient}"
    if halo:
        text += f" with halo {'SOFT ' if halo[0] else ''}{' '.join(str(value) for value in halo[1:])}"
    return text


def describe_blockage(blockage, units):
    kind, layer, options, shapes = blockage
    text = kind.lower() + (f" {layer}" if layer else "") + "".join(f" +{' '.join(option)}" for option in options)
    for shape in shapes:
        corners = shape[1:] if shape[0] == "RECT" else shape[1]
        text += f" {shape[0]} " + " ".join(f"({um(x, units)}, {um(y, units)})" for x, y in corners)
    return text + " um"


def describe_pin(pin, units):
    net, direction, use, ports = pin
    parts = []
    for shapes, (status, at, orient) in ports:
        layers = "/".join(sorted({shape[1] for shape in shapes}))
        parts.append(f"{layers} at ({um(at[0], units)}, {um(at[1], units)}) {orient}")
    return f"{direction} {use or ''} net {net}, " + "; ".join(parts)


def main():
    parser = argparse.ArgumentParser(description="Hold a final DEF to a released one: die, pads, bond pads, SRAMs, PLL, its halo and the pins")
    parser.add_argument("--reference", required=True, help="final DEF of the released layout")
    parser.add_argument("--final", required=True, help="final DEF to check")
    args = parser.parse_args()
    started = time.monotonic()
    layouts = []
    failed = False
    for label, path in (("reference", args.reference), ("final", args.final)):
        if not Path(path).is_file():
            say(f"FAIL {label} DEF {path} is missing")
            failed = True
            continue
        begun = time.monotonic()
        try:
            layout = read_def(path)
        except DefError as error:
            say(f"FAIL {label} DEF not read: {error}")
            failed = True
            continue
        say(f"{label} {path}: {len(layout.components)} components, {len(layout.pins)} pins, "
            f"{len(layout.blockages)} blockages read in {time.monotonic() - begun:.1f} s")
        layouts.append(layout)
    if failed:
        say(f"FAIL, a DEF could not be read ({time.monotonic() - started:.1f} s)")
        return 1
    reference, final = layouts
    units = reference.units
    verdicts = []

    def report(item, problems, summary):
        verdicts.append((item, not problems))
        if problems:
            say(f"FAIL {item}: {len(problems)} difference{'' if len(problems) == 1 else 's'}")
            for problem in problems[:SHOWN]:
                say(f"FAIL {item}: {problem}")
            if len(problems) > SHOWN:
                say(f"FAIL {item}: and {len(problems) - SHOWN} more")
        else:
            say(f"PASS {item}: {summary}")

    # Die area, in the same units
    problems = []
    if final.units != reference.units:
        problems.append(f"{final.units} database units a micron, the reference {reference.units}")
    elif final.die != reference.die:
        problems.append(f"die area {' '.join(f'({um(x, units)}, {um(y, units)})' for x, y in final.die)} um, "
                        f"the reference {' '.join(f'({um(x, units)}, {um(y, units)})' for x, y in reference.die)} um")
    corners = " ".join(f"({um(x, units)}, {um(y, units)})" for x, y in reference.die)
    report("die area", problems, f"{corners} um, as the reference")

    # Instances of each class: name, master, location and orientation
    for item, pattern, planned in CLASSES:
        problems = []
        members = sorted(name for name, instance in reference.components.items() if pattern.match(instance[0]))
        if planned is not None and len(members) != planned:
            problems.append(f"the reference holds {len(members)}, planned {planned}")
        elif not members:
            problems.append("the reference holds none")
        for name in members:
            old = reference.components[name]
            new = final.components.get(name)
            if new is None:
                problems.append(f"{name} ({describe(old, units)} in the reference) is missing")
            elif new[0] != old[0]:
                problems.append(f"{name} is a {new[0]}, the reference a {old[0]}")
            elif new[2] != old[2]:
                dx, dy = (new[2][0] - old[2][0], new[2][1] - old[2][1]) if new[2] and old[2] else (0, 0)
                problems.append(f"{name} moved by ({um(dx, units)}, {um(dy, units)}) um: {describe(new, units)}, "
                                f"the reference {describe(old, units)}")
            elif new[3] != old[3]:
                problems.append(f"{name} turned or mirrored: {describe(new, units)}, the reference {describe(old, units)}")
            elif new[4] != old[4]:
                problems.append(f"{name} has another halo: {describe(new, units)}, the reference {describe(old, units)}")
        for name in sorted(name for name, instance in final.components.items()
                           if pattern.match(instance[0]) and name not in reference.components):
            problems.append(f"{name} ({describe(final.components[name], units)}) is not in the reference")
        masters = Counter(reference.components[name][0] for name in members)
        kinds = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
        report(item, problems, f"{len(members)} ({kinds}), each with the reference's name, master, location and orientation")

    # PLL halo: the placement blockages, and one of them round the PLL
    problems = []
    old_blockages, new_blockages = Counter(reference.blockages), Counter(final.blockages)
    for blockage in sorted(old_blockages - new_blockages, key=str):
        problems.append(f"blockage {describe_blockage(blockage, units)} of the reference is missing")
    for blockage in sorted(new_blockages - old_blockages, key=str):
        problems.append(f"blockage {describe_blockage(blockage, units)} is not in the reference")
    plls = [instance for instance in reference.components.values() if CLASSES[-1][1].match(instance[0])]
    halo = []
    if len(plls) == 1 and plls[0][2]:
        x, y = plls[0][2]
        halo = [blockage for blockage in reference.blockages if blockage[0] == "PLACEMENT" and any(
            shape[0] == "RECT" and shape[1][0] < x < shape[2][0] and shape[1][1] < y < shape[2][1] for shape in blockage[3])]
    if not halo:
        problems.append("no placement blockage of the reference surrounds the PLL's origin")
    report("PLL halo", problems, f"{len(reference.blockages)} blockage{'' if len(reference.blockages) == 1 else 's'} "
           f"as in the reference, the {'; '.join(describe_blockage(blockage, units) for blockage in halo)} round the PLL")

    # Top-level pins: name, net, direction, use, and each port's layer, shape, location and orientation
    problems = []
    if not reference.pins:
        problems.append("the reference holds no pins")
    for name in sorted(reference.pins):
        old, new = reference.pins[name], final.pins.get(name)
        if new is None:
            problems.append(f"{name} ({describe_pin(old, units)} in the reference) is missing")
        elif new != old:
            problems.append(f"{name}: {describe_pin(new, units)}; the reference {describe_pin(old, units)}"
                            + ("" if describe_pin(new, units) != describe_pin(old, units) else " (shapes differ)"))
    for name in sorted(set(final.pins) - set(reference.pins)):
        problems.append(f"{name} ({describe_pin(final.pins[name], units)}) is not in the reference")
    ports = sum(len(pin[3]) for pin in reference.pins.values())
    report("pins", problems, f"{len(reference.pins)} pins with {ports} ports, each with the reference's net, direction, use, layer, shape, location and orientation")

    elapsed = time.monotonic() - started
    failing = [item for item, good in verdicts if not good]
    if failing:
        say(f"FAIL, {len(failing)} of {len(verdicts)} item classes differ from the reference: {', '.join(failing)} ({elapsed:.1f} s)")
        return 1
    say(f"PASS, {len(verdicts)} of {len(verdicts)} item classes as in the reference {args.reference} ({elapsed:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
