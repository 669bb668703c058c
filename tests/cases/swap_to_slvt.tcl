# Copy of a database with every RVT cell swapped to its SLVT twin
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_R$} $name {_ASAP7_75t_SL} twin] && [[$inst getMaster] getType] eq "CORE"} {
        set master [$db findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
            incr swapped
        }
    }
}
puts "$swapped cells swapped to SLVT"
write_db $::env(SWAPPED)
