# Port delays of one level as its constraints give them

foreach name {BUDGETS_NETLIST BUDGETS_DESIGN BUDGETS_LIB_DIR BUDGETS_SDC BUDGETS_MODE BUDGETS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "budgets_ports: FAIL $name is not set"
    exit 1
  }
}
source [file dirname [info script]]/views_libraries.tcl
suppress_msg 1212

# Read the netlist at the slow corner
read_corner_libraries $::env(BUDGETS_LIB_DIR) SS
if {[info exists ::env(BUDGETS_BLOCK_LIB)]} {
  read_liberty $::env(BUDGETS_BLOCK_LIB)
}
read_verilog $::env(BUDGETS_NETLIST)
link_design $::env(BUDGETS_DESIGN)

# Read the constraints of the mode before the tree
# Without a tree the delays count from the clock edge, and their values are those that count from the mean arrival after it.
set ::sdc_mode $::env(BUDGETS_MODE)
set ::clock_tree_built 0
source $::env(BUDGETS_SDC)
write_sdc -no_timestamp -digits 3 $::env(BUDGETS_OUT)
puts "budgets_ports: wrote the $::env(BUDGETS_DESIGN) constraints of $::env(BUDGETS_MODE) to $::env(BUDGETS_OUT)"
