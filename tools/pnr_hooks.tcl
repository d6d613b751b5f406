# Layout tool options and hooks

# Options of the layout tool's own, by command
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # Bound the skew, or the tree builder spends it on timing
      return [list -max_skew $::env(CTS_MAX_SKEW)]
    }
    repair_timing {
      # On a routed layout, move no standing cell and pad only the ends that miss the hold margin.
      # By default the repair also pads ends that meet it narrowly, and a repeated run would then
      # never end without a change.
      if {[info exists ::routed_layout] && $::routed_layout} {
        return {-skip_cell_moves -skip_placing_again -hold_missed_only}
      }
      return {}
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
  } elseif {$stage eq "eco"} {
    set ::routed_layout 1
  }
}
