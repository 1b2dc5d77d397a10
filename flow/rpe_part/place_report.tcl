# CHECKS
global_connect
set ::env(POWER_GRID_CHECK_ARGS) {}
check_placement -verbose
source $::env(FLOW_SCRIPTS)/check_macros.tcl
source $::env(FLOW_SCRIPTS)/check_supplies.tcl
source $::env(FLOW_SCRIPTS)/check_timing_setup.tcl

# CELLS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 spares 0 taps 0 macros 0 flops 0 scan 0 gates 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        continue
    }
    dict incr counts cells
    if {[regexp {_75t_(SL|L|R)$} $name -> vt]} {
        dict incr counts [dict get {L LVT R RVT SL SLVT} $vt]
    }
    if {[string match spare* [$inst getName]]} {
        dict incr counts spares
        continue
    }
    if {[string match SDF* $name]} {
        dict incr counts scan
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
        dict incr counts flops
    }
    if {[string match ICG* $name]} {
        dict incr counts gates
    }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

# REPORT
set report [open $::env(REPORTS_DIR)/place_report.txt w]
puts $report [format "die                  %.2f x %.2f um" [expr {double([$die dx]) / $dbu}] \
    [expr {double([$die dy]) / $dbu}]]
puts $report [format "core                 %.2f x %.2f um" [expr {double([$core dx]) / $dbu}] \
    [expr {double([$core dy]) / $dbu}]]
puts $report [format "utilization          %.1f %%  (cells, taps and macros over the core)" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}]]
foreach key {cells spares flops scan gates taps macros} {
    puts $report [format "%-20s %d" $key [dict get $counts $key]]
}
foreach vt {LVT RVT SLVT} {
    puts $report [format "%-20s %d (%.1f %%)" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / [dict get $counts cells]}]]
}
puts $report [format "setup WNS slow       %.1f ps" [worst_slack -max -corner slow]]
puts $report [format "setup TNS slow       %.1f ps" [total_negative_slack -max -corner slow]]
puts $report [format "hold WNS fast        %.1f ps" [worst_slack -min -corner fast]]
close $report

report_checks -path_delay max -corner slow -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/place_paths.txt
write_def $::env(RESULTS_DIR)/3_5_place_dp.def
