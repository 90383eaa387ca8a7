# =============================================================================
# synth.tcl : gatesyn synthesis of the bank or the top level
# =============================================================================

# Usage: gatesyn tools/synth.tcl soria_bank|soria_fh
set level [lindex $argv 0]
if {$level ni {soria_bank soria_fh}} {
    error "synth.tcl: give the level, soria_bank or soria_fh"
}
cd [file dirname [file dirname [file normalize [info script]]]]
set out build/$level
file mkdir $out
set_thread_count 4

# Slow corner libraries
# LVT and RVT only. SLVT is held back for paths that miss with these.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# SRAM macro, after the cells whose units count
if {$level eq "soria_bank"} {
    read_liberty $lib_dir/fakeram_256x128.lib
}

# Barred cells
# Fractional-drive cells are barred as in the kit's platform settings. Every
# flop must be a DFFHQN, which the scan step swaps for its twin SDFH, so scan
# flops, other flops and latches are barred. Clock gates are the RTL's own and
# the inferred ones, all ICGx1_ASAP7_75t_R.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
unset_dont_use ICGx1_ASAP7_75t_R

# Register rules
# Registers keep their names and polarity and are never merged, so that the
# equivalence checks and sign-off's RTL comparison can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates
# Words of eight bits or more that share an enable get a gate. Synthesis ties
# the test enable of an inferred gate low, so the scan step must connect it to
# scan_en, or its registers stop during shift.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# RTL
set folders {rtl/common rtl/bank}
if {$level eq "soria_fh"} {
    lappend folders rtl/top
}
set files [list rtl/common/soria_pkg.sv rtl/common/soria_hash_pkg.sv]
foreach folder $folders {
    foreach file [lsort [glob $folder/*.sv]] {
        if {$file ni $files} {
            lappend files $file
        }
    }
}

# The top takes the bank as a hardened partition.
if {$level eq "soria_fh"} {
    read_rtl -top soria_fh -blackbox soria_bank $files
} else {
    read_rtl -top soria_bank $files
}

# Constraints
read_sdc -read_dir /opt/signoff constraints/$level.flow.sdc

# Port budgets count from the mean clock arrival at the registers. Without a
# latency, synthesis would count them from the clock port and charge the
# estimated tree to every output, so the tree is taken as zero.
set_clock_latency 0 [all_clocks]

# Synthesis
synthesize -stages $out/1_synth.hints

# Netlist and equivalence hints
write_netlist $out/1_synth.v
write_hints $out/1_synth.hints
write_reference -findings $out/1_synth.ref.findings $out/1_synth.ref.v

# Reports
report_results > $out/1_synth.results.txt
report_estimate -path_count 4 > $out/1_synth.estimate.txt
report_cell_usage > $out/1_synth.cells.txt

# Cells by threshold voltage
set cells [get_cells *]
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell $cells {
    switch -glob [get_property $cell ref_name] {
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_SL { dict incr counts SLVT }
        default        { dict incr counts other }
    }
}
set report [open $out/1_synth.vt.txt w]
dict for {vt count} $counts {
    puts $report [format "%-6s %7d  %5.1f%%" $vt $count [expr {100.0 * $count / [llength $cells]}]]
}
close $report
