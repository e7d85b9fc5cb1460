source $::env(PROJECT)/flow/common/cts.tcl

# SRAM clock gates
# Each SRAM's clock gate leaves the clock net here, and the macro's clock
# pins leave the gate's output, so that the tree builder neither clocks the
# macros at the tiles' depth nor builds a tree behind the gate. Both join
# the register tree once it stands, the gate at the head of an early branch.
set ::sram_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set gated [[$inst findITerm rclk] getNet]
  if {[[$inst findITerm wclk] getNet] ne $gated} {
    error "[$inst getName]: rclk and wclk are not on one net"
  }
  set gate [[$gated getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "[$inst getName]: its clock pins are not driven by a clock gate"
  }
  set clock [[$gate findITerm CLK] getNet]
  lappend ::sram_clock_gates [list [$inst getName] [$gate getName] [$clock getName] [$gated getName]]
  [$gate findITerm CLK] disconnect
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
puts "[llength $::sram_clock_gates] SRAM clock gates off the tree"
