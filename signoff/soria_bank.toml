# =============================================================================
# soria_bank.toml : sign-off configuration of the bank partition
# =============================================================================

include = "signoff/soria_bank.limits.toml"
design  = "designs/soria_bank.json"

[files]
synth = "build/soria_bank/1_synth.v"
def   = "build/soria_bank/6_final.def"
gds   = "build/soria_bank/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/soria_bank.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/soria_bank.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# Power
# The bank is fed at its M6 supply pins, where the top's M7 straps land, as
# the default takes it. Power is taken over the workload's measuring window:
# its 2,000 core_clk cycles, from the falling edge at 2,609.6 ns to the one at
# 4,209.6 ns, as the specification (Power and layers) states and make
# power-window finds from the workload's own run.
#
# The IR analysis must count 3.5 mW in each SRAM, its load at full rate.
# Behind its clock gate an SRAM draws at least 1.90 mW in the window, so each
# gets an allowance of 1.61 mW, derived in the specification. The top sets
# none and takes each bank's power, allowance included, from this run.
[power]
from_ns = 2609.6
to_ns   = 4209.6
macro_mw.fakeram_256x128 = 1.61

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Structure
[[allow]]
what   = "constant_output"
names  = ["ev_data[0]", "ev_data[1]"]
reason = "the event's two reserved bits are zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the bank has no reset synchronizer to bypass; the pin keeps the master's test port list equal to the top's"

# Design rules
# The SDC must state the same data slew and fanout limits.
[timing]
max_slew_ns = 0.227
max_fanout  = 32

# Port budgets
# Setup shares of the period from the specification's budget table; hold from
# the closest placement (top register up to 15 ps early, fastest flop output).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.004, 0.48]
output_ns = [-0.023, 0.52]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.004, 6.0]
output_ns = [-0.023, 6.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
