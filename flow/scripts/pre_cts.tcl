# ==============================================================================
# pre_cts.tcl: SRAM clock pins taken off the clock net before the tree
# ==============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well ahead of the registers that they talk to. Their clock pins leave the
# net here and join the register tree's nearest leaf in post_cts.tcl.
set ::fecd_sram_clocks {}
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} { continue }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "pre_cts: [$inst getName]/clk has no net"
  }
  lappend ::fecd_sram_clocks [list [$inst getName] [$net getName]]
  $iterm disconnect
}
puts "pre_cts: [llength $::fecd_sram_clocks] SRAM clock pins taken off the clock net"
