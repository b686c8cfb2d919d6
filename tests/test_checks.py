#!/usr/bin/env python3
"""Model self-checks, unit runners, the release digest comparison and the
clock gate count"""

import hashlib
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


if __name__ == "__main__":
    unittest.main(verbosity=2)
