include = "signoff/ttp.limits.toml"
# The mutant check proves some mutants equivalent within a time-out, and on a slower machine two such
# proofs were left undecided at a patience of 3, so the time-outs get more room.
patience = 8

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "sleep"
sdc = ["constraints/sleep.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# ports that the locked budgets leave to the project
[[timing.port]]
name = "scan_*"
modes = ["func", "sleep", "shift"]
input_ns = [0.0, 1.29]
output_ns = [0.0, 1.29]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

# the stream budgets hold in the shift mode too
[[timing.port]]
name = "afe_*"
modes = ["shift"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 2.6]
output_ns = [0.0, 2.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "pm_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 20

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_afe_n"]
modes = ["func", "sleep"]
reason = "asynchronous reset ports, each released through a two-flop reset synchronizer in every clock domain that it resets"

# In the shift mode scan_mode bypasses every reset synchronizer, so both reset ports reach the
# registers' asynchronous resets directly. The chip holds both resets inactive while it shifts.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_afe_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers in the shift mode, and the chip holds both reset ports inactive while it shifts (specification, Test)"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_fifo.wr_gray_q", "u_afe_fifo.rd_gray_q", "u_afe_fifo.read_up_q", "u_afe_reset_sync.stage2"]
reason = "Gray-coded FIFO pointers, the read side's out-of-reset state and the AFE side's reset state, each through a two-flop ttp_sync"

[[crossing]]
scheme = "qualified"
from = ["u_afe_fifo.entry_q"]
reason = "FIFO words, which have no reset, change only when a beat is written, and are read only once the write pointer that covers them has passed its synchronizer"

# The kit's extra rules run on one core for over an hour on this die. They are run for the release.
[decks]
extra_rules = true
