#!/usr/bin/env python3
# Faulty copies of a released final DEF for the pin compatibility check

import argparse
import re
import shutil
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Derive faulty copies of a final DEF, one folder per case")
parser.add_argument("--reference", required=True, help="released final DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
pad_site = 1000
mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S", "E": "FE", "FE": "E", "W": "FW", "FW": "W"}
COMPONENT = re.compile(r"^(\s*- (\S+) (\S+) \+ FIXED \( )(-?\d+) (-?\d+)( \) )(\S+)( ;\s*)$")


def survey(source):
    """The first input pad, the first SRAM, the first pin with one Metal2 port, and the blockage line"""
    pad = sram = pin = blockage = None
    section = None
    with open(source) as reader:
        for line in reader:
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] in ("COMPONENTS", "PINS", "BLOCKAGES"):
                section = tokens[0]
            elif tokens[0] == "END":
                if tokens[1:] == ["BLOCKAGES"]:
                    break
                section = None
            elif section == "COMPONENTS" and tokens[0] == "-":
                match = COMPONENT.match(line)
                if match and match.group(3) == "sg13g2_IOPadIn" and (pad is None or match.group(2) < pad[0]):
                    pad = (match.group(2), match.group(7))
                if match and match.group(3).startswith("RM_IHPSG13_1P_") and (sram is None or match.group(2) < sram[0]):
                    sram = (match.group(2), match.group(7))
            elif section == "PINS" and tokens[0] == "-" and pin is None and "+ DIRECTION INPUT" in line:
                pin = tokens[1]
            elif section == "BLOCKAGES" and tokens[:2] == ["-", "PLACEMENT"] and blockage is None:
                blockage = line
    if None in (pad, sram, pin, blockage):
        sys.exit(f"pin_compat_faults: {source} lacks an input pad, an SRAM, an input pin or a placement blockage")
    return pad, sram, pin, blockage


def edit_def(source, target, components=None, pin=None, blockage=None, die=None, drop_section=None, damage=None, tail=None):
    """Copy a DEF with the head sections changed and any tail put before END DESIGN"""
    components = dict(components or {})
    section = None
    current_pin = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            if tokens[:1] == ["SPECIALNETS"]:
                writer.write(line)
                if tail is None:
                    shutil.copyfileobj(reader, writer)
                    break
                rest = reader.read()
                end = rest.rfind("END DESIGN")
                if end < 0:
                    sys.exit(f"pin_compat_faults: {source} has no END DESIGN")
                writer.write(rest[:end] + tail + rest[end:])
                tail = None
                break
            if tokens[:1] in (["COMPONENTS"], ["PINS"], ["BLOCKAGES"]):
                section = tokens[0]
            if section == drop_section and drop_section is not None:
                if tokens[:2] == ["END", drop_section]:
                    section = None
                    drop_section = "done"
                continue
            if tokens[:1] == ["END"]:
                section = None
            elif tokens[:1] == ["DIEAREA"] and die:
                line = die(line)
                die = None
            elif section == "COMPONENTS" and tokens[:1] == ["-"] and tokens[1] in components:
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"pin_compat_faults: {tokens[1]} is not written as a fixed cell on one line")
                change = components.pop(tokens[1])
                x, y, orient = change(int(match.group(4)), int(match.group(5)), match.group(7))
                line = f"{match.group(1)}{x} {y}{match.group(6)}{orient}{match.group(8)}"
            elif section == "PINS" and tokens[:1] == ["-"]:
                current_pin = tokens[1]
            if section == "PINS" and pin and current_pin == pin and "+ LAYER Metal2" in line:
                line = line.replace("+ LAYER Metal2", "+ LAYER Metal3", 1)
                pin = None
            if section == "PINS" and damage and current_pin == damage and "+ DIRECTION " in line:
                line = line.replace("+ DIRECTION ", "+ DIRECTON ", 1)
                damage = None
            if section == "BLOCKAGES" and blockage and line == blockage[0]:
                line = blockage[1]
                blockage = None
            writer.write(line)
    left = list(components) + [f"pin {item}" for item in (pin, damage) if item] + (["DIEAREA"] if die else []) \
        + ([blockage[0].strip()] if blockage else []) + (["SPECIALNETS"] if tail else [])
    if drop_section not in (None, "done"):
        left.append(f"section {drop_section}")
    if left:
        sys.exit(f"pin_compat_faults: {source} lacks {', '.join(map(str, left))}, so the cases must be renewed")


def write_case(name, title, expects, **edits):
    folder = out / name
    folder.mkdir(parents=True)
    if not edits:
        (folder / "final.def").symlink_to(Path(args.reference).resolve())
    else:
        edit_def(args.reference, folder / "final.def", **edits)
    (folder / "title").write_text(title + "\n")
    (folder / "expect").write_text("".join(expect + "\n" for expect in expects))
    print(f"pin_compat_faults: {name}: {title}", flush=True)


(pad, pad_orient), (sram, sram_orient), pin, blockage_line = survey(args.reference)
die_line = next(line for line in open(args.reference) if line.startswith("DIEAREA "))
# A pad on the west or east edge runs along y, one on the north or south edge along x
along_y = pad_orient in ("E", "W", "FE", "FW")
step = (0, pad_site) if along_y else (pad_site, 0)
shown = "(0, 1)" if along_y else "(1, 0)"
shrunk = re.sub(r"RECT \( (-?\d+) ", lambda match: f"RECT ( {int(match.group(1)) + 1000} ", blockage_line, count=1)

write_case("good", "the reference itself", ["PASS"])
write_case("pad_sram", f"{pad} moved by one site along its edge and {sram} mirrored",
           [f"FAIL pad cells: {pad} moved by {shown} um", f"FAIL SRAMs: {sram} turned or mirrored: ",
            "FAIL, 2 of 9 item classes differ from the reference: pad cells, SRAMs"],
           components={pad: lambda x, y, orient: (x + step[0], y + step[1], orient),
                       sram: lambda x, y, orient: (x, y, mirror[orient])})
write_case("pin_layer", f"pin {pin} on Metal3 instead of Metal2", [f"FAIL pins: {pin}: ", "FAIL, 1 of 9 item classes"], pin=pin)
write_case("halo", "the PLL's placement blockage 1 um narrower on the west", ["FAIL PLL halo: blockage ",
           "FAIL, 1 of 9 item classes"], blockage=(blockage_line, shrunk))
write_case("die", "the die 1 um taller", ["FAIL die area: die area ", "FAIL, 1 of 9 item classes"],
           die=lambda line: re.sub(r"\) \( (-?\d+) (-?\d+) \) ;", lambda m: f") ( {m.group(1)} {int(m.group(2)) + 1000} ) ;", line))
write_case("no_blockages", "the BLOCKAGES section left out", ["FAIL final DEF not read: ", ": no BLOCKAGES section"],
           drop_section="BLOCKAGES")
write_case("unread", f"pin {pin} with a misspelt keyword", [f"pin {pin} has an unknown keyword DIRECTON"],
           damage=pin)

# The DEF grammar allows a section more than once and anywhere in the file,
# so a pad can also be placed after NETS
write_case("late_components", f"a second COMPONENTS section after NETS with a copy of {pad}",
           ["FAIL final DEF not read: ", ": a second COMPONENTS section"],
           tail=f"COMPONENTS 1 ;\n    - {pad}_copy sg13g2_IOPadIn + FIXED ( 0 0 ) {pad_orient} ;\nEND COMPONENTS\n")
write_case("late_die", "a second DIEAREA line after NETS, 1 um taller", ["FAIL final DEF not read: ", ": a second DIEAREA line"],
           tail=re.sub(r"\) \( (-?\d+) (-?\d+) \) ;", lambda m: f") ( {m.group(1)} {int(m.group(2)) + 1000} ) ;", die_line))
