#!/usr/bin/env python3
# Faulty netlists for the clock gate check

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="Derive faulty netlists from a good one, one folder per case")
parser.add_argument("--netlist", required=True, help="good flat gate-level netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
text = Path(args.netlist).read_text()

GATE = re.compile(r"\bsg13g2_slgcp_\d+\s+(\\\S+|[A-Za-z_]\w*)\s*\(([^;]*?)\)\s*;", re.S)
SCE = re.compile(r"\.SCE\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def say(message):
    print(f"clock_gate_faults: {message}", flush=True)


def stop(message):
    sys.exit(f"clock_gate_faults: {message}")


def name_of(token):
    return token.strip().lstrip("\\")


def escaped(net):
    return net if re.match(r"^[A-Za-z_]\w*$", net) else f"\\{net} "


# Find the gates, their test-enable nets and the TEST_MODE pad output
gates = []
for match in GATE.finditer(text):
    sce = SCE.search(match.group(2))
    if not sce:
        stop(f"gate {name_of(match.group(1))} has no SCE connection")
    start = match.start(2) + sce.start(1)
    gates.append((name_of(match.group(1)), name_of(sce.group(1)), start, match.start(2) + sce.end(1)))
if len(gates) < 6:
    stop(f"{args.netlist} holds {len(gates)} clock gates, and the cases need six")
pad = re.search(r"\bsg13g2_IOPadIn\s+u_pad_TEST_MODE\s*\(([^;]*)\)\s*;", text)
test_mode = pad and re.search(r"\.p2c\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", pad.group(1))
if not test_mode:
    stop(f"{args.netlist} has no pad u_pad_TEST_MODE with a p2c net")
test_mode_net = name_of(test_mode.group(1))
header = re.search(r"^\s*module\s[^;]*;", text, re.M)
end = text.rfind("endmodule")
if not header or end < 0:
    stop(f"{args.netlist} has no module header or no endmodule")


def derive(gate_index, net=None, wires=(), cells=(), damage=None):
    """Copy the netlist with one gate's SCE moved to a net, wires declared
    after the module header and cells added before endmodule"""
    _, old_net, start, stop_at = gates[gate_index]
    body = text
    if net is not None:
        body = body[:start] + escaped(net) + body[stop_at:]
    if damage is not None:
        body = body[:damage] + body[damage + 1:]
    added = "".join(f"  {cell}\n" for cell in cells)
    end_at = body.rfind("endmodule")
    body = body[:end_at] + added + body[end_at:]
    declared = "".join(f"\n wire {wire};" for wire in wires)
    return body[:header.end()] + declared + body[header.end():]


def write_case(name, title, expect, body=None, extra_args=""):
    folder = out / name
    folder.mkdir(parents=True)
    if body is None:
        (folder / "netlist.v").symlink_to(Path(args.netlist).resolve())
    else:
        (folder / "netlist.v").write_text(body)
    (folder / "args").write_text(extra_args + "\n")
    (folder / "title").write_text(title + "\n")
    (folder / "expect").write_text(expect + "\n")
    say(f"{name}: {title}")


say(f"{len(gates)} clock gates in {args.netlist}, TEST_MODE pad output {test_mode_net}")

write_case("good", "the netlist as given", "PASS")

gate = gates[0][0]
write_case("test_mode", f"{gate}/SCE moved to the TEST_MODE pad output {test_mode_net}",
           f"{gate}: SCE comes from port TEST_MODE", derive(0, net=test_mode_net))

gate = gates[1][0]
write_case("tie_low", f"{gate}/SCE moved to a new sg13g2_tielo",
           f"{gate}: SCE comes from tie low (sg13g2_tielo fault_tie_low)",
           derive(1, net="fault_tie_low_net", wires=["fault_tie_low_net"],
                  cells=["sg13g2_tielo fault_tie_low (.L_LO(fault_tie_low_net));"]))

gate, old_net = gates[2][:2]
write_case("inverted", f"{gate}/SCE fed through one new inverter from {old_net}",
           f"{gate}: SCE comes from port SCAN_EN inverted",
           derive(2, net="fault_inverted_net", wires=["fault_inverted_net"],
                  cells=[f"sg13g2_inv_1 fault_inverter (.A({escaped(old_net)}), .Y(fault_inverted_net));"]))

gate = gates[3][0]
write_case("undriven", f"{gate}/SCE moved to a new net that nothing drives",
           f"{gate}: SCE trace stops at net fault_floating_net, which has no driver and is not a port",
           derive(3, net="fault_floating_net", wires=["fault_floating_net"]))

gate, old_net = gates[4][:2]
write_case("unknown_cell", f"{gate}/SCE fed through a cell of no known library from {old_net}",
           f"{gate}: SCE trace reaches unknown cell foreign_buffer (fault_foreign)",
           derive(4, net="fault_foreign_net", wires=["fault_foreign_net"],
                  cells=[f"foreign_buffer fault_foreign (.A({escaped(old_net)}), .X(fault_foreign_net));"]))

# Drop the parenthesis that opens the SCE connection list
gate, _, start, _ = gates[5]
opening = text.rfind("(", 0, start)
write_case("unreadable", f"{gate}/SCE written without its opening parenthesis",
           "cannot read the netlist", derive(5, damage=opening))

write_case("too_few", f"the netlist as given, with {len(gates) + 1} gates expected",
           f"{len(gates)} clock gates, fewer than the {len(gates) + 1} expected",
           extra_args=f"--expect-at-least {len(gates) + 1}")
