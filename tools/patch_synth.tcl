# the metal-only patch mapped onto the spare cells' masters alone
foreach lib $::env(PATCH_LIBS) {
  read_liberty $lib
}
set_dont_use *
unset_dont_use $::env(PATCH_CELLS)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

read_rtl -top mec_eco2_patch $::env(PATCH_RTL)

# no clock: the build is for the fewest cells
synthesize -goal area -effort high

report_cell_usage > $::env(PATCH_CELLS_REPORT)
write_netlist $::env(PATCH_OUT)
