# Rasbora-LOC after the late kit ECO, signed off on the updated kit
include = ["signoff/rasbora_loc.limits.toml", "signoff/rasbora_loc_sources.toml"]
design = "design.json"
# patience multiplies every tool's time-out; the RTL comparison's proof gets 120 s for each unit. Its proof of
# this netlist needs 735 s on one core, and 726 s and 743 s beside a release run's load, so at the 4 of releases
# 1.0 to 2.0 it never ended. 40 gives it 4800 s: it ends in about a sixth of that here, with room for a slower
# machine (runs/rtl_proof_2_0_1.rst).
patience = 40

# The RTL is unchanged, so the frozen synthesized netlist stays the reference.
[files]
synth = "build/rasbora_loc/synth.v"
def = "build/rasbora_loc_eco/eco.def"
gds = "build/rasbora_loc_eco/eco.gds"

# Updated kit: raised Metal1 to Metal5 capacitance in the technology LEF and the extraction rules, and Liberty with
# the banned cells marked dont_use
[platform]
lef = ["build/late_kit/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]

[[corner]]
name = "slow_1p08V_125C"
lib = "build/late_kit/sg13g2_stdcell_slow_1p08V_125C.lib"
rcx = "build/late_kit/IHP_rcx_patterns.rules"

[[corner]]
name = "typ_1p20V_25C"
lib = "build/late_kit/sg13g2_stdcell_typ_1p20V_25C.lib"
rcx = "build/late_kit/IHP_rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
lib = "build/late_kit/sg13g2_stdcell_fast_1p32V_m40C.lib"
rcx = "build/late_kit/IHP_rcx_patterns.rules"

[frozen]
start = "build/rasbora_loc/final.def"
keep = ["pins", "pin_order", "outline", "clock_tree"]
reason = "the late kit ECO replaces banned cells and repairs timing; SRAMs, pins, outline and the clock tree stay as frozen"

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

# Scan ports, as in the frozen layout's configuration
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

# Cells changed against the frozen layout, recorded only. The replacement of banned cells is counted in it too,
# and no figure tells it apart, so the 3 % bound on the other changes is enforced by the ECO script itself.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

# Static drop: the block's share of the specification's 3 % per rail, since the chip's own grid above the block
# adds to it. The feed points are the crossings with the chip's TopMetal2 straps (signoff/rasbora_loc_sources.toml).
[[goal]]
figure = "ir_drop_pct"
max = 1.0
