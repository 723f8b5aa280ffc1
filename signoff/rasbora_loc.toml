# Rasbora-LOC, implementation side of the sign-off configuration
include = ["signoff/rasbora_loc.limits.toml", "signoff/rasbora_loc_sources.toml"]
design = "design.json"
# patience multiplies every tool's time-out; the RTL comparison's proof gets 120 s for each unit. Its proof of
# this netlist needs 735 s on one core, and 726 s and 743 s beside a release run's load, so at the 4 of releases
# 1.0 to 2.0 it never ended. 40 gives it 4800 s: it ends in about a sixth of that here, with room for a slower
# machine (runs/rtl_proof_2_0_1.rst).
patience = 40

[files]
synth = "build/rasbora_loc/synth.v"
def = "build/rasbora_loc/final.def"
gds = "build/rasbora_loc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and lockup latches are stitched after the first global placement"

# Scan ports. The specification gives no budget for them, so they get a loose one in functional mode, where they
# are static, and 10 ns at the 40 ns shift clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 10.0]

# scan_en is timed in shift mode, where it switches between shift and capture cycles, with the budget of the core
# clock's west inputs.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_ns = [0.0, 2.5]

# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = ["rx_*", "ref_*", "chirp_*"]
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
output_ns = [0.0, 2.8]

[[timing.port]]
name = ["bus_in_*"]
modes = ["shift"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["bus_out_*"]
modes = ["shift"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["ring_in_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# Clock-domain crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.request_q", "u_config_crossing.acknowledge_q", "u_status_crossing.request_q",
        "u_status_crossing.acknowledge_q"]
reason = "four-phase handshake: request and acknowledge each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.hold_q", "u_status_crossing.hold_events_q", "u_status_crossing.hold_token_q",
        "u_status_crossing.hold_token_valid_q", "u_status_crossing.hold_cycles_q"]
reason = "held words, taken only when the synchronized request is high and the acknowledge is low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each into its own reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed, so scan controls every reset directly"

# Lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between clock gates on a scan chain, open while the clock of the flop before them is low"

# Outline fixed at the RTL freeze of release 2.0: 62 % utilization at 1.6:1 of the netlist of 95f1e62, core 2663.04 x
# 1663.20 um
[[goal]]
figure = "die_width_um"
max = 2703.36

[[goal]]
figure = "die_height_um"
max = 1708.56

# Static drop: the block's share of the specification's 3 % per rail, since the chip's own grid above the block
# adds to it. The feed points are the crossings with the chip's TopMetal2 straps (signoff/rasbora_loc_sources.toml).
[[goal]]
figure = "ir_drop_pct"
max = 1.0
