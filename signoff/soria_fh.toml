# =============================================================================
# soria_fh.toml : sign-off configuration of the top level
# =============================================================================

include = "signoff/soria_fh.limits.toml"
design  = "design.json"

[files]
synth = "build/soria_fh/1_synth.v"
def   = "build/soria_fh/6_final.def"
gds   = "build/soria_fh/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/soria_fh.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/soria_fh.shift.sdc"]

# Macros
[[macro]]
name  = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "soria_bank"
lef  = "build/soria_bank/views/soria_bank.lef"
gds  = "build/soria_bank/6_final.gds"
lib  = { slow = "build/soria_bank/views/soria_bank_slow.lib", typical = "build/soria_bank/views/soria_bank_typical.lib", fast = "build/soria_bank/views/soria_bank_fast.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Port budgets
# Ports outside the specification's lane and bus budgets (resets, test and
# scan pins) get 20% of the period outside the block.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.16]
output_ns = [0.0, 0.16]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.36]
output_ns = [0.0, 0.32]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4
