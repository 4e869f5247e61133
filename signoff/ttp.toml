include = "signoff/ttp_common.toml"

# drop analysis: the workload run at the typical corner, each supply fed at its taps
# The sources are the output of make power_sources, copied here; redo it when the outline moves.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
sources.VDD = [["TopMetal1", 959.280, 5.670], ["TopMetal1", 2168.880, 5.670], ["Metal5", 3130.320, 90.720], ["Metal5", 3130.320, 241.920]]
sources.VDDT = [["TopMetal1", 368.480, 2084.670], ["TopMetal1", 1200.080, 2084.670], ["TopMetal1", 1956.080, 2084.670], ["TopMetal1", 2712.080, 2084.670]]
sources.VSS = [["TopMetal1", 1239.680, 5.670], ["TopMetal1", 2524.880, 5.670], ["TopMetal1", 786.080, 2084.670], ["TopMetal1", 2373.680, 2084.670], ["Metal5", 3130.320, 170.100], ["Metal5", 5.040, 1047.060]]

# project goal of release 1.2: the peak workload's power at the typical corner, as [power] computes it
[[goal]]
figure = "power_mw"
max = 50
