proc pnr_hook {stage} {
  switch $stage {
    place_start {
      # Where a few RTL paths miss far, repair still closes the ends that
      # are within reach, so that the tree and routing start from them.
      set_opt_config -close_reachable 1
    }
    cts_options {
      # Without a bound the tree builder spends skew on timing. A bound of 0
      # asks for none on purpose, and repair then keeps the tree as built.
      lappend ::cts_tool_options -max_skew $::CTS_MAX_SKEW
      # The top's column is balanced to the partitions' registers by its
      # own step, so the tree ignores the latency inside the views.
      if {!$::CTS_KEEP_INSERTION} {
        lappend ::cts_tool_options -no_insertion_delay
      }
    }
    route_check {
      # The router's checker, run afresh on the routed database.
      detailed_route -check_only -output_drc $::route_check_report
    }
    final {
      # Opens, dead ends and rings by metal alone; the count goes into the
      # final summary.
      set faults [check_wiring]
      set summary [open $::build_dir/8_final.wiring.rpt w]
      puts $summary "wiring_faults $faults"
      close $summary
    }
  }
}
