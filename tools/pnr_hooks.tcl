proc pnr_hook {stage} {
  switch $stage {
    place_start {
      # Where a few RTL paths miss far, repair still closes the ends that
      # are within reach, so that the tree and routing start from them.
      set_opt_config -close_reachable 1
    }
  }
}
