include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml"]
name = "ttp-busy"
design = "design.json"

[files]
synth = "build/flow/synth/ttp.v"
def = "build/flow/final/ttp.def"
gds = "build/flow/final/ttp.gds"

# the clock stop cases beyond the bench's twelve runs
[[extra_bench]]
top = "ttp_tb"
files = ["tb/ttp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_stop_report_held", "+test=clock_stop_afe_reset", "+test=clock_stop_resets"]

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
