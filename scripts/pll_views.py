#!/usr/bin/env python3
# PLL views against the datasheet

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DOC = ROOT / "doc/pll.rst"

# Datasheet figures
SIZE_UM = (320.0, 280.0)
REF_MHZ = 20.0
CLK_MHZ = 120.0
CLK40_MHZ = 40.0
PHASE_PS = 80.0
JITTER_PS = 120.0
LOAD_FF = 60.0
REF_TRANSITION_NS = 1.0
CFG_BITS = 12
VDDA_MA = 6.0
VDD_MA = 1.5

DATASHEET = {
    "size": f"{SIZE_UM[0]:g} x {SIZE_UM[1]:g} um",
    "pins on the north edge": "north",
    "reference frequency": f"{REF_MHZ:g} MHz",
    "CLK frequency": f"{CLK_MHZ:g} MHz",
    "CLK40 frequency": f"{CLK40_MHZ:g} MHz",
    "phase error": f"at most {PHASE_PS:g} ps",
    "period jitter": f"{JITTER_PS:g} ps",
    "load on CLK": f"at most {LOAD_FF:g} fF",
    "load on CLK40": f"at most {LOAD_FF:g} fF",
    "REF transition": f"at most {REF_TRANSITION_NS:g} ns",
    "12-bit setting": f"{CFG_BITS} bits, static",
    "asynchronous lock": "asynchronous",
    "VDDA current": f"{VDDA_MA:g} mA",
    "VDD current": f"{VDD_MA:g} mA",
}

VIEWS = {
    "lef": "pll/baotou_pll.lef",
    "slow": "pll/baotou_pll_slow.lib",
    "typ": "pll/baotou_pll_typ.lib",
    "fast": "pll/baotou_pll_fast.lib",
    "model": "pll/baotou_pll_model.sv",
    "sdc": "constraints/func.sdc",
}
CLOCK_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

results = []


def report(figure, view, line, text, encoded, passed):
    verdict = "ok  " if passed else "FAIL"
    where = f"{VIEWS[view]}:{line}" if line else VIEWS[view]
    print(f"pll_views: {verdict} {figure}: {where} '{text}' gives {encoded}")
    results.append((figure, view, text, encoded, passed))


def missing(figure, view, what):
    print(f"pll_views: FAIL {figure}: no {what} in {VIEWS[view]}")
    results.append((figure, view, what, "nothing", False))


def close(value, target, tolerance):
    return abs(value - target) <= tolerance


def find(lines, pattern, start=0, stop=None):
    # First line from start that matches, as (line number, match)
    for number in range(start, len(lines) if stop is None else stop):
        found = re.search(pattern, lines[number])
        if found:
            return number + 1, found
    return None, None


def group(lines, header):
    # Line range of a Liberty group whose header matches, braces balanced
    number, _ = find(lines, header)
    if number is None:
        return None
    depth = 0
    for index in range(number - 1, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return number - 1, index + 1
    return None


def check_lef(lines):
    number, found = find(lines, r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;")
    if not found:
        missing("size", "lef", "SIZE line")
        return
    width, height = float(found.group(1)), float(found.group(2))
    report("size", "lef", number, found.group(0).strip(), f"{width:g} x {height:g} um",
           (width, height) == SIZE_UM)

    # Signal pins and their shapes
    pins = {}
    current = None
    for index, line in enumerate(lines):
        if found := re.match(r"^\s*PIN (\S+)", line):
            current = found.group(1)
            pins[current] = {"use": None, "rects": []}
        elif current and (found := re.match(r"^\s*USE (\S+) ;", line)):
            pins[current]["use"] = found.group(1)
        elif current and (found := re.match(r"^\s*RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)):
            pins[current]["rects"].append((index + 1, [float(value) for value in found.groups()], line.strip()))
        elif current and re.match(rf"^\s*END {re.escape(current)}\s*$", line):
            current = None
    signals = {name: pin for name, pin in pins.items() if pin["use"] in ("SIGNAL", "CLOCK")}
    if not signals or any(not pin["rects"] for pin in signals.values()):
        missing("pins on the north edge", "lef", "signal pin with a shape")
    else:
        off = [name for name, pin in signals.items()
               if any(rect[3] != height or rect[1] < height - 1.0 for _, rect, _ in pin["rects"])]
        number, _, text = signals["REF"]["rects"][0] if "REF" in signals else next(iter(signals.values()))["rects"][0]
        report("pins on the north edge", "lef", number, text,
               f"{len(signals) - len(off)} of {len(signals)} signal pins in the top 1 um" + (f", not {', '.join(off)}" if off else ""),
               not off)

    bits = sorted(int(found.group(1)) for name in pins if (found := re.fullmatch(r"CFG\[(\d+)\]", name)))
    number, _ = find(lines, r"^\s*PIN CFG\[0\]")
    report("12-bit setting", "lef", number, "PIN CFG[0] ... PIN CFG[11]" if bits else "PIN CFG[i]",
           f"{len(bits)} pins CFG[i]", bits == list(range(CFG_BITS)))


def check_liberty(view, lines):
    units = {}
    for key, pattern in (("time", r'time_unit : "1(\w+)"'), ("cap", r"capacitive_load_unit \(1, *(\w+)\)"),
                         ("power", r'leakage_power_unit : "1(\w+)"')):
        number, found = find(lines, pattern)
        if not found:
            missing("units", view, key + " unit")
            return
        units[key] = found.group(1).lower()
    if units != {"time": "ns", "cap": "pf", "power": "nw"}:
        report("units", view, None, str(units), "other units than ns, pF and nW", False)
        return

    number, found = find(lines, r"^\s*area : ([\d.]+);")
    if found:
        report("size", view, number, found.group(0).strip(), f"{float(found.group(1)):g} um2",
               float(found.group(1)) == SIZE_UM[0] * SIZE_UM[1])
    else:
        missing("size", view, "area")

    for pin, figure, pattern, scale, unit, target in (
            ("REF", "REF transition", r"max_transition : ([\d.]+);", 1.0, "ns", REF_TRANSITION_NS),
            ("CLK", "load on CLK", r"max_capacitance : ([\d.]+);", 1000.0, "fF", LOAD_FF),
            ("CLK40", "load on CLK40", r"max_capacitance : ([\d.]+);", 1000.0, "fF", LOAD_FF)):
        span = group(lines, rf"^\s*pin \({pin}\) \{{")
        if not span:
            missing(figure, view, f"pin ({pin})")
            continue
        number, found = find(lines, pattern, *span)
        if not found:
            missing(figure, view, f"{pattern.split(' ')[0]} on {pin}")
            continue
        value = float(found.group(1)) * scale
        report(figure, view, number, found.group(0).strip(), f"{value:g} {unit}", close(value, target, 1e-9))

    span = group(lines, r"^\s*bus \(CFG\) \{")
    number, found = find(lines, r"bit_width : (\d+);")
    if span and found:
        timed = find(lines, r"^\s*timing\s*\(", *span)[0]
        report("12-bit setting", view, number, found.group(0).strip(),
               f"{found.group(1)} bits, {'a timing arc' if timed else 'no timing arc'}",
               int(found.group(1)) == CFG_BITS and not timed)
    else:
        missing("12-bit setting", view, "bus (CFG) of a known width")

    span = group(lines, r"^\s*pin \(LOCK\) \{")
    if span:
        timed = find(lines, r"^\s*timing\s*\(", *span)[0]
        report("asynchronous lock", view, span[0] + 1, lines[span[0]].strip(),
               "a timing arc" if timed else "no timing arc", not timed)
    else:
        missing("asynchronous lock", view, "pin (LOCK)")

    for supply, target in (("VDDA", VDDA_MA), ("VDD", VDD_MA)):
        number, found = find(lines, rf"voltage_map \({supply}, ([\d.]+)\);")
        power = None
        for start in range(len(lines)):
            if re.match(r"^\s*leakage_power \(\) \{", lines[start]):
                span = group(lines[start:], r"leakage_power")
                body = lines[start:start + span[1]]
                if any(re.search(rf"related_pg_pin : {supply};", line) for line in body):
                    value_line, value = find(body, r"value : ([\d.]+);")
                    if value:
                        power = (start + value_line, value)
        if not found or not power:
            missing(f"{supply} current", view, f"voltage_map and leakage_power of {supply}")
            continue
        current = float(power[1].group(1)) * 1e-6 / float(found.group(1))
        report(f"{supply} current", view, power[0], power[1].group(0).strip() + f" at {found.group(1)} V",
               f"{current:.3f} mA", close(current, target, target * 0.001))


def check_model(lines):
    number, found = find(lines, r"input\s+wire\s+\[(\d+):0\]\s+CFG")
    if found:
        report("12-bit setting", "model", number, found.group(0).strip(), f"{int(found.group(1)) + 1} bits",
               int(found.group(1)) + 1 == CFG_BITS)
    else:
        missing("12-bit setting", "model", "CFG input")

    number, found = find(lines, r"#\(ref_period / ([\d.]+)\);")
    if found:
        clock = REF_MHZ * float(found.group(1)) / 2
        report("CLK frequency", "model", number, found.group(0).strip(), f"{clock:g} MHz from {REF_MHZ:g} MHz",
               close(clock, CLK_MHZ, 1e-9))
    else:
        missing("CLK frequency", "model", "half period of CLK")

    number, found = find(lines, r"clk_phase = \(clk_phase \+ 1\) % (\d+);")
    if found:
        clock = CLK_MHZ / int(found.group(1))
        report("CLK40 frequency", "model", number, found.group(0).strip(), f"{clock:g} MHz", close(clock, CLK40_MHZ, 1e-9))
    else:
        missing("CLK40 frequency", "model", "CLK40 divider")


def check_sdc(lines):
    # Periods are given to the ps, and CLK40 as three CLK periods
    for clock, figure, target in (("REFCLK", "reference frequency", REF_MHZ),
                                  ("CLK", "CLK frequency", CLK_MHZ),
                                  ("CLK40", "CLK40 frequency", CLK40_MHZ)):
        number, found = find(lines, rf"^create_clock -name {clock} -period ([\d.]+)")
        if not found:
            missing(figure, "sdc", f"create_clock of {clock}")
            continue
        period = float(found.group(1))
        report(figure, "sdc", number, found.group(0), f"{1000.0 / period:.3f} MHz",
               close(period, 1000.0 / target, 0.0015))

    # The hold uncertainty between CLK and CLK40 adds the phase error
    same = find(lines, r"set hold \[expr \{([\d.]+) \+ \$duty\}\]")
    other = find(lines, r"set hold \[expr \{([\d.]+) \+ \$duty\}\]", same[0] if same[0] else 0)
    if same[1] and other[1]:
        phase = (float(other[1].group(1)) - float(same[1].group(1))) * 1000
        report("phase error", "sdc", other[0], other[1].group(0).strip(),
               f"{phase:.0f} ps above the {float(same[1].group(1)):g} ns within one output", close(phase, PHASE_PS, 1e-6))
    else:
        missing("phase error", "sdc", "hold uncertainty within one PLL output and between the two")

    number, found = find(lines, r"^set_clock_uncertainty -setup ([\d.]+) \[get_clocks \[dict keys \$pll_clocks\]\]")
    if found:
        setup = float(found.group(1)) * 1000
        report("period jitter", "sdc", number, found.group(0), f"{setup:.0f} ps of setup uncertainty, "
               f"{JITTER_PS + PHASE_PS:.0f} ps needed for jitter and phase error", setup >= JITTER_PS + PHASE_PS)
    else:
        missing("period jitter", "sdc", "setup uncertainty of the PLL clocks")
    number, found = find(lines, r"(\d+) ps period jitter")
    if found:
        report("period jitter", "sdc", number, found.group(0), f"{found.group(1)} ps", float(found.group(1)) == JITTER_PS)
    else:
        missing("period jitter", "sdc", "comment that names the jitter")

    for figure, pattern in (("asynchronous lock", r"^set_max_delay [\d.]+ -ignore_clock_latency -from \[get_pins u_pll/LOCK\]"),
                            ("12-bit setting", r"^set_max_delay [\d.]+ -ignore_clock_latency -to \[get_pins u_pll/CFG\*\]")):
        number, found = find(lines, pattern)
        if found:
            report(figure, "sdc", number, found.group(0), "a bound without a capture clock", True)
        else:
            missing(figure, "sdc", "bounded delay")


def clock_pins(path):
    # PLL pin figures of scripts/clock_tree.sh, by corner
    rows = {}
    lines = Path(path).read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("corner"):
        sys.exit(f"pll_views: FAIL {path} is not the figure table of scripts/clock_tree.sh")
    for line in lines[2:]:
        fields = line.split()
        if len(fields) != 8 or fields[0] not in CLOCK_CORNERS:
            sys.exit(f"pll_views: FAIL line of {path} not understood: '{line}'")
        rows[fields[0]] = [float(value) for value in fields[5:8]]
    absent = [corner for corner in CLOCK_CORNERS if corner not in rows]
    if absent:
        sys.exit(f"pll_views: FAIL no figures of {', '.join(absent)} in {path}")
    return rows


def rst_table(header, body):
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    out = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    out += [" ".join(cell.ljust(width) for cell, width in zip(line, widths)).rstrip() for line in body]
    return out + [rule]


def write_block(path, name, lines):
    begin, end = f".. {name} begin", f".. {name} end"
    text = path.read_text()
    start, stop = text.find(begin), text.find(end)
    if start < 0 or stop < start:
        sys.exit(f"pll_views: FAIL no '{begin}' and '{end}' lines in {path}")
    path.write_text(text[:start] + "\n".join([f"{begin}: written by scripts/pll_views.py (make pll-doc), do not edit by hand", ""]
                                             + lines + ["", end]) + text[stop + len(end):])


def main():
    parser = argparse.ArgumentParser(description="Check that every PLL view carries the datasheet figures")
    parser.add_argument("--view", action="append", default=[], metavar="NAME=PATH",
                        help=f"read view NAME ({', '.join(VIEWS)}) from PATH")
    parser.add_argument("--doc", help="write the tables into the marked lines of this document")
    parser.add_argument("--clock-figures", help="figure table of scripts/clock_tree.sh, for the PLL pin table")
    parser.add_argument("--run", help='the run of the clock figures, as "run r12 (commit f8f0529)"')
    arguments = parser.parse_args()

    for item in arguments.view:
        name, _, path = item.partition("=")
        if name not in VIEWS or not path:
            sys.exit(f"pll_views: FAIL --view {item}: give NAME=PATH with NAME one of {', '.join(VIEWS)}")
        VIEWS[name] = path
    texts = {}
    for name, path in VIEWS.items():
        if not (ROOT / path).is_file():
            sys.exit(f"pll_views: FAIL {path} is missing")
        texts[name] = (ROOT / path).read_text().splitlines()
        print(f"pll_views: reading {path}")

    check_lef(texts["lef"])
    for corner in ("slow", "typ", "fast"):
        check_liberty(corner, texts[corner])
    check_model(texts["model"])
    check_sdc(texts["sdc"])

    failed = [result for result in results if not result[4]]
    if failed:
        print(f"pll_views: FAIL, {len(failed)} of {len(results)} figures disagree with the datasheet or are missing")
        sys.exit(1)

    if arguments.doc:
        body = []
        for figure, view, text, encoded, _ in results:
            body.append([figure, DATASHEET.get(figure, ""), f"``{Path(VIEWS[view]).name}``", f"``{text}``", encoded])
        write_block(ROOT / arguments.doc, "pll-views", rst_table(["Figure", "Datasheet", "View", "Line", "Gives"], body))
        if arguments.clock_figures:
            if not arguments.run:
                sys.exit("pll_views: FAIL --clock-figures needs --run")
            rows = clock_pins(arguments.clock_figures)
            body = [[corner, f"{rows[corner][0]:.1f} fF", f"{rows[corner][1]:.1f} fF", f"{rows[corner][2]:.3f} ns"]
                    for corner in CLOCK_CORNERS]
            lines = [f"Figures of {arguments.run}, from ``scripts/clock_tree.sh`` with the sign-off run's parasitics:", ""]
            write_block(ROOT / arguments.doc, "pll-pins",
                        lines + rst_table(["Corner", "Load on CLK", "Load on CLK40", "Transition at REF"], body))
        print(f"pll_views: tables written into {arguments.doc}")
    print(f"pll_views: PASS, {len(results)} figures in {len(VIEWS)} views agree with the datasheet")


if __name__ == "__main__":
    main()
