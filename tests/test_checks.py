#!/usr/bin/env python3
"""Model self-checks, unit runners and the cases of the release digest
comparison, the clock gate count and the power budget scripts"""

import hashlib
import json
import subprocess
import sys
import tempfile
import time
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
RUNNERS = sorted(ROOT.glob("tests/unit/*_run.sh")) + [ROOT / "tests/unit/regress_lane_test.sh"]


class UnitChecks(unittest.TestCase):
    """One test a check: it passes when the check exits with status 0."""

    def run_check(self, name, command):
        print(f"\n=== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        status = subprocess.run(command, cwd=ROOT).returncode
        print(f"=== {name}: exit {status} after {time.time() - start:.0f} s", flush=True)
        self.assertEqual(status, 0, f"{name} exited with status {status}")


def add_check(name, command):
    def test(self):
        self.run_check(name, command)
    test.__doc__ = f"{name} exits with status 0"
    setattr(UnitChecks, f"test_{name}", test)


# Register the model self-check and every runner, each run by its own shebang
add_check("model", [sys.executable, "model/test_model.py"])
for runner in RUNNERS:
    add_check(runner.stem, [str(runner.relative_to(ROOT))])


class ReleaseDigests(unittest.TestCase):
    """The digest comparison of scripts/rebuild_release.sh, on a small DEF
    with the digests of tests/cases/release_digests or a temporary variant
    of them, without a rebuild."""

    CASE = "tests/cases/release_digests"
    DEF = "build/flow/results/ihp-sg13g2/baotou/base/6_final.def"
    ECO_DEF = "build/flow/results/ihp-sg13g2/baotou/eco1/6_final.def"
    DIGEST = hashlib.sha256((ROOT / CASE / "6_final.def").read_bytes()).hexdigest()

    def setUp(self):
        work = tempfile.TemporaryDirectory()
        self.addCleanup(work.cleanup)
        self.work = Path(work.name)

    def digests(self, *lines):
        path = self.work / "digests.sha256"
        path.write_text("".join(line + "\n" for line in lines))
        return str(path)

    def compare(self, release, def_path=DEF, file=f"{CASE}/6_final.def", digests=f"{CASE}/digests.sha256"):
        command = ["scripts/rebuild_release.sh", "--compare-only", release, def_path, file, digests]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        print(f"\n=== {' '.join(command)}: exit {result.returncode}\n{result.stdout}{result.stderr}", end="", flush=True)
        return result

    def test_right_digest_passes(self):
        result = self.compare("1.0")
        self.assertEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: PASS 1.0 {self.DEF} {self.DIGEST}\n", result.stdout)

    def test_wrong_digest_fails(self):
        result = self.compare("1.1")
        self.assertNotEqual(result.returncode, 0)
        wrong = self.DIGEST[:-1] + "0"
        self.assertIn(f"rebuild_release: FAIL 1.1 {self.DEF} is {self.DIGEST}, committed {wrong}\n", result.stdout)

    def test_missing_digest_fails(self):
        result = self.compare("1.1", self.ECO_DEF)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL 1.1 {self.ECO_DEF} has no digest", result.stdout)

    def test_unknown_release_fails(self):
        result = self.compare("2.0")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("rebuild_release: FAIL no release 2.0", result.stdout)

    def test_missing_digests_file_fails(self):
        absent = str(self.work / "absent.sha256")
        result = self.compare("1.0", digests=absent)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL no digests file {absent}\n", result.stdout)

    def test_doubled_digest_fails(self):
        line = f"{self.DIGEST} 1.0 {self.DEF}"
        digests = self.digests(line, line)
        result = self.compare("1.0", digests=digests)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL 1.0 {self.DEF} has more than one digest in {digests} (built {self.DIGEST})\n", result.stdout)
        self.assertNotIn("PASS", result.stdout)

    def test_unbuilt_def_fails(self):
        result = self.compare("1.0", file=str(self.work / "6_final.def"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL 1.0 {self.DEF} was not built\n", result.stdout)

    def test_release_written_otherwise_has_no_digest(self):
        digests = self.digests(f"{self.DIGEST} 1.00 {self.DEF}")
        result = self.compare("1.0", digests=digests)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL 1.0 {self.DEF} has no digest in {digests}", result.stdout)

    def test_other_release_def_fails(self):
        result = self.compare("1.0", self.ECO_DEF)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"rebuild_release: FAIL {self.ECO_DEF} is no final DEF of release 1.0\n", result.stdout)


class ClockGates(unittest.TestCase):
    """scripts/clock_gates.py on the small netlists of tests/cases/clock_gates:
    three gates on the scan enable pad, one of them through a buffer"""

    CASE = "tests/cases/clock_gates"

    def check(self, netlist, *options):
        command = ["python3", "scripts/clock_gates.py", *options, f"{self.CASE}/{netlist}"]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        print(f"\n=== {' '.join(command)}: exit {result.returncode}\n{result.stdout}{result.stderr}", end="", flush=True)
        return result

    def test_scan_enable_passes(self):
        result = self.check("pass.v", "--expect-at-least", "3")
        self.assertEqual(result.returncode, 0)
        self.assertIn("      3  port SCAN_EN, true\n", result.stdout)
        self.assertIn("clock_gates: PASS, 3 clock gates", result.stdout)

    def test_test_mode_fails(self):
        result = self.check("test_mode.v", "--expect-at-least", "3")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("clock_gates: FAIL u_gate[1].u_cell: SCE comes from port TEST_MODE\n", result.stdout)
        self.assertIn("      1  port TEST_MODE, true\n", result.stdout)

    def test_too_few_gates_fail(self):
        result = self.check("pass.v")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("clock_gates: FAIL 3 clock gates, fewer than the 51 expected\n", result.stdout)


class ScriptCase(unittest.TestCase):
    """A script run on small inputs, some of them edited into a temporary folder"""

    def setUp(self):
        work = tempfile.TemporaryDirectory()
        self.addCleanup(work.cleanup)
        self.work = Path(work.name)

    def write(self, name, text):
        path = self.work / name
        path.write_text(text)
        return str(path)

    def edit(self, source, name, line_number, old, new):
        """Copy a case file with one replacement on one line"""
        lines = (ROOT / source).read_text().splitlines(keepends=True)
        self.assertIn(old, lines[line_number - 1], f"{source}:{line_number} lacks '{old}'")
        lines[line_number - 1] = lines[line_number - 1].replace(old, new, 1)
        return self.write(name, "".join(lines))

    def replace(self, source, name, old, new):
        """Copy a case file with every occurrence of one text replaced"""
        text = (ROOT / source).read_text()
        self.assertIn(old, text, f"{source} lacks '{old}'")
        return self.write(name, text.replace(old, new))

    def run_script(self, *command):
        result = subprocess.run(["python3", *command], cwd=ROOT, capture_output=True, text=True)
        print(f"\n=== {' '.join(command)}: exit {result.returncode}\n{result.stdout}{result.stderr}", end="", flush=True)
        return result

    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(message, result.stdout)
        self.assertNotIn("Traceback", result.stderr)


class PowerSplit(ScriptCase):
    """scripts/power_split.py on tests/cases/power_split_table.tsv and
    copies of it with one fault each"""

    TABLE = "tests/cases/power_split_table.tsv"
    TOTAL_MW = 17.024

    def split(self, table, *options):
        return self.run_script("scripts/power_split.py", "--table", table, *options, "--out", str(self.work / "split.rst"))

    def report(self, figures):
        return self.write("report.json", json.dumps({"figures": figures}))

    def test_case_table_passes(self):
        result = self.split(self.TABLE, "--report", self.report({"power_mw": self.TOTAL_MW}))
        self.assertEqual(result.returncode, 0)
        self.assertIn(f"power_split: the report gives {self.TOTAL_MW:.3f} mW, the same\n", result.stdout)

    def test_missing_table_fails(self):
        table = str(self.work / "instances.tsv")
        self.assertFails(self.split(table), f"power_split: FAIL: {table} is missing\n")

    def test_header_only_fails(self):
        table = self.write("instances.tsv", (ROOT / self.TABLE).read_text().splitlines(keepends=True)[0])
        self.assertFails(self.split(table), f"power_split: FAIL: {table}: no instance\n")

    def test_wrong_header_fails(self):
        table = self.edit(self.TABLE, "instances.tsv", 1, "total_w", "total")
        self.assertFails(self.split(table), f"power_split: FAIL: {table}: header ")

    def test_word_for_power_fails(self):
        table = self.edit(self.TABLE, "instances.tsv", 5, "\t5e-06\t", "\tfive\t")
        self.assertFails(self.split(table), f"power_split: FAIL: {table}:5: a power is not a number: ")

    def test_nan_power_fails(self):
        table = self.edit(self.TABLE, "instances.tsv", 3, "\t0.0064\t0.0\t0.0\t0.0064", "\tnan\t0.0\t0.0\tnan")
        result = self.split(table, "--report", self.report({"power_mw": self.TOTAL_MW}))
        self.assertFails(result, f"power_split: FAIL: {table}:3: a power is not a finite number: ")

    def test_missing_report_fails(self):
        report = str(self.work / "report.json")
        self.assertFails(self.split(self.TABLE, "--report", report), f"power_split: FAIL: {report} is missing\n")

    def test_report_without_power_fails(self):
        report = self.report({"wns_ns": 0.1})
        self.assertFails(self.split(self.TABLE, "--report", report), f"power_split: FAIL: {report} has no figure power_mw\n")

    def test_report_power_not_a_number_fails(self):
        report = self.report({"power_mw": None})
        self.assertFails(self.split(self.TABLE, "--report", report), f"power_split: FAIL: {report}: power_mw is None, not a number\n")

    def test_unread_report_fails(self):
        report = self.write("report.json", "power_mw 17.024\n")
        self.assertFails(self.split(self.TABLE, "--report", report), f"power_split: FAIL: {report} is not JSON: ")

    def test_missing_netlist_fails(self):
        netlist = str(self.work / "final.v")
        self.assertFails(self.split(self.TABLE, "--netlist", netlist), f"power_split: FAIL: {netlist} is missing\n")

    def test_unread_netlist_fails(self):
        netlist = self.write("final.v", "module baotou ();\n  assign OQ = 1'b0;\nendmodule\n")
        self.assertFails(self.split(self.TABLE, "--netlist", netlist), f"power_split: FAIL: {netlist}: statement 1 is an assign")

    def test_unnamed_cell_outside_netlist_fails(self):
        netlist = self.write("final.v", "module baotou ();\nendmodule\n")
        result = self.split(self.TABLE, "--netlist", netlist)
        self.assertFails(result, f"power_split: FAIL: 1 unnamed cells of the table are not in {netlist}, such as _012345_\n")


class BankActivity(ScriptCase):
    """scripts/bank_activity.py: the probe on the netlist and register record
    of tests/cases/bank_budget, the count on the dump of
    tests/cases/bank_activity, and copies of them with one fault each"""

    BUDGET = "tests/cases/bank_budget"
    ACTIVITY = "tests/cases/bank_activity"

    def probe(self, registers=f"{BUDGET}/registers.tsv", netlist=f"{BUDGET}/netlist.v"):
        return self.run_script("scripts/bank_activity.py", "probe", "--registers", registers, "--netlist", netlist,
                               "--banks", str(self.work / "banks.tsv"), "--members", str(self.work / "members.tsv"),
                               "--probe", str(self.work / "bank_probe.sv"))

    def count(self, banks=f"{ACTIVITY}/banks.tsv", members=f"{ACTIVITY}/members.tsv", dump=f"{ACTIVITY}/dump.vcd", window="0:1"):
        return self.run_script("scripts/bank_activity.py", "count", "--banks", banks, "--members", members,
                               "--vcd", dump, "--window", window, "--out", str(self.work / "activity.tsv"))

    def test_probe_gives_case_banks(self):
        result = self.probe()
        self.assertEqual(result.returncode, 0)
        self.assertIn("bank_activity: 3 banks of 14 CLK registers behind 1 clock gates", result.stdout)
        for name in ("banks.tsv", "members.tsv"):
            self.assertEqual((self.work / name).read_text(), (ROOT / self.BUDGET / name).read_text(), name)

    def test_probe_empty_record_fails(self):
        registers = self.write("registers.tsv", "# source\tfate\tinstance\tpin\tpolarity\tdetail\n")
        self.assertFails(self.probe(registers=registers), f"bank_activity: FAIL: no kept register in {registers}\n")

    def test_probe_without_clk_register_fails(self):
        netlist = self.replace(f"{self.BUDGET}/netlist.v", "netlist.v", "u_mux_clk.u_cell", "u_mux_pclk.u_cell")
        self.assertFails(self.probe(netlist=netlist), "bank_activity: FAIL: no register on CLK\n")

    def test_probe_unknown_fate_fails(self):
        registers = self.edit(f"{self.BUDGET}/registers.tsv", "registers.tsv", 16, "\tremoved\t", "\tdropped\t")
        self.assertFails(self.probe(registers=registers), f"bank_activity: FAIL: {registers}:16: unknown fate 'dropped'\n")

    def test_probe_register_outside_netlist_fails(self):
        registers = self.edit(f"{self.BUDGET}/registers.tsv", "registers.tsv", 2, "count[0]$_DFFE_PN0P_", "count[0]$_DFF_P_")
        result = self.probe(registers=registers)
        self.assertFails(result, "bank_activity: FAIL: register u_core.u_isp.u_frame.count[0]$_DFF_P_ of the record is not in the netlist\n")

    def test_probe_unknown_clock_root_fails(self):
        netlist = self.replace(f"{self.BUDGET}/netlist.v", "netlist.v", "clkbuf_leaf_0_clk (.A(clk),", "clkbuf_leaf_0_clk (.A(clk_spare),")
        self.assertFails(self.probe(netlist=netlist), "bank_activity: FAIL: registers with no known clock root: net clk_spare\n")

    def test_probe_missing_netlist_fails(self):
        netlist = str(self.work / "netlist.v")
        self.assertFails(self.probe(netlist=netlist), f"bank_activity: FAIL: {netlist} is missing\n")

    def test_count_header_only_banks_fails(self):
        banks = self.write("banks.tsv", "bank\tflops\tedge\tgate\n")
        self.assertFails(self.count(banks=banks), f"bank_activity: FAIL: {banks}: no bank\n")

    def test_count_empty_banks_file_fails(self):
        banks = self.write("banks.tsv", "")
        self.assertFails(self.count(banks=banks), f"bank_activity: FAIL: {banks}: no header\n")

    def test_count_member_of_unknown_bank_fails(self):
        banks = self.write("banks.tsv", "".join((ROOT / self.ACTIVITY / "banks.tsv").read_text().splitlines(keepends=True)[:2]))
        self.assertFails(self.count(banks=banks), f"bank_activity: FAIL: bank u_core.u_isp.u_x.data of the members is not in {banks}\n")

    def test_count_bank_without_member_fails(self):
        banks = self.write("banks.tsv", (ROOT / self.ACTIVITY / "banks.tsv").read_text() + "u_core.u_isp.u_x.mode\t2\trise\t-\n")
        self.assertFails(self.count(banks=banks), f"bank_activity: FAIL: bank u_core.u_isp.u_x.mode of {banks} has no member\n")

    def test_count_missing_dump_fails(self):
        dump = str(self.work / "banks.vcd")
        self.assertFails(self.count(dump=dump), f"bank_activity: FAIL: {dump} is missing\n")

    def test_count_dump_without_clock_fails(self):
        dump = self.edit(f"{self.ACTIVITY}/dump.vcd", "dump.vcd", 5, " clk ", " clock ")
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: the dump does not hold u_core.clk\n")

    def test_count_dump_without_time_scale_fails(self):
        dump = self.edit(f"{self.ACTIVITY}/dump.vcd", "dump.vcd", 1, "$timescale 1 ns $end", "$comment no scale $end")
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: the dump gives no time scale\n")

    def test_count_cut_dump_fails(self):
        dump = self.write("dump.vcd", "".join((ROOT / self.ACTIVITY / "dump.vcd").read_text().splitlines(keepends=True)[:12]))
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: the dump has no end of definitions\n")

    def test_count_dump_without_gate_enable_fails(self):
        dump = self.edit(f"{self.ACTIVITY}/dump.vcd", "dump.vcd", 14, " enable ", " enabled ")
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: the enable of u_core.u_isp.u_x.u_gate is not in the dump\n")

    def test_count_vector_without_code_fails(self):
        dump = self.edit(f"{self.ACTIVITY}/dump.vcd", "dump.vcd", 54, "b10100101 $", "b10100101")
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: unparsed dump line: b10100101\n")

    def test_count_time_not_a_number_fails(self):
        dump = self.edit(f"{self.ACTIVITY}/dump.vcd", "dump.vcd", 52, "#45", "#4S")
        self.assertFails(self.count(dump=dump), "bank_activity: FAIL: unparsed dump line: #4S\n")

    def test_count_window_not_understood_fails(self):
        self.assertFails(self.count(window="687.4"), "bank_activity: FAIL: window 687.4 is not FROM:TO in microseconds\n")

    def test_count_window_without_edge_fails(self):
        self.assertFails(self.count(window="1:2"), "bank_activity: FAIL: no CLK edge in the window\n")


class BankBudget(ScriptCase):
    """scripts/bank_budget.py on tests/cases/bank_budget and copies of it
    with one fault each"""

    CASE = "tests/cases/bank_budget"

    def drop(self, name, line_number):
        lines = (ROOT / self.CASE / name).read_text().splitlines(keepends=True)
        del lines[line_number - 1]
        return self.write(name, "".join(lines))

    def budget(self, **inputs):
        files = {name: f"{self.CASE}/{name}" for name in ("activity.tsv", "members.tsv", "registers.tsv", "instances.tsv", "netlist.v")}
        files.update({f"{key.replace('_', '.')}": value for key, value in inputs.items()})
        return self.run_script("scripts/bank_budget.py", "--activity", files["activity.tsv"], "--members", files["members.tsv"],
                               "--registers", files["registers.tsv"], "--table", files["instances.tsv"], "--netlist", files["netlist.v"],
                               "--out", str(self.work / "bank_budget.rst"), "--tsv", str(self.work / "bank_budget.tsv"))

    def test_case_passes(self):
        result = self.budget()
        self.assertEqual(result.returncode, 0)
        self.assertIn("bank_budget: 3 banks, 14 registers\n", result.stdout)
        self.assertIn("bank_budget: internal power of a sg13g2_sdfrbpq_1 that never changes, on ungated CLK: 4.000 uW (2 registers)\n", result.stdout)
        self.assertIn("bank_budget: CLK leaf buffers on ungated CLK: 0.006 mW for 6 registers, 1.000 uW each\n", result.stdout)

        # Four registers at 4 uW and 1 uW of leaf buffer each, open one phase in six instead of six, less one gate of 5 uW
        banks = {line.split("\t")[0]: line.split("\t") for line in (self.work / "bank_budget.tsv").read_text().splitlines()}
        self.assertEqual(banks["u_core.u_isp.u_frame.count"][13:16], ["1.16672e-05"] * 3)

    def test_missing_activity_fails(self):
        activity = str(self.work / "activity.tsv")
        self.assertFails(self.budget(activity_tsv=activity), f"bank_budget: FAIL: {activity} is missing\n")

    def test_missing_registers_fails(self):
        registers = str(self.work / "registers.tsv")
        self.assertFails(self.budget(registers_tsv=registers), f"bank_budget: FAIL: {registers} is missing\n")

    def test_missing_netlist_fails(self):
        netlist = str(self.work / "netlist.v")
        self.assertFails(self.budget(netlist_v=netlist), f"bank_budget: FAIL: {netlist} is missing\n")

    def test_empty_activity_file_fails(self):
        activity = self.write("activity.tsv", "")
        self.assertFails(self.budget(activity_tsv=activity), f"bank_budget: FAIL: {activity}: no header\n")

    def test_header_only_tables_fail(self):
        activity = self.write("activity.tsv", (ROOT / self.CASE / "activity.tsv").read_text().splitlines(keepends=True)[0])
        members = self.write("members.tsv", "source\tinstance\tbank\n")
        self.assertFails(self.budget(activity_tsv=activity, members_tsv=members), f"bank_budget: FAIL: {activity}: no bank\n")

    def test_short_activity_line_fails(self):
        activity = self.edit(f"{self.CASE}/activity.tsv", "activity.tsv", 2, "\t600\t600\t100\t", "\t600\t600\t")
        self.assertFails(self.budget(activity_tsv=activity), f"bank_budget: FAIL: {activity}:2: 20 fields, 21 expected\n")

    def test_count_not_a_number_fails(self):
        activity = self.edit(f"{self.CASE}/activity.tsv", "activity.tsv", 2, "\t600\t600\t100\t", "\t600\tmany\t100\t")
        result = self.budget(activity_tsv=activity)
        self.assertFails(result, f"bank_budget: FAIL: {activity}: bank u_core.u_isp.u_frame.count: run_open is 'many', not a whole number\n")

    def test_bank_without_edges_fails(self):
        activity = self.edit(f"{self.CASE}/activity.tsv", "activity.tsv", 4, "\t-\t600\t600\t0\t300\t", "\t-\t0\t0\t0\t300\t")
        result = self.budget(activity_tsv=activity)
        self.assertFails(result, f"bank_budget: FAIL: {activity}: bank u_core.u_isp.u_x.mode has no CLK edge in the run or the window\n")

    def test_register_without_power_fails(self):
        table = self.drop("instances.tsv", 11)
        self.assertFails(self.budget(instances_tsv=table), "bank_budget: FAIL: register u_core.u_isp.u_x.mode[1] has no instance in the power table\n")

    def test_banks_differ_fails(self):
        activity = self.drop("activity.tsv", 4)
        self.assertFails(self.budget(activity_tsv=activity), "bank_budget: FAIL: the banks of the activity and of the members differ\n")

    def test_no_static_register_fails(self):
        activity = self.edit(f"{self.CASE}/activity.tsv", "activity.tsv", 4, "\t600\t600\t0\t300\t", "\t600\t600\t1\t300\t")
        result = self.budget(activity_tsv=activity)
        self.assertFails(result, "bank_budget: FAIL: no register that never changes, to measure sg13g2_sdfrbpq_1\n")

    def test_no_ungated_leaf_fails(self):
        netlist = self.replace(f"{self.CASE}/netlist.v", "netlist.v", "clkbuf_leaf_0_clk (.A(clk),", "clkbuf_leaf_0_clk (.A(clk_spare),")
        self.assertFails(self.budget(netlist_v=netlist), "bank_budget: FAIL: no register on an ungated CLK leaf buffer\n")

    def test_leaf_buffer_without_power_fails(self):
        table = self.drop("instances.tsv", 5)
        self.assertFails(self.budget(instances_tsv=table), "bank_budget: FAIL: clock buffer clkbuf_leaf_1_clk is not in the power table\n")

    def test_no_clock_gate_in_table_fails(self):
        table = self.drop("instances.tsv", 3)
        self.assertFails(self.budget(instances_tsv=table), "bank_budget: FAIL: no clock gate in the power table\n")

    def test_bank_mixing_enables_fails(self):
        members = self.edit(f"{self.CASE}/members.tsv", "members.tsv", 6, "\tu_core.u_isp.u_x.data\n", "\tu_core.u_isp.u_frame.count\n")
        result = self.budget(members_tsv=members)
        self.assertFails(result, "bank_budget: FAIL: bank u_core.u_isp.u_frame.count mixes registers with and without a load enable\n")

    def test_no_csum_sram_fails(self):
        table = self.drop("instances.tsv", 20)
        self.assertFails(self.budget(instances_tsv=table), "bank_budget: FAIL: no SRAM of u_csum in the power table\n")

    def test_no_scan_flop_for_copy_fails(self):
        table = self.replace(f"{self.CASE}/instances.tsv", "instances.tsv", "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1")
        result = self.budget(instances_tsv=table)
        self.assertFails(result, "bank_budget: FAIL: no sg13g2_sdfrbpq_1 that never changes, to price the register copy of u_csum\n")


if __name__ == "__main__":
    unittest.main(verbosity=2)
