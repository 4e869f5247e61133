include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml", "build/eco/bench_runs.toml"]
name = "ttp-eco"

# The RTL and bench of release 1.5 are copies with the ECO's patches applied, and
# build/eco/bench_runs.toml holds the bench runs that the ECO adds, since the bench has its
# twelve. make eco_sources writes all three.
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ttp.v"
def = "build/eco/layout/ttp.def"
gds = "build/eco/layout/ttp.gds"

# the clock stop cases beyond the bench's twelve runs
[[extra_bench]]
top = "ttp_tb"
files = ["build/eco/src/tb/ttp_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=clock_stop_report_held", "+test=clock_stop_afe_reset", "+test=clock_stop_resets"]

# drop analysis as in ttp.toml, on the same taps
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"

# metal-only change of the routed release 1.4 database
[frozen]
start = "build/flow/final/ttp.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.5 changes the touch rule by a metal-only ECO on the release 1.4 routed database, with spare cells of the strip rewired on Metal4 and below, so the base layers, placement, clock trees, pins and outline stay as released and the upper metal masks are reused"

[[goal]]
figure = "cells_added"
min = 0
max = 0

[[goal]]
figure = "cells_removed"
min = 0
max = 0

[[goal]]
figure = "cells_resized"
min = 0
max = 0

[[goal]]
figure = "cells_moved"
min = 0
max = 0

# the 68 nets of build/eco/layout/changed_nets.txt: 29 new, 20 tie nets that lose the used spares'
# inputs, 4 touch flags routed again, and the 15 threshold register outputs, which keep their wires
# and gain a branch each
[[goal]]
figure = "nets_rerouted"
min = 68
max = 68

# project goal of release 1.2, as in ttp.toml
[[goal]]
figure = "power_mw"
max = 50
