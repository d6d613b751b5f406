# Layout tool options and hooks

# Options of the layout tool's own, by command
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # Bound the skew, or the tree builder spends it on timing
      return [list -max_skew $::env(CTS_MAX_SKEW)]
    }
    default {
      return {}
    }
  }
}

# Settings of the layout tool's own, by stage
proc tool_hook {stage} {
  if {$stage eq "setup"} {
    # Keep a buffer at every port, because repairs may take out one that does not pay for timing
    # and the sign-off wants one at each port that switches
    set_opt_config -keep_port_buffers 1
  }
}
