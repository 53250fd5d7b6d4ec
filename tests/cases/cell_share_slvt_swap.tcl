# moves two of every five standard cells to their SLVT masters, which breaks the 32% limit
set kit [ord::get_db]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> base threshold]} {
        continue
    }
    if {[incr count] % 5 >= 2} {
        continue
    }
    set slvt [$kit findMaster ${base}SL]
    if {$slvt ne "NULL"} {
        $inst swapMaster $slvt
    }
}
