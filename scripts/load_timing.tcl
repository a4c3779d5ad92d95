source $::env(PROJECT_ROOT)/flow/scripts/setup.tcl

# DATABASE
set database $::env(DATABASE)
if {![file isfile $database]} {
  error "no database at $database"
}
read_db $database
set block [ord::get_db_block]

# CLOCK TREE
# Before the tree the clk port drives every gate and ungated register itself, so a port
# net with more loads than a tree's root buffer may drive means there is no tree yet.
# Once the flag is set, the SDC propagates the clocks and moves the port budgets to the
# mean clock arrival.
set clock_root_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
set ::clock_tree_built [expr {$clock_root_loads <= 8}]

# CONSTRAINTS
read_sdc $sdc_func
source $platform/setRC.tcl

# PARASITICS
# A SPEF beside the database wins. A routed database without one is extracted here, and
# a placed one gets the placement estimate that the flow itself uses.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [file rootname $database].spef
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
}
if {[file isfile $spef]} {
  read_spef -corner slow $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  set spef $::env(PROJECT_ROOT)/build/own/[file rootname [file tail $database]].spef
  define_process_corner -ext_model_index 0 slow
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  set parasitics "extracted"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
puts "Database [file tail $database]: [expr {$routed ? "routed" : "not routed"}],\
  [expr {$clock_tree_built ? "clock tree built" : "ideal clocks"}], $parasitics"
