"""Faulty hand-off views for the read-back case"""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
target.mkdir(parents=True)

# Link the views that stay as built, and leave out the fast corner's SPEF
for view in sorted(source.iterdir()):
    if view.is_file() and view.name not in ("baotou.lef", "baotou_slow.lib", "baotou_fast_1p32V_m40C.spef"):
        (target / view.name).symlink_to(view.resolve())
print(f"views_faults: linked the views of {source}, without baotou_fast_1p32V_m40C.spef")

# Move the opening of OQ[3] 10 um along the east edge
lef = (source / "baotou.lef").read_text()
pin = re.search(r"(  PIN OQ\[3\]\n.*?RECT )(\S+) (\S+) (\S+) (\S+)( ;)", lef, re.S)
x0, y0, x1, y1 = (float(value) for value in pin.group(2, 3, 4, 5))
moved = f"{pin.group(1)}{x0:.3f} {y0 + 10:.3f} {x1:.3f} {y1 + 10:.3f}{pin.group(6)}"
(target / "baotou.lef").write_text(lef[:pin.start()] + moved + lef[pin.end():])
print(f"views_faults: OQ[3] opening moved from y = {y0:.3f} to {y0 + 10:.3f} um")

# Make the latest change of OQ[5] 0.2 ns later at every load
liberty = (source / "baotou_slow.lib").read_text()
start = liberty.index('pin("OQ[5]")')
group = re.compile(r'(timing_type : rising_edge;\n\s*cell_rise\(window_load\) \{\n\s*values\(")([^"]+)')
arc = group.search(liberty, start)
later = ",".join(f"{float(value) + 0.2:.5f}" for value in arc.group(2).split(","))
(target / "baotou_slow.lib").write_text(liberty[:arc.start(2)] + later + liberty[arc.end(2):])
print(f"views_faults: OQ[5] rising_edge max arc moved from {arc.group(2)} to {later} ns")
