# one corner a session, since with both loaded the fast view takes the slow
# clock-to-output and hides hold misses at the level above
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(VIEW_RC)

# a routed step has its extracted parasitics beside it, unless others are named
set spef [file rootname $::env(VIEW_ODB)].spef
if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
} elseif {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

if {[info exists ::env(VIEW_LIB)]} {
  write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
if {[info exists ::env(VIEW_CONSTRAINTS)]} {
  write_sdc $::env(VIEW_CONSTRAINTS)
}
