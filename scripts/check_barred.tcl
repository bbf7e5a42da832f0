# Instances of a barred master in a database, held to none. Scan flops and clock gates, which the netlist and the
# scan replacement bring, are the barred masters allowed, and fill and tap cells (FILLERxp5 matches *xp*) are not
# counted.
set database $::env(BARRED_DATABASE)
if {![file exists $database]} {
  error "no database at $database"
}
if {![info exists ::env(DONT_USE_CELLS)] || ![llength $::env(DONT_USE_CELLS)]} {
  error "DONT_USE_CELLS is not set"
}
read_db $database

# COUNT
set cells 0
set barred {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} continue
  set master [[$inst getMaster] getName]
  incr cells
  if {[regexp {^(SDFH|ICG)} $master]} continue
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master]} {
      lappend barred "[$inst getName] ($master)"
      break
    }
  }
}
if {!$cells} {
  error "no instance in $database"
}

# VERDICT
if {[llength $barred]} {
  puts "BARRED CELLS FAIL: [llength $barred] of $cells instances in $database are of a barred master"
  puts [join [lrange $barred 0 19] \n]
  exit 1
}
puts "BARRED CELLS PASS: none of $cells instances in $database is of a barred master ($::env(DONT_USE_CELLS)),\
  scan flops and clock gates aside"
