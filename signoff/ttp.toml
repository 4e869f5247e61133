include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml"]

# drop analysis: the workload run at the typical corner, each supply fed at its taps
# The taps are in signoff/ttp_taps.toml, which make tap_sources writes from the layout.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

# project goal of release 1.2: the peak workload's power at the typical corner, as [power] computes it
[[goal]]
figure = "power_mw"
max = 50
