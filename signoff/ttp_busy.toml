include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml"]
name = "ttp-busy"

# The workload run, mode and corner of ttp.toml and the same taps, over the busy window of one
# frame (the bench's figures busy_from_ns and busy_to_ns, 13,807 cycles). The window is held as
# numbers so that the figures of runs/power.rst stay fixed, and make busy_window_check fails when
# the bench moves it.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 13606.275
to_ns = 102661.425
