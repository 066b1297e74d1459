# Timed layout session

# Load a placed or routed DEF with its constraints and parasitics
# Before the tree the core clock port drives registers and clock gates directly,
# after it only buffers, so the clocks are propagated only once the tree is built.
# Without a SPEF the parasitics are estimated from the placement. Returns 1 when
# the tree is built.
proc load_timed_layout {def_file sdc_file spef_file platform_dir} {
  read_def $def_file
  set block [ord::get_db_block]
  set tree_built 1
  foreach iterm [[[$block findBTerm clk_core] getNet] getITerms] {
    if {![regexp {^(BUF|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set tree_built 0
    }
  }
  set ::clock_tree_built $tree_built
  read_sdc $sdc_file
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  if {$spef_file ne ""} {
    if {![file exists $spef_file]} {
      error "no $spef_file"
    }
    read_spef $spef_file
  } else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
  }
  return $tree_built
}
