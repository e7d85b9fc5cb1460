source $::env(PROJECT)/flow/common/cts.tcl

# SRAM clock pins
# The tree builder puts SRAMs on the same tree as the tiles, whose views
# carry about 130 ps of insertion delay, and would clock them long before
# the flops beside them. Their clock pins leave the clock net here and join
# the register tree once it stands.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "[llength $::sram_clock_pins] SRAM clock pins off the tree"
