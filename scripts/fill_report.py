#!/usr/bin/env python3
# Fill coupling report

import argparse
import pathlib
import re
import sys

VARIANTS = ("bare", "filled")
CHECKS = ("setup", "hold")
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
GROUP = re.compile(r"^(?:max_delay/setup|min_delay/hold) group (.+)$")
HEADER = re.compile(r"^(\s+Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+|\[WARNING [A-Z]+-\d+\] .*)$")


class Unreadable(Exception):
    pass


def log(message):
    print(f"fill_timing: {message}", flush=True)


def net_totals(path):
    """Total capacitance of each net in a SPEF, in its C_UNIT, by name without escapes."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    names, totals, unit = {}, {}, None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*D_NET"):
                _, index, total = line.split()
                totals[names.get(index, index).replace("\\", "")] = float(total)
            elif not totals and re.match(r"^\*\d+ ", line):
                index, name = line.split(None, 1)
                names[index] = name.strip()
    if unit != ["1", "PF"] or not totals:
        raise Unreadable(f"{path} is not a nominal SPEF in pF with nets")
    return totals


def read_slacks(path):
    """Worst slack and each endpoint's slack by group, for setup and hold."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    found = {check: {"worst": None, "ends": {}} for check in CHECKS}
    section, group = None, None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or HEADER.match(line):
            continue
        if line.startswith("section "):
            section, group = line.split()[1], None
            if section not in found:
                raise Unreadable(f"{path}:{number}: unknown section {section}")
        elif section and line.startswith("worst slack "):
            found[section]["worst"] = float(line.split()[-1])
        elif section and GROUP.match(line):
            group = GROUP.match(line)[1]
        elif section and group and ENDPOINT.match(line):
            pin, _, _, _, slack, _ = ENDPOINT.match(line).groups()
            found[section]["ends"][(group, pin)] = float(slack)
        else:
            raise Unreadable(f"{path}:{number}: cannot read '{line.strip()}'")
    for check, figures in found.items():
        if figures["worst"] is None or not figures["ends"]:
            raise Unreadable(f"{path} has no {check} slacks")
    return found


def read_paths(path):
    """The worst full path of each check: its endpoint, slack and nets."""
    if not path.exists():
        raise Unreadable(f"{path} is missing")
    worst, section, current = {}, None, None
    for line in path.read_text().splitlines():
        if line.startswith("section "):
            section, current = line.split()[1], None
        elif line.startswith("Startpoint: "):
            current = {"start": line.split()[1], "end": None, "nets": []}
        elif current and line.startswith("Endpoint: "):
            current["end"] = line.split()[1]
        elif current and line.endswith(" (net)"):
            current["nets"].append(line.split()[-2])
        elif current and re.match(r"^\s+-?[\d.]+\s+slack \((MET|VIOLATED)\)$", line):
            current["slack"] = float(line.split()[0])
            if section not in worst or current["slack"] < worst[section]["slack"]:
                worst[section] = current
            current = None
    for check in CHECKS:
        if check not in worst or not worst[check]["nets"]:
            raise Unreadable(f"{path} has no full {check} path")
    return worst


def main():
    parser = argparse.ArgumentParser(description="Compare timing with and without the metal fill.")
    parser.add_argument("--run", required=True, type=pathlib.Path)
    parser.add_argument("--modes", required=True, nargs="+")
    parser.add_argument("--corners", required=True, nargs="+", help="CORNER=SCALE, the corner's capacitance scale")
    parser.add_argument("--min-slack", type=float, default=0.0)
    parser.add_argument("--output", required=True, type=pathlib.Path)
    args = parser.parse_args()
    corners = dict(entry.split("=") for entry in args.corners)
    failures = []
    lines = []

    try:
        # Compare the nets' capacitance
        totals = {variant: net_totals(args.run / variant / "nominal.spef") for variant in VARIANTS}
        bare, filled = totals["bare"], totals["filled"]
        if bare.keys() != filled.keys():
            raise Unreadable("the two extractions hold different nets")
        added = sorted(((filled[net] - bare[net]) * 1000, net) for net in bare)
        bare_sum, filled_sum = sum(bare.values()), sum(filled.values())
        log(f"fill adds {filled_sum - bare_sum:.1f} pF to {bare_sum:.1f} pF of {len(bare)} nets at nominal")
        if filled_sum <= bare_sum:
            failures.append("the fill added no capacitance, so the extractor did not see it")
        lines += ["Capacitance at nominal", "",
                  f"Nets: {len(bare)}, of which {sum(1 for value, _ in added if value > 0.0005)} gain capacitance",
                  f"Total: {bare_sum:.1f} pF without fill, {filled_sum:.1f} pF with fill "
                  f"(+{100 * (filled_sum / bare_sum - 1):.1f}%)", "", "Nets that gain the most (fF):", ""]
        lines += [f"  {net:60} {bare[net] * 1000:8.2f} {filled[net] * 1000:8.2f} {value:+8.2f}"
                  for value, net in reversed(added[-10:])]

        # Compare the slacks of every mode and corner
        table = [f"{'mode':6} {'corner':16} {'check':6} {'without':>8} {'with':>8} {'change':>8}"]
        details = []
        for mode in args.modes:
            for corner, scale in corners.items():
                scale = float(scale)
                session = {variant: args.run / variant / mode / corner for variant in VARIANTS}
                slacks = {variant: read_slacks(session[variant] / "slacks.txt") for variant in VARIANTS}
                paths = read_paths(session["filled"] / "paths.rpt")
                for check in CHECKS:
                    before, after = (slacks[variant][check] for variant in VARIANTS)
                    if before["ends"].keys() != after["ends"].keys():
                        raise Unreadable(f"{mode} {corner} {check}: the endpoints differ with and without fill")
                    change = after["worst"] - before["worst"]
                    table.append(f"{mode:6} {corner:16} {check:6} {before['worst']:8.4f} {after['worst']:8.4f} {change:+8.4f}")
                    log(f"{mode} {corner} {check}: {before['worst']:.4f} ns without fill, {after['worst']:.4f} ns with")
                    if after["worst"] < args.min_slack:
                        failures.append(f"{check} slack {after['worst']:.4f} ns with fill in {mode} at {corner}, "
                                        f"below {args.min_slack:.4f} ns")

                    # List the worst endpoints with fill and the largest moves
                    ends = sorted((slack, key) for key, slack in after["ends"].items())
                    moves = sorted((after["ends"][key] - before["ends"][key], key) for key in after["ends"])
                    details += ["", f"{mode} {corner} {check}", "", "  Worst endpoints with fill (ns):"]
                    details += [f"    {key[1]:70} {before['ends'][key]:8.4f} {slack:8.4f} {slack - before['ends'][key]:+8.4f}"
                                for slack, key in ends[:5]]
                    details += ["  Largest losses (ns):"]
                    details += [f"    {key[1]:70} {before['ends'][key]:8.4f} {after['ends'][key]:8.4f} {move:+8.4f}"
                                for move, key in moves[:3]]
                    worst = paths[check]
                    details += [f"  Nets of the worst path with fill, to {worst['end']} (fF at this corner):"]
                    gains = sorted(((filled.get(net, 0) - bare.get(net, 0), net) for net in set(worst["nets"])), reverse=True)
                    details += [f"    {net:70} {bare[net] * 1000 * scale:8.2f} {filled[net] * 1000 * scale:8.2f} "
                                f"{gain * 1000 * scale:+8.2f}" for gain, net in gains[:5] if net in bare]
    except Unreadable as error:
        failures.append(f"cannot judge the fill: {error}")
        table, details = [], []

    # Write the report and the verdict
    verdict = "PASS" if not failures else "FAIL"
    lines = ["Timing with and without the metal fill", "", f"Run: {args.run}",
             f"Bound: every slack with fill at least {args.min_slack:.4f} ns", "",
             "Worst slack (ns)", "", *table, "", *lines, *details, "", f"Verdict: {verdict}", *failures]
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    for failure in failures:
        log(f"FAIL {failure}")
    log(f"{verdict}, report in {args.output}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
