set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set vt_list $::env(SYNTH_VT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first threshold named gives the flops, the others logic only.
set vt_tags {LVT L RVT R SLVT SL}
foreach vt $vt_list {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
# A macro is a kit macro by name or a timing view of a hardened block by its path.
foreach macro $::env(SYNTH_MACROS) {
    if {[file exists $macro]} {
        read_liberty $macro
    } else {
        read_liberty $lib_dir/$macro.lib
    }
}

# CELL CHOICE
set clock_gate $::env(SYNTH_CLOCK_GATE)
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQNx1* DHLx* DLLx*}
foreach vt [lrange $vt_list 1 end] {
    lappend dont_use *DFF*_75t_[dict get $vt_tags $vt]
}
foreach cell [get_lib_cells */ICG*] {
    if {[get_name $cell] ne $clock_gate} {
        lappend dont_use [get_name $cell]
    }
}
set_dont_use $dont_use

# REGISTERS
# Every register of the RTL must reach layout under its own name and polarity, so that
# sign-off's register checks, scan and equivalence all see the same flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells $clock_gate -min_bits 4

# SOURCES
# The wrappers of kit cells are written with behavioural models for simulation. They are
# read here as the kit's cells, whose functions are the same: the clock gate's latch and
# AND gate as the integrated gate, the test gate as one AND2.
set cell_views [dict create \
    rpe_clock_gate.sv [list "module rpe_clock_gate (input clk, input enable, input test_enable, output gated_clk);" \
        "  $clock_gate u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));" \
        "endmodule"] \
    rpe_test_gate.sv [list "module rpe_test_gate (input test_mode, input d, output q);" \
        "  AND2x2_ASAP7_75t_R u_cell (.A(test_mode), .B(d), .Y(q));" \
        "endmodule"]]
set rtl {}
set views {}
foreach file $::env(SYNTH_RTL) {
    set name [file tail $file]
    if {[dict exists $cell_views $name]} {
        set view $out/[file rootname $name]_cell.v
        set channel [open $view w]
        puts $channel [join [dict get $cell_views $name] "\n"]
        close $channel
        lappend views $view
    } else {
        lappend rtl $file
    }
}
lappend rtl {*}$views
# Hardened blocks named in SYNTH_BLACKBOXES stay instances. Without a timing view their
# outputs count from 0.4 of the period and their inputs are due at 0.6.
set boxes {}
foreach module [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : {}}] {
    lappend boxes -blackbox $module
}
read_rtl -top $top {*}$boxes {*}$rtl

# KEPT CELLS AND UNGATED REGISTERS
# SYNTH_KEEP names wrapper instances whose cells must reach layout as instantiated.
# SYNTH_UNGATED names registers that keep their enable multiplexer instead of a clock gate.
foreach instance [expr {[info exists ::env(SYNTH_KEEP)] ? $::env(SYNTH_KEEP) : {}}] {
    set_dont_touch $instance
}
set ungated [expr {[info exists ::env(SYNTH_UNGATED)] ? $::env(SYNTH_UNGATED) : {}}]
if {[llength $ungated]} {
    set_clock_gating -cells $clock_gate -min_bits 4 -except $ungated
}

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# BUILD
synthesize -stages $out/synth_stages
write_hints $out/synth_hints

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_register_record $out/synth_registers.tsv
write_netlist $out/synth.v
