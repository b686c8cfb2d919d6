#!/usr/bin/env python3
# Slack at the pads

import argparse
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CONFIG = ROOT / "signoff/baotou.toml"
TOP = ROOT / "rtl/baotou.sv"
DOC = ROOT / "doc/pads.rst"
BEGIN = ".. pad-slack begin"
END = ".. pad-slack end"
ROLES = ("slow", "fast")
SIDES = ("max", "min")

# The SRAM views of the kit name their fast corner at -55 C
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "fast_1p32V_m40C": "fast_1p32V_m55C"}

# Inputs with a tester budget that reach no register in scan shift
NO_PATH = {
    ("shift", "PCLK"): "no path, root mux on REFCLK",
    ("shift", "SCLK"): "no path, root mux on REFCLK",
    ("shift", "CS_N"): "no path, reset from RST_N",
}

PORT = re.compile(r"^port (\S+) (\S+) (\S+) (input|output) ([01]) ([01X])$")
PATH = re.compile(r"^path (\S+) (\S+) (\S+) (max|min) (-?\d+\.\d+) (\S+) (\S+)$")
NONE = re.compile(r"^none (\S+) (\S+) (\S+) (max|min)$")
FINISH = re.compile(r"^end (\S+) (\S+) (\d+)$")

failures = []


def fail(text):
    print(f"pad_slack: FAIL {text}")
    failures.append(text)


def read_config():
    config = tomllib.loads(CONFIG.read_text())
    limits = tomllib.loads((ROOT / config["include"]).read_text())
    ports = limits.get("timing", {}).get("port", []) + config.get("timing", {}).get("port", [])
    modes = {mode["name"]: mode["sdc"] for mode in config["mode"]}
    corners = {}
    for corner in config["corner"]:
        if corner["role"] in ROLES:
            corners[corner["role"]] = corner
    pll = next(macro for macro in config["macro"] if macro["name"] == "baotou_pll")
    return modes, corners, ports, pll, config.get("timing", {}).get("max_delay_ns")


def top_ports():
    # Port bits of the chip top, in the order of its port list
    text = TOP.read_text()
    header = re.search(r"module baotou \((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"pad_slack: FAIL no port list of module baotou in {TOP}")
    names = []
    for line in header.group(1).splitlines():
        found = re.match(r"\s*(input|output)\s+wire\s+(?:\[(\d+):0\]\s+)?(\w+),?\s*$", line)
        if found:
            direction, high, name = found.groups()
            if high is None:
                names.append((name, direction))
            else:
                names += [(f"{name}[{bit}]", direction) for bit in range(int(high) + 1)]
        elif line.strip():
            sys.exit(f"pad_slack: FAIL port line of {TOP} not understood: '{line.strip()}'")
    return names


def pattern_matches(pattern, name):
    # Only * is a wildcard in the sign-off configuration
    return re.fullmatch(".*".join(re.escape(part) for part in pattern.split("*")), name) is not None


def budget(entries, mode, port, key):
    for entry in entries:
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if any(pattern_matches(pattern, port) for pattern in names):
            return entry[key]
    return None


def expand(path):
    return os.path.expandvars(path.replace("$PDK_ROOT", os.environ.get("PDK_ROOT", "$PDK_ROOT")))


def corner_views(corner, pll):
    kit = Path(expand("$PDK_ROOT")) / "ihp-sg13g2/libs.ref"
    platform = Path(expand("$FLOW_HOME")) / "platforms/ihp-sg13g2"
    name = corner["name"]
    views = [platform / f"lib/sg13g2_stdcell_{name}.lib"]
    views += [Path(expand(lib)) for lib in corner["extra_lib"]]
    views += [kit / f"sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_{SRAM_CORNER[name]}.lib",
              platform / f"lib/RM_IHPSG13_1P_512x64_c2_bm_bist_{SRAM_CORNER[name]}.lib",
              ROOT / pll["lib"][corner["role"]]]
    return views


def run_timer(signoff_out, work, modes, corners, pll):
    netlist = signoff_out / "layout/final.v"
    if not netlist.is_file():
        sys.exit(f"pad_slack: FAIL {netlist} is missing")
    work.mkdir(parents=True, exist_ok=True)
    lines = []
    for mode, sdc in modes.items():
        for role in ROLES:
            corner = corners[role]
            spef = signoff_out / f"parasitics/{corner['name']}.spef"
            views = corner_views(corner, pll)
            for path in [spef] + views:
                if not path.is_file():
                    sys.exit(f"pad_slack: FAIL {path} is missing")
            if len(sdc) != 1:
                sys.exit(f"pad_slack: FAIL mode {mode} has {len(sdc)} constraint files, and the timer reads one")
            records = work / f"{mode}_{corner['name']}.txt"
            log = work / f"{mode}_{corner['name']}.log"
            records.unlink(missing_ok=True)
            environment = dict(os.environ, LIB_FILES=" ".join(map(str, views)), NETLIST=str(netlist),
                               SDC_FILE=str(ROOT / sdc[0]), SPEF_FILE=str(spef), MODE=mode,
                               CORNER=corner["name"], RECORD_FILE=str(records))
            print(f"pad_slack: timing mode {mode} at {corner['name']} (log in {log})", flush=True)
            with open(log, "w") as output:
                status = subprocess.run(["sta", "-no_splash", "-exit", "-threads", "2", "scripts/pad_slack.tcl"],
                                        cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT,
                                        timeout=1800).returncode
            errors = [line for line in log.read_text().splitlines() if line.startswith("Error")]
            if status != 0 or errors or not records.is_file():
                sys.exit(f"pad_slack: FAIL the timer ended with status {status} in mode {mode} at "
                         f"{corner['name']}: {errors[:1] or 'no records'} (log in {log})")
            lines += records.read_text().splitlines()
    (work / "records.txt").write_text("\n".join(lines) + "\n")
    return lines


def parse(lines):
    ports, paths, ended = {}, {}, {}
    for number, line in enumerate(lines, 1):
        if line.startswith("# "):
            continue
        if found := PORT.match(line):
            mode, corner, port, direction, clock, value = found.groups()
            ports[mode, corner, port] = (direction, clock == "1", value)
        elif found := PATH.match(line):
            mode, corner, port, side, slack, role, clock = found.groups()
            paths.setdefault((mode, corner, port, side), []).append((float(slack), role, clock))
        elif found := NONE.match(line):
            mode, corner, port, side = found.groups()
            paths.setdefault((mode, corner, port, side), [])
        elif found := FINISH.match(line):
            mode, corner, count = found.groups()
            ended[mode, corner] = int(count)
        else:
            fail(f"line {number} not understood: '{line}'")
    return ports, paths, ended


def judge(expected, modes, corners, entries, ports, paths, ended):
    names = {corners[role]["name"] for role in ROLES}
    for mode, corner, _ in ports:
        if mode not in modes or corner not in names:
            fail(f"records of mode {mode} at {corner}, which the sign-off configuration does not time")
            break
    rows = {}
    for mode in modes:
        for role in ROLES:
            corner = corners[role]["name"]
            if (mode, corner) not in ended:
                fail(f"no complete records of mode {mode} at {corner}")
                continue
            if ended[mode, corner] != len(expected):
                fail(f"mode {mode} at {corner}: the timer saw {ended[mode, corner]} ports, the chip has {len(expected)}")
            for port, direction in expected:
                key = (mode, corner, port)
                if key not in ports:
                    fail(f"mode {mode} at {corner}: port {port} is missing")
                    continue
                seen_direction, clock, value = ports[key]
                if seen_direction != direction:
                    fail(f"mode {mode} at {corner}: port {port} is an {seen_direction}, the chip's is an {direction}")
                limit = budget(entries, mode, port, "input_ns" if direction == "input" else "output_ns")
                row = rows.setdefault((mode, port), {"direction": direction, "budget": limit, "clocks": set(),
                                                     "clock": clock, "value": value, "roles": set()})
                for side in SIDES:
                    if (mode, corner, port, side) not in paths:
                        fail(f"mode {mode} at {corner}: no {side} record of port {port}")
                        continue
                    found = paths[mode, corner, port, side]
                    if limit is not None and not found and (mode, port) not in NO_PATH:
                        fail(f"mode {mode} at {corner}: port {port} has a budget and no timed {side} path")
                    if found and (mode, port) in NO_PATH:
                        fail(f"mode {mode} at {corner}: port {port} is listed as reaching no register, and has a {side} path")
                    if not found:
                        continue
                    slack = min(item[0] for item in found)
                    if slack < 0:
                        fail(f"mode {mode} at {corner}: port {port} has {side} slack {slack:+.3f} ns")
                    row[role, side] = slack
                    row["clocks"] |= {item[2] for item in found if item[2] != "none"}
                    row["roles"] |= {item[1] for item in found}
    for mode, corner, port in ports:
        if port not in dict(expected):
            fail(f"mode {mode} at {corner}: port {port} is not a port of the chip top")
    return rows


def budget_text(row, max_delay):
    if row["budget"] is not None:
        low, high = row["budget"]
        return f"{low:.1f} / {high:.1f}"
    if "max_delay" in row["roles"] and max_delay is not None:
        return f"max delay {max_delay:.1f}"
    return "none"


def reference_text(mode, port, row):
    if row["clock"]:
        return "clock"
    if row["value"] != "X":
        return f"held at {row['value']}"
    if (mode, port) in NO_PATH:
        return NO_PATH[mode, port]
    if not row["clocks"] and "max_delay" in row["roles"]:
        return "no clock"
    return ", ".join(sorted(row["clocks"])) or "none"


def table(rows, mode, expected, max_delay):
    header = ["Port", "Budget (ns)", "Reference", "Setup, slow", "Hold, slow", "Setup, fast", "Hold, fast"]
    body = []
    for port, _ in expected:
        row = rows[mode, port]
        cells = [port, budget_text(row, max_delay), reference_text(mode, port, row)]
        for role in ROLES:
            for side in SIDES:
                cells.append(f"{row[role, side]:+.3f}" if (role, side) in row else "none")
        body.append(cells)
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return lines + [rule]


def block(rows, modes, expected, run, max_delay):
    lines = [f"{BEGIN}: written by scripts/pad_slack.py (make pad-slack), do not edit by hand", "",
             f"Slacks of {run}, timed by ``scripts/pad_slack.py`` on the sign-off run's final netlist and "
             "parasitics. Budgets are in ns, minimum / maximum, from the sign-off configuration, and slacks "
             "are in ns.", ""]
    titles = {"func": "Functional mode", "shift": "Scan shift mode"}
    for mode in modes:
        lines += [f"{titles.get(mode, mode)} (``{mode}``):", ""] + table(rows, mode, expected, max_delay) + [""]
    return lines + [END]


def write_doc(path, lines):
    text = path.read_text()
    start = text.find(BEGIN)
    stop = text.find(END)
    if start < 0 or stop < start:
        sys.exit(f"pad_slack: FAIL no '{BEGIN}' and '{END}' lines in {path}")
    path.write_text(text[:start] + "\n".join(lines) + text[stop + len(END):])


def main():
    parser = argparse.ArgumentParser(description="Slack at every signal pad, by mode and corner")
    parser.add_argument("--run", required=True, help='the run that the figures come from, as "run r12 (commit f8f0529)"')
    parser.add_argument("--signoff-out", default="build/signoff/baotou", help="output folder of the sign-off run")
    parser.add_argument("--records", help="judge these timer records instead of running the timer")
    parser.add_argument("--work", default="build/scripts/pad_slack", help="folder of the timer's records and logs")
    parser.add_argument("--doc", default=str(DOC), help="document whose marked lines take the tables")
    parser.add_argument("--out", help="write the tables here instead of into the document")
    arguments = parser.parse_args()

    modes, corners, entries, pll, max_delay = read_config()
    missing = [role for role in ROLES if role not in corners]
    if missing:
        sys.exit(f"pad_slack: FAIL no {' or '.join(missing)} corner in {CONFIG}")
    expected = top_ports()
    print(f"pad_slack: {len(expected)} ports of the chip top, modes {', '.join(modes)}, "
          f"corners {corners['slow']['name']} and {corners['fast']['name']}")

    if arguments.records:
        print(f"pad_slack: records from {arguments.records}")
        lines = Path(arguments.records).read_text().splitlines()
    else:
        lines = run_timer(ROOT / arguments.signoff_out, ROOT / arguments.work, modes, corners, pll)
    ports, paths, ended = parse(lines)
    rows = judge(expected, modes, corners, entries, ports, paths, ended)
    if failures:
        print(f"pad_slack: FAIL, {len(failures)} problem{'' if len(failures) == 1 else 's'}; the tables are not written")
        sys.exit(1)

    lines = block(rows, modes, expected, arguments.run, max_delay)
    if arguments.out:
        Path(arguments.out).write_text("\n".join(lines) + "\n")
        print(f"pad_slack: tables written to {arguments.out}")
    else:
        write_doc(Path(arguments.doc), lines)
        print(f"pad_slack: tables written into {arguments.doc}")
    timed = sum(1 for row in rows.values() for key in row if isinstance(key, tuple))
    print(f"pad_slack: PASS, {timed} slacks of {len(expected)} ports in {len(modes)} modes at 2 corners, none negative")


if __name__ == "__main__":
    main()
