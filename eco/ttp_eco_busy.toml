include = ["signoff/ttp_common.toml", "signoff/ttp_taps.toml"]
name = "ttp-eco-busy"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/ttp.v"
def = "build/eco/layout/ttp.def"
gds = "build/eco/layout/ttp.gds"

# The busy window of ttp_busy.toml on the release 1.5 ECO layout. make eco_scripts holds the window
# to the patched bench's, as make busy_window_check does for release 1.4.
[power]
mode = "func"
corner = "typ_1p20V_25C"
workload = "test=workload"
from_ns = 13606.275
to_ns = 102661.425
