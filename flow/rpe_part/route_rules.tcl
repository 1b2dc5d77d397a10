source $::env(FLOW_SCRIPTS)/clock_rule.tcl

# RETURN PIN DRIVERS
# Each rt_* pin drives a return trunk of the top, 15 to 20 fF with half of it coupled. A
# buffer of drive two holds it through about 4.6 kOhm, which let the summed coupled noise
# at the top reach the SLVT inverter's margin. The buffers at the return pins get drive
# four at least, and dont_touch, so that repair keeps them.
set strengthened 0
foreach port [$block getBTerms] {
    if {![string match {rt_*} [$port getName]] || [$port getNet] eq "NULL"} continue
    foreach term [[$port getNet] getITerms] {
        if {![$term isOutputSignal]} continue
        set inst [$term getInst]
        if {[regexp {^BUFx(2|3)_(ASAP7_75t_\w+)$} [[$inst getMaster] getName] -> drive flavour]} {
            replace_cell [$inst getName] BUFx4_$flavour
            incr strengthened
        }
        set_dont_touch [get_cells [$inst getName]]
    }
}
puts "Return pins: $strengthened buffers given drive four"

# SRAM CONTROL DRIVERS
# An inverter of drive one holds an SRAM's ce_in or we_in net at its rail through about
# 9 kOhm, and the summed coupled noise of its neighbours then reached 90% of the SLVT
# inverter's margin. Every inverter or buffer on these nets gets drive four at least, and
# dont_touch.
set strengthened 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {ce_in we_in} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
            if {![$term isOutputSignal]} continue
            set driver [$term getInst]
            set master [[$driver getMaster] getName]
            if {![regexp {^(INV|BUF)x(\d+|p33|p67)_(ASAP7_75t_\w+)$} $master -> kind drive flavour]} continue
            if {![string is integer $drive] || $drive < 4} {
                replace_cell [$driver getName] ${kind}x4_$flavour
                incr strengthened
            }
            set_dont_touch [get_cells [$driver getName]]
        }
    }
}
puts "SRAM controls: $strengthened drivers given drive four"
