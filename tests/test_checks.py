#!/usr/bin/env python3
"""Model self-checks and unit runners"""

import subprocess
import sys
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


if __name__ == "__main__":
    unittest.main(verbosity=2)
