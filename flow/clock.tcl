# ==============================================================================
# clock.tcl  -  SRAM clock pins taken off the register tree
# ==============================================================================

# The SRAMs are clocked from early taps that cts.tcl adds once the tree is
# built. Left on clk, the tree builder balances them with the registers, and
# every SRAM input then needs delay cells for its 0.9 to 1 ns of hold.
set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]
set detached 0

foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[$iterm getNet] ne $root_net} {
      utl::error FLW 910 "[$inst getName]/[[$iterm getMTerm] getName] is not on clk"
    }
    $iterm disconnect
    incr detached
  }
}

if {$detached == 0} {
  utl::error FLW 911 "no SRAM clock pin found on clk"
}
puts "SRAM clock pins taken off the tree: $detached"
