include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/ttp.v"
def = "build/flow/final/ttp.def"
gds = "build/flow/final/ttp.gds"

# runs beyond the bench's twelve: clock stop cases, the touch threshold and the register fields at their
# limits, and rst_afe_n at twelve phases of a frame
[[extra_bench]]
top = "ttp_tb"
files = ["tb/ttp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_stop_report_held", "+test=clock_stop_afe_reset", "+test=clock_stop_resets", "+test=touch_threshold",
  "+test=register_limits", "+test=afe_reset_phases"]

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
