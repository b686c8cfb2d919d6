#!/usr/bin/env python3
# Fill at the minimum metal spacing

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "flow"))
import finish  # noqa: E402

# Metal1 0.18 um and Metal2 to Metal5 0.21 um, the routing spacing of the technology LEF
SPACING = {"Metal1": 0.18, "Metal2": 0.21, "Metal3": 0.21, "Metal4": 0.21, "Metal5": 0.21}

# Draw the fill as close to the wires as the routing rules allow, in place
# of finish.py's 0.5 um, and take finish.py's own arguments. Each fill task
# carries its keep-out, so the workers need no change of their own.
if __name__ == "__main__":
    # The clock wires' keep-out, wider in finish.py, shrinks to the same spacing
    finish.METALS = [(name, number, SPACING.get(name, keep_out), SPACING.get(name, clock_keep_out), *rest)
                     for name, number, keep_out, clock_keep_out, *rest in finish.METALS]
    for name, _, keep_out, *_ in finish.METALS:
        finish.log(f"{name} fill {keep_out} um from the layer's own shapes")
    finish.main()
