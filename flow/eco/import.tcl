# The patched and routed top, back in a database for the final steps of the flow.
foreach lef $::env(ECO_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)

# DEF carries no dont_touch, so the spare gates and their tie nets get it back as
# placement gave it. The spare flops stay free, because they hang on the clock tree.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[string match spare_*_low [$net getName]]} {
        $net setDoNotTouch 1
    }
}
write_db $::env(ECO_ODB)
