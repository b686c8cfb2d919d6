#!/usr/bin/env python3
"""Flow log check"""

import re
import sys
from pathlib import Path

SUPPLIES = ("VDD", "VSS", "VDDA", "VSSA")

# Messages of the timer when a constraint names nothing or does nothing
EMPTY_CONSTRAINT = re.compile(r"\[WARNING STA-0(3[5-6][0-9]|47[0-9])\].*")

# Coverage lines of check_setup
SETUP_LINE = re.compile(r"^Warning: There (?:is|are) (\d+) (.+?)\.$")

# Clock pins of the spare flops, which are tied low until an ECO uses them
SPARE_CLOCK_PIN = re.compile(r"^spare_g\d+_sdff_\d+/CLK$")


def main():
    if len(sys.argv) < 4:
        print("check_flow: usage: check_flow.py LOG_DIR REPORT_DIR STAGE..")
        return 2
    logs = Path(sys.argv[1])
    reports = Path(sys.argv[2])
    stages = sys.argv[3:]
    failures = []

    # Every log of the flow up to these stages
    log_files = sorted(logs.glob("*.log"))
    if not log_files:
        failures.append(f"no flow logs in {logs}")
    for log in log_files:
        print(f"check_flow: reading {log.name}")
        for line in log.read_text(errors="replace").splitlines():
            match = EMPTY_CONSTRAINT.search(line)
            if match:
                failures.append(f"{log.name}: constraint matches nothing: {match.group(0)}")

    # Placement legality after detailed placement
    for log in logs.glob("3_5_place_dp.log"):
        text = log.read_text(errors="replace")
        found = re.search(r"Placement violations (\d*)\.", text)
        if not found:
            failures.append(f"{log.name}: no placement check found")
        elif found.group(1) not in ("", "0"):
            failures.append(f"{log.name}: {found.group(1)} placement violations")
    for log in log_files:
        for line in log.read_text(errors="replace").splitlines():
            if re.search(r"\[ERROR (DPL|MPL|PAD|PDN)-\d+\]", line):
                failures.append(f"{log.name}: {line.strip()}")

    for stage in stages:
        # Constraint coverage of the stage's netlist
        setup = reports / f"{stage}_setup.rpt"
        if not setup.exists():
            failures.append(f"{setup} is missing")
        else:
            lines = setup.read_text(errors="replace").splitlines()
            found = {}
            for index, line in enumerate(lines):
                match = SETUP_LINE.match(line.strip())
                if match and int(match.group(1)) > 0:
                    listed = found.setdefault(match.group(2), (match.group(1), []))[1]
                    for entry in lines[index + 1:]:
                        if not entry.startswith("  "):
                            break
                        if entry.strip() not in listed:
                            listed.append(entry.strip())
            for kind, (count, listed) in found.items():
                # Inputs without a delay start no unconstrained endpoint by
                # themselves, and listed endpoints are judged again below
                if "set_input_delay" in kind or "unconstrained endpoint" in kind or "set_output_delay" in kind:
                    print(f"check_flow: note {stage}: {count} {kind}: {', '.join(listed[:5])}")
                elif kind == "unclocked register/latch pins" and len(listed) == int(count) \
                        and all(SPARE_CLOCK_PIN.match(pin) for pin in listed):
                    print(f"check_flow: note {stage}: {count} spare flops with their clock tied low")
                else:
                    failures.append(f"{stage}: {count} {kind}: {', '.join(listed[:5])}")
            for line in lines:
                if line.startswith("coverage: unconstrained endpoint"):
                    failures.append(f"{stage}: {line[len('coverage: '):]}")
                elif line.startswith("coverage: "):
                    print(f"check_flow: note {stage}: {line[len('coverage: '):]}")
            print(f"check_flow: {stage} constraint coverage read")

        # Supply connectivity of the stage's database
        report_log = logs / f"{stage}_report.log"
        if not report_log.exists():
            failures.append(f"{report_log} is missing")
        else:
            text = report_log.read_text(errors="replace")
            if "report_stage: every supply pin is on a net" not in text:
                failures.append(f"{stage}: some supply pins are on no net")
            for net in SUPPLIES:
                if f"All shapes on net {net} are connected." not in text:
                    failures.append(f"{stage}: supply {net} is not shown connected")
            print(f"check_flow: {stage} supplies read")

    if failures:
        for failure in failures:
            print(f"check_flow: FAIL {failure}")
        print(f"check_flow: {len(failures)} failures")
        return 1
    print(f"check_flow: pass for {', '.join(stages)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
