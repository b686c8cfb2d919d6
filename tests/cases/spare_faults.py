#!/usr/bin/env python3
# Faulty final layouts for the spare cell check

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Derive faulty final DEFs from a good one, one folder per case")
parser.add_argument("--placement", required=True, help="placement DEF, the reference of the release cases")
parser.add_argument("--final", required=True, help="good final DEF")
parser.add_argument("--tables", required=True, help="folder of the ECO case tables")
parser.add_argument("--move-limit", required=True, help="move limit of the release check, in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
site = 480
mirror = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}


def edit_def(source, target, components=None, remove=(), add=None, new_nets=(), cut_at_net=None, damage=None):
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
                line = f"NETS {int(tokens[1]) + len(new_nets)} ;\n"
            elif head[:1] == ["END"]:
                if head == ["END", "NETS"]:
                    writer.writelines(new_nets)
                section = None
            elif section == "COMPONENTS" and head[0] == "-" and head[1] in components:
                change = components.pop(head[1])
                if change is None:
                    continue
                if tokens[3:5] != ["+", "PLACED"]:
                    sys.exit(f"spare_faults: {head[1]} is not written as a placed cell")
                line = change(head[1], tokens[2], int(tokens[6]), int(tokens[7]), tokens[9])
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


def moved(dx=0, flip=False, master=None):
    def change(name, cell, x, y, orient):
        return f"    - {name} {master or cell} + PLACED ( {x + dx} {y} ) {mirror[orient] if flip else orient} ;\n"
    return change


def write_case(name, title, expect, reference, base, table=None, limit="0", linked=False, **edits):
    folder = out / name
    folder.mkdir(parents=True)
    if linked:
        (folder / "final.def").symlink_to(Path(base).resolve())
    else:
        edit_def(base, folder / "final.def", **edits)
    options = f"--reference {Path(reference).resolve()} --move-limit {limit}"
    if table:
        options += f" --table {(Path(args.tables) / table).resolve()}"
    (folder / "args").write_text(options + "\n")
    (folder / "title").write_text(title + "\n")
    (folder / "expect").write_text(expect + "\n")
    print(f"spare_faults: {name}: {title}", flush=True)


# Release cases against the placement
limit = args.move_limit
far = round((float(limit) + 5.0) * 1000 / site) * site
release = {"reference": args.placement, "base": args.final, "limit": limit}
write_case("release_far", f"spare_g10_inv_1 moved {far / 1000:.2f} um east", "spare_g10_inv_1 moved",
           components={"spare_g10_inv_1": moved(dx=far)}, **release)
write_case("release_removed", "spare_g00_sdff_0 removed with its terminals", "spare_g00_sdff_0 is missing from the final DEF",
           components={"spare_g00_sdff_0": None},
           remove=[("spare_g00_sdff_0", pin) for pin in ("CLK", "D", "SCD", "SCE", "RESET_B")], **release)
write_case("release_resized", "spare_g07_buf_1 resized to sg13g2_buf_4", "spare_g07_buf_1 is a sg13g2_buf_4 in the final DEF",
           components={"spare_g07_buf_1": moved(master="sg13g2_buf_4")}, **release)
write_case("release_floating", "spare_g01_nand2_0/A taken off its tie", "spare_g01_nand2_0/A is floating",
           remove=[("spare_g01_nand2_0", "A")], **release)
write_case("release_wrong_level", "spare_g05_sdff_0/RESET_B moved from the high tie to a low tie",
           "spare_g05_sdff_0/RESET_B is on spare_g05_tielo_0_net, which no spare sg13g2_tiehi drives",
           remove=[("spare_g05_sdff_0", "RESET_B")], add={"spare_g05_tielo_0_net": [("spare_g05_sdff_0", "RESET_B")]}, **release)
write_case("release_output", "spare_g03_inv_1/Y joined to net _025383_", "spare_g03_inv_1/Y drives _025383_",
           add={"_025383_": [("spare_g03_inv_1", "Y")]}, **release)
write_case("release_tie_load", "_089506_/B1 moved from _025382_ to spare_g22_tielo_1_net",
           "spare_g22_tielo_1_net of spare_g22_tielo_1 reaches _089506_/B1, which is not a spare input",
           remove=[("_089506_", "B1")], add={"spare_g22_tielo_1_net": [("_089506_", "B1")]}, **release)
write_case("release_unread", "a terminal of net _025383_ without its closing parenthesis",
           "terminal of net _025383_ not understood", damage="( _089512_ C )", **release)
write_case("release_truncated", "the final DEF cut short in its NETS section", "END NETS is missing",
           cut_at_net="_040101_", **release)

# A good ECO on the final layout: spare_g22_nand2_0 takes _040101_ and
# _025373_ and drives _089512_/C, and _089506_/B1 moves to a spare tie
write_case("eco_good", "an ECO that uses spare_g22_nand2_0 and spare_g22_tielo_1 as its table says", "PASS",
           args.final, args.final, table="spares_eco.tsv",
           remove=[("spare_g22_nand2_0", "A"), ("spare_g22_nand2_0", "B"), ("_089512_", "C"), ("_089506_", "B1")],
           add={"_040101_": [("spare_g22_nand2_0", "A")], "_025373_": [("spare_g22_nand2_0", "B")],
                "spare_g22_tielo_1_net": [("_089506_", "B1")]},
           new_nets=["    - eco_case_out ( spare_g22_nand2_0 Y ) ( _089512_ C ) + USE SIGNAL ;\n"])

# ECO cases, each with one fault in the good ECO's layout or table
eco = {"reference": args.final, "base": out / "eco_good" / "final.def", "table": "spares_eco.tsv"}
write_case("eco_moved_site", "spare_g15_nor2_2 moved by one site", "spare_g15_nor2_2 moved from",
           components={"spare_g15_nor2_2": moved(dx=site)}, **eco)
write_case("eco_mirrored", "spare_g15_nand2_1 mirrored in place", "spare_g15_nand2_1 moved from",
           components={"spare_g15_nand2_1": moved(flip=True)}, **eco)
write_case("eco_unnamed_use", "spare_g22_nand2_1/A moved to _040101_, which the table does not name",
           "spare_g22_nand2_1/A is on _040101_, which no spare sg13g2_tielo drives, and the table does not name it",
           remove=[("spare_g22_nand2_1", "A")], add={"_040101_": [("spare_g22_nand2_1", "A")]}, **eco)
write_case("eco_floating", "spare_g30_mux2_0/S taken off its tie", "spare_g30_mux2_0/S is floating, and the table does not name it",
           remove=[("spare_g30_mux2_0", "S")], **eco)
write_case("eco_tie_unnamed", "_089518_/A1 moved to spare_g22_tielo_1_net, which the table does not name",
           "spare_g22_tielo_1_net of spare_g22_tielo_1 reaches _089518_/A1, which the table does not name",
           remove=[("_089518_", "A1")], add={"spare_g22_tielo_1_net": [("_089518_", "A1")]}, **eco)
eco["linked"] = True
eco.pop("table")
write_case("eco_wrong_net", "a table row with _025382_ for spare_g22_nand2_0/B",
           "spare_g22_nand2_0/B is on _025373_, the table names _025382_", table="spares_eco_wrong_net.tsv", **eco)
write_case("eco_missing_row", "a table without the row of spare_g22_nand2_0/Y",
           "the table names no net for spare_g22_nand2_0/Y", table="spares_eco_missing_row.tsv", **eco)
write_case("eco_unused_named", "a table that names spare_g22_inv_3, which the layout leaves tied",
           "spare_g22_inv_3/A is on spare_g22_tielo_3_net, the table names _040101_", table="spares_eco_unused_named.tsv", **eco)
