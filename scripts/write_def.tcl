# Write a layout database as DEF
# DEF_ODB is read and DEF_OUT written; the supply pins are connected as the final stage connects them.
foreach name {DEF_ODB DEF_OUT} {
  if {![info exists ::env($name)]} {
    puts "write_def: FAIL $name is not set"
    exit 1
  }
}
read_db $::env(DEF_ODB)
global_connect
write_def $::env(DEF_OUT)
puts "write_def: wrote $::env(DEF_OUT)"
