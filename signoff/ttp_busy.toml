include = "signoff/ttp_common.toml"
name = "ttp-busy"

# The workload run, mode, corner and taps of ttp.toml, over the busy window of one frame (the
# bench's figures busy_from_ns and busy_to_ns, 13,807 cycles). The window is held as numbers so
# that the figures of runs/power.rst stay fixed, and make busy_window_check fails when the bench
# moves it.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 13606.275
to_ns = 102661.425
sources.VDD = [["TopMetal1", 959.280, 5.670], ["TopMetal1", 2168.880, 5.670], ["Metal5", 3130.320, 90.720], ["Metal5", 3130.320, 241.920]]
sources.VDDT = [["TopMetal1", 368.480, 2084.670], ["TopMetal1", 1200.080, 2084.670], ["TopMetal1", 1956.080, 2084.670], ["TopMetal1", 2712.080, 2084.670]]
sources.VSS = [["TopMetal1", 1239.680, 5.670], ["TopMetal1", 2524.880, 5.670], ["TopMetal1", 786.080, 2084.670], ["TopMetal1", 2373.680, 2084.670], ["Metal5", 3130.320, 170.100], ["Metal5", 5.040, 1047.060]]
