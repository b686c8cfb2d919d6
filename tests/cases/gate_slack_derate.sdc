# Functional mode with every late delay three times as long, which no enable can meet
source constraints/func.sdc
set_timing_derate -late 3.0
