# One mode's constraints, written out with every budget resolved. Both corners
# are loaded, so the reference register of each port budget is the one nearest
# the mean clock arrival at both.
read_db $::env(DB_IN)
define_corners slow fast
foreach corner {slow fast} {
    foreach lib $::env(LIB_FILES_[string toupper $corner]) {
        read_liberty -corner $corner $lib
    }
    read_spef -corner $corner [string map [list % $corner] $::env(SPEF_IN)]
}

set ::clock_tree_built 1
read_sdc $::env(SDC_IN)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 4 $::env(SDC_OUT)
