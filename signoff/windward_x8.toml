include = "signoff/windward_x8.limits.toml"
design = "designs/windward_x8.json"
patience = 6

[files]
synth = "build/windward_x8/synth/windward.v"
def = "build/windward_x8/flow/final/windward.def"
gds = "build/windward_x8/flow/final/windward.gds"

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/windward_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/windward_shift.sdc"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, and the RTL ties the scan outputs low"

# STRUCTURE

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "bits 63:60 of both record beats are ignored by the record format, so nothing reads them"

# CROSSINGS
# The check searches func only, since shift only shifts the chains, each on one clock. The plan's section on clocks
# and resets says why shift has no crossing to check; its one entry here names the reset bypass.

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "asynchronous ring reset pin, which reaches only the clear pins of the ring's two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken by a two-stage synchronizer without clear, so that the core enters and leaves reset on a clk edge"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan the tester drives both resets as plain inputs timed against the shift clocks"

[[crossing]]
scheme = "qualified"
from = ["u_ring.held_*", "u_regs.held_*"]
reason = "ring request address and data, and the core's response, have no reset and stay unchanged from before their toggle changes until the other side has answered"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle_q", "u_regs.acknowledge_toggle_q"]
stages = 3
gated_by = ["u_regs.ring_up_q"]
reason = "handshake toggles of three stages; the request's is one stage longer than the ring reset's synchronizer into clk, ring_up_q, which clears the link, so that a toggle cleared by a ring reset is never taken as new"

[[crossing]]
scheme = "synchroniser"
from = ["*reset*.sync_q"]
reason = "the ring side's synchronized reset, which the register file takes through a two-stage synchronizer on clk"

# POWER

[power]
workload = "test=workload,case=workload_lanes8"

# DECKS
# The kit's extra rule sets run on one core each, for two hours or more on a die of this size, so the whole run leaves
# them out as it does for windward. make signoff-drc-extra runs them on the final layout in a run of their own.

[decks]
extra_rules = false

