"""Read-back of the hand-off views"""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

# SG13G2 passivation opening layer (Passiv drawing)
PASSIVATION = (9, 0)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


class Judge:
    def __init__(self):
        self.failures = []
        self.figures = []

    def fail(self, check, text):
        self.failures.append(f"{check}: {text}")
        print(f"check_views: {check}: FAIL {text}", flush=True)

    def note(self, check, text):
        print(f"check_views: {check}: {text}", flush=True)

    def figure(self, row):
        self.figures.append(row)


def run_session(command, script, env, log):
    """Run one tool session, keep its log, and return its exit status and output"""
    full = shlex.split(command) + [script]
    with open(log, "w") as stream:
        try:
            result = subprocess.run(full, env={**os.environ, **env}, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=1800)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, Path(log).read_text(errors="replace")


def signoff_slacks(signoff, corner):
    """Output window slacks of sign-off's functional timing: {(port, max|min): [slack, ...]}"""
    facts = Path(signoff) / "timing" / "func" / corner / "sta.tsv"
    slacks = {}
    for line in facts.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[2] in ("output setup", "output hold"):
            slacks.setdefault((fields[5], fields[1]), []).append(float(fields[4]))
    return slacks


def report_slack(report, name):
    """The slack of one item of sign-off's slack check, in ns"""
    for item in report["checks"]["slack"]["items"]:
        if item["name"] == name:
            match = re.match(r"(-?[\d.]+) ns", item["text"])
            if not match:
                raise ValueError(f"item {name} reads '{item['text']}'")
            return float(match.group(1))
    raise KeyError(f"no item {name} in the slack check")


def check_files(args, judge, expected):
    missing = [name for name in expected if not (Path(args.views) / name).is_file()
               or (Path(args.views) / name).stat().st_size == 0]
    for name in missing:
        judge.fail("files", f"{name} is missing or empty in {args.views}")
    judge.note("files", f"{len(expected) - len(missing)} of {len(expected)} views present")
    return not missing


def check_gds(args, judge, report):
    import klayout.db as db

    gds = Path(args.views) / "baotou.gds"
    signed = report["inputs"].get(args.signed_gds)
    if signed is None:
        judge.fail("gds", f"sign-off's report lists no input {args.signed_gds}")
    elif sha256(gds) != signed:
        judge.fail("gds", f"{gds} differs from the {args.signed_gds} that sign-off judged")
    else:
        judge.note("gds", f"{gds} is the GDS that sign-off judged (sha256 {signed[:12]})")
    signed_def = report["inputs"].get(args.signed_def)
    if signed_def is None or sha256(args.def_file) != signed_def:
        judge.fail("gds", f"{args.def_file} is not the layout that sign-off judged")

    # Read the abstract's outline and openings
    lef = (Path(args.views) / "baotou.lef").read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.M)
    pins = []
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1$", lef, re.M | re.S):
        for rect in re.findall(r"RECT (\S+) (\S+) (\S+) (\S+) ;", body):
            pins.append((name, [float(value) for value in rect]))

    layout = db.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        judge.fail("gds", f"top cells {tops}, not {args.top}")
        return
    top = layout.top_cell()
    box = top.dbbox()
    width, height = float(size.group(1)), float(size.group(2))
    if abs(box.width() - width) > 0.001 or abs(box.height() - height) > 0.001:
        judge.fail("gds", f"the layout measures {box.width():.3f} x {box.height():.3f} um, the abstract {width} x {height} um")

    # Find one passivation opening centred in each pin of the abstract
    openings = db.Region(top.begin_shapes_rec(layout.find_layer(*PASSIVATION)))
    openings.merge()
    boxes = [polygon.bbox().to_dtype(layout.dbu) for polygon in openings.each()]
    used = set()
    worst = 0.0
    for name, (x0, y0, x1, y1) in pins:
        inside = [index for index, opening in enumerate(boxes)
                  if opening.left >= x0 - 0.001 and opening.right <= x1 + 0.001
                  and opening.bottom >= y0 - 0.001 and opening.top <= y1 + 0.001]
        if len(inside) != 1:
            judge.fail("gds", f"pin {name} at ({x0}, {y0}) holds {len(inside)} passivation openings, not one")
            continue
        opening = boxes[inside[0]]
        used.add(inside[0])
        error = max(abs(opening.center().x - (x0 + x1) / 2), abs(opening.center().y - (y0 + y1) / 2))
        worst = max(worst, error)
    if worst > 0.005:
        judge.fail("gds", f"a passivation opening lies {worst:.4f} um off its pin's centre")
    others = [boxes[index] for index in range(len(boxes)) if index not in used]
    rings = [opening for opening in others if opening.width() > 0.9 * width and opening.height() > 0.9 * height]
    if len(others) != len(rings):
        judge.fail("gds", f"{len(others) - len(rings)} passivation openings lie outside every pin of the abstract")
    sizes = sorted({(round(boxes[index].width(), 3), round(boxes[index].height(), 3)) for index in used})
    judge.note("gds", f"{len(used)} passivation openings of {sizes} um, one centred in each pin within {worst:.4f} um, "
                      f"and {len(rings)} seal ring opening")
    judge.figure(("gds", "-", f"{len(used)} openings in {len(pins)} pins"))


def check_lef(args, judge):
    log = Path(args.out) / "lef.log"
    status, text = run_session(os.environ["ROUTER"], "scripts/check_views_lef.tcl",
                               {"ODB_FILE": args.odb, "LEF_FILE": str(Path(args.views) / "baotou.lef"),
                                "PAD_LIST": args.pads}, log)
    for line in text.splitlines():
        if line.startswith("check_views_lef:"):
            print(line, flush=True)
    if status != 0 or "check_views_lef: PASS" not in text:
        judge.fail("lef", f"the router's read-back failed with status {status} (log in {log})")
    else:
        counts = re.search(r"(\d+) pins with (\d+) openings", text)
        judge.figure(("lef", "-", f"{counts.group(1)} pins, {counts.group(2)} openings at their bond pads"))


def check_liberty(args, judge, report, corner, short):
    check = f"liberty {short}"
    log = Path(args.out) / f"liberty_{short}.log"
    session_dir = Path(args.out) / f"liberty_{short}"
    session_dir.mkdir(parents=True, exist_ok=True)
    status, text = run_session(os.environ["TIMER"], "scripts/check_views_liberty.tcl",
                               {"TOP": args.top, "FORWARDED_CLOCK": args.forwarded_clock,
                                "FORWARDED_PERIOD": str(args.forwarded_period),
                                "LEF_FILE": str(Path(args.views) / "baotou.lef"),
                                "LIB_FILE": str(Path(args.views) / f"baotou_{short}.lib"),
                                "SDC_FILE": str(Path(args.views) / "baotou_func.sdc"),
                                "OUTPUT_DIR": str(session_dir)}, log)
    if status != 0 or "ports timed against" not in text:
        judge.fail(check, f"the timer's read-back failed with status {status} (log in {log})")
        return

    # Arcs the model must carry, by checking pin
    arc_sets = set(re.findall(r"^arcset (\S+) (\S+) \{(.*)\}$", text, re.M))
    required = [("PCLK", port, role) for port in [f"D[{bit}]" for bit in range(10)] + ["LV", "FV"]
                for role in ("setup", "hold")]
    required += [("SCLK", port, role) for port in ("CS_N", "MOSI") for role in ("setup", "hold")]
    required += [("SCLK", "MISO", "Reg Clk to Q")]
    for arc in required:
        if arc not in arc_sets:
            judge.fail(check, f"no {arc[2]} arc from {arc[0]} to {arc[1]}")

    # Window arcs against sign-off's output slacks
    arcs = {}
    for port, edge, delay, rise, fall in re.findall(r"^arc (\S+) (\S+) (max|min) (\S+) (\S+)$", text, re.M):
        arcs[(port, edge, delay)] = (float(rise), float(fall))
    slacks = signoff_slacks(args.signoff, corner)
    start, end = args.window
    # The double data rate ports have two slacks each way, one per edge
    ports = sorted(port for (port, delay), values in slacks.items() if delay == "max" and len(values) == 2)
    for port in sorted({port for port, _, _ in arcs} - set(ports)):
        judge.fail(check, f"{port} has window arcs in the model and no window slacks in sign-off's timing")
    worst_error = 0.0
    for port in ports:
        for delay in ("max", "min"):
            model = []
            for edge in ("rising_edge", "falling_edge"):
                if (port, edge, delay) not in arcs:
                    judge.fail(check, f"no {delay} {edge} arc from {args.forwarded_clock} to {port}")
                    continue
                values = arcs[(port, edge, delay)]
                model.append(max(values) if delay == "max" else min(values))
            if (port, delay) not in slacks or len(slacks[(port, delay)]) != 2 or len(model) != 2:
                judge.fail(check, f"{port}: sign-off gives {len(slacks.get((port, delay), []))} {delay} output slacks, the model {len(model)} edges")
                continue
            expected = [end - slack if delay == "max" else start + slack for slack in slacks[(port, delay)]]
            for found, wanted in zip(sorted(model), sorted(expected)):
                error = abs(found - wanted)
                worst_error = max(worst_error, error)
                if error > args.tolerance:
                    judge.fail(check, f"{port} {delay} arc {found:.4f} ns, sign-off's window gives {wanted:.4f} ns")
    if not ports:
        judge.fail(check, f"sign-off's timing of {corner} holds no output window slacks")
        return

    # Bus extremes against sign-off's worst output slacks
    latest = max(max(arcs[key]) for key in arcs if key[2] == "max" and key[0] in ports)
    earliest = min(min(arcs[key]) for key in arcs if key[2] == "min" and key[0] in ports)
    setup = report_slack(report, f"output_setup/func/{corner}")
    hold = report_slack(report, f"output_hold/func/{corner}")
    for found, wanted, what in ((latest, end - setup, "latest change"), (earliest, start + hold, "earliest change")):
        error = abs(found - wanted)
        worst_error = max(worst_error, error)
        if error > args.tolerance:
            judge.fail(check, f"{what} {found:.4f} ns, sign-off's worst slack gives {wanted:.4f} ns")
    others = {f"{source}->{port} {edge}": max(float(rise), float(fall)) for source, port, edge, rise, fall
              in re.findall(r"^clock_arc (\S+) (\S+) (\S+) max (\S+) (\S+)$", text, re.M)}
    judge.note(check, f"{len(ports)} ports: changes from {earliest:.3f} to {latest:.3f} ns after an {args.forwarded_clock} edge; "
                      f"sign-off's output slacks {setup:+.4f} ns setup and {hold:+.4f} ns hold give {end - setup:.3f} and "
                      f"{start + hold:.3f} ns; largest difference {worst_error * 1000:.2f} ps")
    judge.figure((f"liberty {short}", corner,
                  f"latest {latest:.3f} ns (7.0 - {setup:.4f}), earliest {earliest:.3f} ns (1.5 + {hold:.4f}), "
                  f"difference {worst_error * 1000:.2f} ps; "
                  + ", ".join(f"{name} {value:.3f} ns" for name, value in sorted(others.items()))))


def check_timing(args, judge, report, corner, mode):
    check = f"timing {mode} {corner}"
    log = Path(args.out) / f"timing_{mode}_{corner}.log"
    status, text = run_session(os.environ["TIMER"], "scripts/check_views_timing.tcl",
                               {"TOP": args.top, "CORNER": corner, "MODE": mode,
                                "LIB_FILES": os.environ[f"LIBS_{corner}"],
                                "VERILOG_FILE": str(Path(args.views) / "baotou.v"),
                                "SDC_FILE": str(Path(args.views) / f"baotou_{mode}.sdc"),
                                "SPEF_FILE": str(Path(args.views) / f"baotou_{corner}.spef")}, log)
    match = re.search(rf"^figure {mode} {corner} (\d+) (\d+) (\d+) (\S+) (\S+)$", text, re.M)
    if status != 0 or not match:
        judge.fail(check, f"the timer's read-back failed with status {status} (log in {log})")
        return
    unannotated, inside, partial = (int(value) for value in match.group(1, 2, 3))
    setup, hold = float(match.group(4)), float(match.group(5))
    figures = report["figures"]
    signed_setup = figures[f"setup_slack_{mode}_{corner}_ns"]
    signed_hold = figures[f"hold_slack_{mode}_{corner}_ns"]
    if inside or partial:
        judge.fail(check, f"{inside} loads inside the die without parasitics, and {partial} drivers partly without")
    for what, found, wanted in (("setup", setup, signed_setup), ("hold", hold, signed_hold)):
        if abs(found - wanted) > args.tolerance:
            judge.fail(check, f"worst {what} {found:+.4f} ns, sign-off {wanted:+.4f} ns")
    judge.note(check, f"worst setup {setup:+.4f} ns (sign-off {signed_setup:+.4f}), hold {hold:+.4f} ns "
                      f"(sign-off {signed_hold:+.4f}); {unannotated} drivers without wires, all to pads, bond pads or no load")
    judge.figure((f"timing {mode}", corner, f"setup {setup:+.4f} / {signed_setup:+.4f} ns, hold {hold:+.4f} / {signed_hold:+.4f} ns"))


def instances(path):
    """Instances of a flat netlist: {name: (master, connected)}"""
    found = {}
    pattern = re.compile(r"^ (\w+) (\\\S+ |\S+) \((\);)?")
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "module", "assign"):
            found[match.group(2).strip()] = (match.group(1), match.group(3) is None)
    return found


def check_netlist(args, judge):
    view = instances(Path(args.views) / "baotou.v")
    signed = instances(Path(args.signoff) / "layout" / "final.v")
    missing = [name for name in signed if name not in view]
    changed = [name for name in signed if name in view and view[name][0] != signed[name][0]]
    extra = [name for name in view if name not in signed]
    unconnected = [name for name in extra if view[name][1]]
    for name in missing[:5]:
        judge.fail("netlist", f"{name} of sign-off's netlist is not in the view")
    for name in changed[:5]:
        judge.fail("netlist", f"{name} is a {view[name][0]} in the view and a {signed[name][0]} in sign-off's netlist")
    for name in unconnected[:5]:
        judge.fail("netlist", f"{name} is not in sign-off's netlist and has connections")
    masters = sorted({view[name][0] for name in extra})
    judge.note("netlist", f"{len(view)} instances, {len(signed)} of them as in sign-off's netlist, and {len(extra)} "
                          f"supply pads without signal pins ({', '.join(masters)})")
    judge.figure(("netlist", "-", f"{len(view)} instances, {len(extra)} supply pads beyond sign-off's {len(signed)}"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signed-gds", required=True, help="the GDS as sign-off's report names it")
    parser.add_argument("--signed-def", required=True, help="the DEF as sign-off's report names it")
    parser.add_argument("--pads", required=True)
    parser.add_argument("--top", default="baotou")
    parser.add_argument("--corners", nargs="+", required=True, help="CORNER=SHORT pairs")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--forwarded-clock", required=True)
    parser.add_argument("--forwarded-period", type=float, required=True)
    parser.add_argument("--window", type=float, nargs=2, required=True, help="earliest and latest change after an edge, ns")
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("--checks", default="files,gds,lef,netlist,liberty,timing")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    Path(args.out).mkdir(parents=True, exist_ok=True)
    checks = args.checks.split(",")
    corners = dict(pair.split("=") for pair in args.corners)
    judge = Judge()
    report = json.loads((Path(args.signoff) / "report.json").read_text())

    expected = ["baotou.gds", "baotou.lef", "baotou.v"]
    expected += [f"baotou_{short}.lib" for short in corners.values()]
    expected += [f"baotou_{corner}.spef" for corner in corners]
    expected += [f"baotou_{mode}.sdc" for mode in args.modes]
    print(f"check_views: views in {args.views}, sign-off run {args.signoff} ({report['verdict']}), checks {', '.join(checks)}", flush=True)
    if "files" in checks:
        check_files(args, judge, expected)

    steps = []
    if "gds" in checks:
        steps.append(lambda: check_gds(args, judge, report))
    if "lef" in checks:
        steps.append(lambda: check_lef(args, judge))
    if "netlist" in checks:
        steps.append(lambda: check_netlist(args, judge))
    if "liberty" in checks:
        steps += [lambda corner=corner, short=short: check_liberty(args, judge, report, corner, short)
                  for corner, short in corners.items()]
    if "timing" in checks:
        steps += [lambda corner=corner, mode=mode: check_timing(args, judge, report, corner, mode)
                  for mode in args.modes for corner in corners]

    def guarded(step):
        try:
            step()
        except Exception as error:
            judge.fail("read-back", f"{type(error).__name__}: {error}")

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        list(pool.map(guarded, steps))

    table = Path(args.out) / "figures.txt"
    with open(table, "w") as stream:
        for row in sorted(judge.figures):
            stream.write(f"{row[0]:<18} {row[1]:<17} {row[2]}\n")
    print(table.read_text(), end="")
    if judge.failures:
        print(f"check_views: FAIL, {len(judge.failures)} faults", flush=True)
        sys.exit(1)
    print(f"check_views: PASS, {len(steps) + ('files' in checks)} checks", flush=True)


if __name__ == "__main__":
    main()
