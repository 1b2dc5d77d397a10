read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_OUT)

# PHYSICAL-ONLY CELLS
# Fill, decap, tap and end cap cells are the masters with supply pins alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set types [lmap term [$master getMTerms] { $term getSigType }]
        if {[lsearch -all -inline -not -regexp $types {^(POWER|GROUND)$}] eq ""} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(LOGICAL_NETLIST_OUT)
