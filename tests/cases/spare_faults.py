#!/usr/bin/env python3
# Faulty final layouts for the spare cell check

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Derive faulty final DEFs from a good one, one folder per case")
parser.add_argument("--placement", required=True, help="DEF written after the spares were inserted, the reference of every case")
parser.add_argument("--final", required=True, help="good final DEF")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
site = 480
mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
PLAIN = re.compile(r"^[A-Za-z0-9_.]+$")


def plain_nets(source, wanted):
    """Names and head-line terminals of the first nets that touch no spare
    or port, with at least three terminals on their first line and plain
    names, and the name of the net halfway through the section"""
    found = []
    heads = []
    section = False
    with open(source) as reader:
        for line in reader:
            tokens = line.split()
            if tokens[:1] == ["NETS"]:
                section = True
                continue
            if not section:
                continue
            if tokens == ["END", "NETS"]:
                break
            if tokens[:1] != ["-"] or len(tokens) < 2:
                continue
            heads.append(tokens[1])
            if len(found) == wanted:
                continue
            terminals = []
            i = 2
            while i + 3 < len(tokens) + 1 and tokens[i] == "(" and tokens[i + 3] == ")":
                terminals.append((tokens[i + 1], tokens[i + 2]))
                i += 4
            if (len(terminals) >= 3 and PLAIN.match(tokens[1])
                    and all(PLAIN.match(inst) and PLAIN.match(pin) and inst != "PIN" and not inst.startswith("spare_")
                            for inst, pin in terminals)):
                found.append((tokens[1], terminals))
    if len(found) < wanted or not heads:
        sys.exit(f"spare_faults: {source} holds fewer than {wanted} plain nets in its NETS section")
    return found, heads[len(heads) // 2]


def edit_def(source, target, components=None, remove=(), add=None, cut_at_net=None, damage=None):
    """Copy a DEF with components changed or dropped and net terminals moved"""
    components = dict(components or {})
    add = dict(add or {})
    remove = set(remove)
    section = None
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            tokens = line.split()
            head = tokens[:2]
            if head[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
                line = f"COMPONENTS {int(tokens[1]) - list(components.values()).count(None)} ;\n"
            elif head[:1] == ["NETS"]:
                section = "NETS"
            elif head[:1] == ["END"]:
                section = None
            elif section == "COMPONENTS" and head[0] == "-" and head[1] in components:
                change = components.pop(head[1])
                if change is None:
                    continue
                if len(tokens) != 11 or tokens[3] != "+" or tokens[4] not in ("PLACED", "FIXED") or tokens[10] != ";":
                    sys.exit(f"spare_faults: {head[1]} is not written as a placed cell on one line")
                line = change(head[1], tokens[2], tokens[4], int(tokens[6]), int(tokens[7]), tokens[9])
            elif section == "NETS":
                if head == ["-", cut_at_net]:
                    break
                for inst, pin in list(remove):
                    if f" ( {inst} {pin} )" in line:
                        line = line.replace(f" ( {inst} {pin} )", "", 1)
                        remove.discard((inst, pin))
                if head[0] == "-" and head[1] in add:
                    terminals = "".join(f" ( {inst} {pin} )" for inst, pin in add.pop(head[1]))
                    line = line.replace(f"- {head[1]} ", f"- {head[1]}{terminals} ", 1)
                if damage and damage in line:
                    line = line.replace(damage, damage[:-2], 1)
                    damage = None
            writer.write(line)
    left = list(components) + [f"{inst}/{pin}" for inst, pin in remove] + list(add) + ([damage] if damage else [])
    if cut_at_net is None and left:
        sys.exit(f"spare_faults: {source} lacks {', '.join(left)}, so the cases must be renewed")


def moved(dx=0, flip=False, master=None, status=None):
    def change(name, cell, old_status, x, y, orient):
        return (f"    - {name} {master or cell} + {status or old_status} ( {x + dx} {y} ) "
                f"{mirror[orient] if flip else orient} ;\n")
    return change


def write_case(name, title, expect, linked=False, **edits):
    folder = out / name
    folder.mkdir(parents=True)
    if linked:
        (folder / "final.def").symlink_to(Path(args.final).resolve())
    else:
        edit_def(args.final, folder / "final.def", **edits)
    (folder / "args").write_text(f"--placement {Path(args.placement).resolve()}\n")
    (folder / "title").write_text(title + "\n")
    (folder / "expect").write_text(expect + "\n")
    print(f"spare_faults: {name}: {title}", flush=True)


# Nets of the good layout for the connection faults, so that the cases
# follow the netlist of any build
nets, middle_net = plain_nets(args.final, 3)
(out_net, out_terminals), (load_net, load_terminals), (read_net, read_terminals) = nets
load = load_terminals[-1]
damaged = read_terminals[1]

write_case("good", "the final DEF as built", "PASS", linked=True)
write_case("moved_site", "spare_g15_nor2_2 moved east by one site", "spare_g15_nor2_2 moved by (+0.48, +0.00) um",
           components={"spare_g15_nor2_2": moved(dx=site)})
write_case("mirrored", "spare_g15_nand2_1 mirrored in place", "spare_g15_nand2_1 mirrored or turned in place",
           components={"spare_g15_nand2_1": moved(flip=True)})
write_case("unfixed", "spare_g10_inv_1 written PLACED in place", "spare_g10_inv_1 is PLACED in the final DEF, not FIXED",
           components={"spare_g10_inv_1": moved(status="PLACED")})
write_case("removed", "spare_g00_sdff_0 removed with its terminals", "spare_g00_sdff_0 is missing from the final DEF",
           components={"spare_g00_sdff_0": None},
           remove=[("spare_g00_sdff_0", pin) for pin in ("CLK", "D", "SCD", "SCE", "RESET_B")])
write_case("resized", "spare_g07_buf_1 resized to sg13g2_buf_4", "spare_g07_buf_1 is a sg13g2_buf_4 in the final DEF",
           components={"spare_g07_buf_1": moved(master="sg13g2_buf_4")})
write_case("floating", "spare_g01_nand2_0/A taken off its tie", "spare_g01_nand2_0/A is floating",
           remove=[("spare_g01_nand2_0", "A")])
write_case("wrong_level", "spare_g05_sdff_0/RESET_B moved from the high tie to a low tie",
           "spare_g05_sdff_0/RESET_B is on spare_g05_tielo_0_net, which no spare sg13g2_tiehi drives",
           remove=[("spare_g05_sdff_0", "RESET_B")], add={"spare_g05_tielo_0_net": [("spare_g05_sdff_0", "RESET_B")]})
write_case("output", f"spare_g03_inv_1/Y joined to net {out_net}", f"spare_g03_inv_1/Y drives {out_net}",
           add={out_net: [("spare_g03_inv_1", "Y")]})
write_case("tie_load", f"{load[0]}/{load[1]} moved from {load_net} to spare_g22_tielo_1_net",
           f"spare_g22_tielo_1_net of spare_g22_tielo_1 reaches {load[0]}/{load[1]}, which is not a spare input",
           remove=[load], add={"spare_g22_tielo_1_net": [load]})
write_case("unread", f"a terminal of net {read_net} without its closing parenthesis",
           f"terminal of net {read_net} not understood", damage=f"( {damaged[0]} {damaged[1]} )")
write_case("truncated", "the final DEF cut short in its NETS section", "END NETS is missing", cut_at_net=middle_net)
