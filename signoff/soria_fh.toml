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
# Feed points are the bumps of the specification's 40 um grid, each where its
# own net's M9 and M8 straps cross under it, as the top's grid script lists
# them in build/soria_fh/reports/bumps.rpt.
[power]
# The workload's measuring window: its 2,000 core_clk cycles, from the falling
# edge at 2,609.6 ns to the one at 4,209.6 ns, as the specification (Power)
# states and make power-window finds from the workload's own run.
from_ns = 2609.6
to_ns   = 4209.6
sources.VDD = [
  ["M9", 16.840, 12.350], ["M9", 16.840, 92.350], ["M9", 16.840, 172.350],
  ["M9", 16.840, 252.350], ["M9", 16.840, 332.350], ["M9", 56.840, 52.350],
  ["M9", 56.840, 132.350], ["M9", 56.840, 212.350], ["M9", 56.840, 292.350],
  ["M9", 96.840, 12.350], ["M9", 96.840, 92.350], ["M9", 96.840, 172.350],
  ["M9", 96.840, 252.350], ["M9", 96.840, 332.350], ["M9", 136.840, 52.350],
  ["M9", 136.840, 132.350], ["M9", 136.840, 212.350], ["M9", 136.840, 292.350],
  ["M9", 176.840, 12.350], ["M9", 176.840, 92.350], ["M9", 176.840, 172.350],
  ["M9", 176.840, 252.350], ["M9", 176.840, 332.350], ["M9", 216.840, 52.350],
  ["M9", 216.840, 132.350], ["M9", 216.840, 212.350], ["M9", 216.840, 292.350],
  ["M9", 256.840, 12.350], ["M9", 256.840, 92.350], ["M9", 256.840, 172.350],
  ["M9", 256.840, 252.350], ["M9", 256.840, 332.350], ["M9", 296.840, 52.350],
  ["M9", 296.840, 132.350], ["M9", 296.840, 212.350], ["M9", 296.840, 292.350],
  ["M9", 336.840, 12.350], ["M9", 336.840, 92.350], ["M9", 336.840, 172.350],
  ["M9", 336.840, 252.350], ["M9", 336.840, 332.350], ["M9", 376.840, 52.350],
  ["M9", 376.840, 132.350], ["M9", 376.840, 212.350], ["M9", 376.840, 292.350],
  ["M9", 416.840, 12.350], ["M9", 416.840, 92.350], ["M9", 416.840, 172.350],
  ["M9", 416.840, 252.350], ["M9", 416.840, 332.350], ["M9", 456.840, 52.350],
  ["M9", 456.840, 132.350], ["M9", 456.840, 212.350], ["M9", 456.840, 292.350],
  ["M9", 496.840, 12.350], ["M9", 496.840, 92.350], ["M9", 496.840, 172.350],
  ["M9", 496.840, 252.350], ["M9", 496.840, 332.350], ["M9", 536.840, 52.350],
  ["M9", 536.840, 132.350], ["M9", 536.840, 212.350], ["M9", 536.840, 292.350]
]
sources.VSS = [
  ["M9", 20.440, 55.950], ["M9", 20.440, 135.950], ["M9", 20.440, 215.950],
  ["M9", 20.440, 295.950], ["M9", 60.440, 15.950], ["M9", 60.440, 95.950],
  ["M9", 60.440, 175.950], ["M9", 60.440, 255.950], ["M9", 60.440, 335.950],
  ["M9", 100.440, 55.950], ["M9", 100.440, 135.950], ["M9", 100.440, 215.950],
  ["M9", 100.440, 295.950], ["M9", 140.440, 15.950], ["M9", 140.440, 95.950],
  ["M9", 140.440, 175.950], ["M9", 140.440, 255.950], ["M9", 140.440, 335.950],
  ["M9", 180.440, 55.950], ["M9", 180.440, 135.950], ["M9", 180.440, 215.950],
  ["M9", 180.440, 295.950], ["M9", 220.440, 15.950], ["M9", 220.440, 95.950],
  ["M9", 220.440, 175.950], ["M9", 220.440, 255.950], ["M9", 220.440, 335.950],
  ["M9", 260.440, 55.950], ["M9", 260.440, 135.950], ["M9", 260.440, 215.950],
  ["M9", 260.440, 295.950], ["M9", 300.440, 15.950], ["M9", 300.440, 95.950],
  ["M9", 300.440, 175.950], ["M9", 300.440, 255.950], ["M9", 300.440, 335.950],
  ["M9", 340.440, 55.950], ["M9", 340.440, 135.950], ["M9", 340.440, 215.950],
  ["M9", 340.440, 295.950], ["M9", 380.440, 15.950], ["M9", 380.440, 95.950],
  ["M9", 380.440, 175.950], ["M9", 380.440, 255.950], ["M9", 380.440, 335.950],
  ["M9", 420.440, 55.950], ["M9", 420.440, 135.950], ["M9", 420.440, 215.950],
  ["M9", 420.440, 295.950], ["M9", 460.440, 15.950], ["M9", 460.440, 95.950],
  ["M9", 460.440, 175.950], ["M9", 460.440, 255.950], ["M9", 460.440, 335.950],
  ["M9", 500.440, 55.950], ["M9", 500.440, 135.950], ["M9", 500.440, 215.950],
  ["M9", 500.440, 295.950], ["M9", 540.440, 15.950], ["M9", 540.440, 95.950],
  ["M9", 540.440, 175.950], ["M9", 540.440, 255.950], ["M9", 540.440, 335.950]
]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# Design rules
# The SDC must state the same data slew and fanout limits.
[timing]
max_slew_ns = 0.227
max_fanout  = 32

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

# Structure
[[allow]]
what   = "constant_output"
names  = [
  "ev0_data[0]", "ev0_data[1]", "ev1_data[0]", "ev1_data[1]",
  "ev2_data[0]", "ev2_data[1]", "ev3_data[0]", "ev3_data[1]",
  "ev4_data[0]", "ev4_data[1]", "ev5_data[0]", "ev5_data[1]",
  "ev6_data[0]", "ev6_data[1]", "ev7_data[0]", "ev7_data[1]"
]
reason = "the event's two reserved bits are zero by the interface specification"

[[allow]]
what   = "unread_input"
names  = [
  "ahb_haddr[0]", "ahb_haddr[1]", "ahb_haddr[12]", "ahb_haddr[13]",
  "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]", "ahb_haddr[17]",
  "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]",
  "ahb_haddr[26]", "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]",
  "ahb_haddr[30]", "ahb_haddr[31]"
]
reason = "the slave decodes word offsets 0x000 to 0xFFF; hsel selects it and hsize must be a word"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "every beat is taken as a single transfer, NONSEQ and SEQ alike, and no protection level is refused"

[[allow]]
what   = "unread_input"
names  = [
  "rx0_data[0]", "rx0_data[1]", "rx0_data[2]", "rx1_data[0]", "rx1_data[1]", "rx1_data[2]",
  "rx2_data[0]", "rx2_data[1]", "rx2_data[2]", "rx3_data[0]", "rx3_data[1]", "rx3_data[2]"
]
reason = "the record's three reserved bits are ignored by the interface specification"

# Crossings
# The reset bypass is listed ahead of the synchronizer, so that it takes the
# pin's paths to the reset registers and the synchronizer the rest.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_reset.core_reset_q", "u_reset.ready_reset_q"]
modes  = ["func"]
reason = "test-mode bypass of the reset synchronizer; with test_mode held low the registers take the synchronizer's output, which the equivalence proof with test_mode low shows"

# In the shift mode test_mode is timed, not held, so the bypass is live: the
# tester drives the pin like the scan inputs and the shift SDC times it to
# the reset registers as a synchronous input. This entry leaves out the main
# mode, so it comes first in the shift mode.
[[crossing]]
scheme = "other"
from   = ["core_rst_n"]
to     = ["u_reset.core_reset_q", "u_reset.ready_reset_q"]
modes  = ["shift"]
reason = "test-mode bypass of the reset synchronizer; with test_mode high the tester drives the pin like the scan inputs, and the shift SDC times the pin to these registers as a synchronous input"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
reason = "the core reset pin, asynchronous at both edges, through a two-flop synchronizer, in both modes; in the shift mode its output is not selected while test_mode is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge_fab.request_q", "u_bridge_core.acknowledge_q", "u_reset.core_ready_q"]
reason = "the bridge's four-phase request and acknowledge and the core-ready flag, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_fab.staging_data_q", "u_bridge_fab.staging_set_q", "u_bridge_fab.staging_way_q", "u_bridge_fab.staging_bank_q", "u_bridge_fab.command_read_q", "u_bridge_fab.command_index_q"]
reason = "staged word and command, held from the edge at which the request rises until the acknowledge; the 0.8 ns bound settles them two core_clk edges before the core side takes them on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge_core.read_data_q"]
reason = "counter value captured before the acknowledge rises and held until the request falls; the fabric side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from   = ["scan_in"]
modes  = ["func"]
reason = "with scan_en held low the scan inputs reach only SI pins, which every scan flop ignores; the shift mode times them"
