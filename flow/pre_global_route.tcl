# repair margins on global-route parasitics
# Hold keeps the tree stage's 10 ps here. Clock nets stay dont-touch from the tree stage.
set ::env(SLEW_MARGIN) 20
set ::env(SETUP_SLACK_MARGIN) 10
set ::env(HOLD_SLACK_MARGIN) 10

# clock buffers held in place
# The detailed placement after each repair of this stage moves cells beside the new buffers. In
# run 17 it moved two clock buffers, and the incremental global route then took their trunk nets
# (clknet_1_0_1_clk_regs, clknet_leaf_36_clk) through 74.7 um of M4 and M5 guides outside the
# clock layers. Every buffer and inverter on a clock net is locked until the stage ends. The
# release hook is named here rather than in backend.mk, whose content is in the tree stage's stamp.
set ::env(POST_GLOBAL_ROUTE_TCL) [file join [file dirname [file normalize [info script]]] post_global_route.tcl]
set ::clock_buffers_locked {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::clock_buffers_locked $inst
    }
  }
}
utl::info FLW 930 "[llength $::clock_buffers_locked] clock buffers locked for the global-route repair"
