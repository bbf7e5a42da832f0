# Copy of a database with one inverter swapped to its barred xp twin of the same Vt.
read_db $::env(FAULT_INPUT)
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^INVx1_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    set twin [[ord::get_db] findMaster INVxp67_ASAP7_75t_$vt]
    if {$twin eq "NULL" || ![$inst swapMaster $twin]} {
      error "cannot swap [$inst getName] to INVxp67_ASAP7_75t_$vt"
    }
    puts "barred fault: [$inst getName] swapped to INVxp67_ASAP7_75t_$vt"
    write_db $::env(FAULT_OUTPUT)
    exit
  }
}
error "no INVx1 in $::env(FAULT_INPUT)"
