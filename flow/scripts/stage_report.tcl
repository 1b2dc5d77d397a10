# $report gets the stage's timing, clock and cell figures; the Makefile adds routing
# figures and the run time to it.
proc stage_report {stage} {
    set block [ord::get_db_block]
    set cells 0
    set buffers 0
    set spares 0
    set kept 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match spare* [$inst getName]]} {
            incr spares
            incr kept [$inst isDoNotTouch]
        } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
            incr buffers
        }
    }

    set file $::env(REPORTS_DIR)/${stage}_report.txt
    set report [open $file w]
    puts $report "stage                $stage"
    puts $report [format "setup WNS slow       %.1f ps" [worst_slack -max -corner slow]]
    puts $report [format "setup TNS slow       %.1f ps" [total_negative_slack -max -corner slow]]
    puts $report [format "hold WNS slow        %.1f ps" [worst_slack -min -corner slow]]
    puts $report [format "hold WNS fast        %.1f ps" [worst_slack -min -corner fast]]
    puts $report [format "hold TNS fast        %.1f ps" [total_negative_slack -min -corner fast]]
    puts $report "cells                $cells (no taps, fill or macros)"
    puts $report "buffers              $buffers"
    puts $report "spare cells          $spares ($kept dont_touch)"
    close $report

    foreach corner {slow fast} {
        report_clock_latency -corner $corner -digits 1 >> $file
        report_clock_skew -corner $corner -digits 1 >> $file
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

    report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/${stage}_setup_paths.txt
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 \
        -digits 1 > $::env(REPORTS_DIR)/${stage}_hold_paths.txt
}
