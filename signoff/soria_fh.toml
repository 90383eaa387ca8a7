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

# Power
# Feed points are the bumps of the specification's 40 um grid, each on the M9
# strap of its own net at the bump's row, as the top's grid script lists them
# in build/soria_fh/reports/bumps.rpt.
[power]
sources.VDD = [
  ["M9", 17.040, 14.150], ["M9", 17.040, 94.150], ["M9", 17.040, 174.150],
  ["M9", 17.040, 254.150], ["M9", 17.040, 334.150], ["M9", 57.040, 54.150],
  ["M9", 57.040, 134.150], ["M9", 57.040, 214.150], ["M9", 57.040, 294.150],
  ["M9", 97.040, 14.150], ["M9", 97.040, 94.150], ["M9", 97.040, 174.150],
  ["M9", 97.040, 254.150], ["M9", 97.040, 334.150], ["M9", 137.040, 54.150],
  ["M9", 137.040, 134.150], ["M9", 137.040, 214.150], ["M9", 137.040, 294.150],
  ["M9", 177.040, 14.150], ["M9", 177.040, 94.150], ["M9", 177.040, 174.150],
  ["M9", 177.040, 254.150], ["M9", 177.040, 334.150], ["M9", 217.040, 54.150],
  ["M9", 217.040, 134.150], ["M9", 217.040, 214.150], ["M9", 217.040, 294.150],
  ["M9", 257.040, 14.150], ["M9", 257.040, 94.150], ["M9", 257.040, 174.150],
  ["M9", 257.040, 254.150], ["M9", 257.040, 334.150], ["M9", 297.040, 54.150],
  ["M9", 297.040, 134.150], ["M9", 297.040, 214.150], ["M9", 297.040, 294.150],
  ["M9", 337.040, 14.150], ["M9", 337.040, 94.150], ["M9", 337.040, 174.150],
  ["M9", 337.040, 254.150], ["M9", 337.040, 334.150], ["M9", 377.040, 54.150],
  ["M9", 377.040, 134.150], ["M9", 377.040, 214.150], ["M9", 377.040, 294.150],
  ["M9", 417.040, 14.150], ["M9", 417.040, 94.150], ["M9", 417.040, 174.150],
  ["M9", 417.040, 254.150], ["M9", 417.040, 334.150], ["M9", 457.040, 54.150],
  ["M9", 457.040, 134.150], ["M9", 457.040, 214.150], ["M9", 457.040, 294.150],
  ["M9", 497.040, 14.150], ["M9", 497.040, 94.150], ["M9", 497.040, 174.150],
  ["M9", 497.040, 254.150], ["M9", 497.040, 334.150], ["M9", 537.040, 54.150],
  ["M9", 537.040, 134.150], ["M9", 537.040, 214.150], ["M9", 537.040, 294.150]
]
sources.VSS = [
  ["M9", 20.240, 54.150], ["M9", 20.240, 134.150], ["M9", 20.240, 214.150],
  ["M9", 20.240, 294.150], ["M9", 60.240, 14.150], ["M9", 60.240, 94.150],
  ["M9", 60.240, 174.150], ["M9", 60.240, 254.150], ["M9", 60.240, 334.150],
  ["M9", 100.240, 54.150], ["M9", 100.240, 134.150], ["M9", 100.240, 214.150],
  ["M9", 100.240, 294.150], ["M9", 140.240, 14.150], ["M9", 140.240, 94.150],
  ["M9", 140.240, 174.150], ["M9", 140.240, 254.150], ["M9", 140.240, 334.150],
  ["M9", 180.240, 54.150], ["M9", 180.240, 134.150], ["M9", 180.240, 214.150],
  ["M9", 180.240, 294.150], ["M9", 220.240, 14.150], ["M9", 220.240, 94.150],
  ["M9", 220.240, 174.150], ["M9", 220.240, 254.150], ["M9", 220.240, 334.150],
  ["M9", 260.240, 54.150], ["M9", 260.240, 134.150], ["M9", 260.240, 214.150],
  ["M9", 260.240, 294.150], ["M9", 300.240, 14.150], ["M9", 300.240, 94.150],
  ["M9", 300.240, 174.150], ["M9", 300.240, 254.150], ["M9", 300.240, 334.150],
  ["M9", 340.240, 54.150], ["M9", 340.240, 134.150], ["M9", 340.240, 214.150],
  ["M9", 340.240, 294.150], ["M9", 380.240, 14.150], ["M9", 380.240, 94.150],
  ["M9", 380.240, 174.150], ["M9", 380.240, 254.150], ["M9", 380.240, 334.150],
  ["M9", 420.240, 54.150], ["M9", 420.240, 134.150], ["M9", 420.240, 214.150],
  ["M9", 420.240, 294.150], ["M9", 460.240, 14.150], ["M9", 460.240, 94.150],
  ["M9", 460.240, 174.150], ["M9", 460.240, 254.150], ["M9", 460.240, 334.150],
  ["M9", 500.240, 54.150], ["M9", 500.240, 134.150], ["M9", 500.240, 214.150],
  ["M9", 500.240, 294.150], ["M9", 540.240, 14.150], ["M9", 540.240, 94.150],
  ["M9", 540.240, 174.150], ["M9", 540.240, 254.150], ["M9", 540.240, 334.150]
]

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
