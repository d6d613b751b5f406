# Layout tool options and hooks

# Options of the layout tool's own, by command
proc tool_options {command} {
  switch $command {
    clock_tree_synthesis {
      # Bound the skew, or the tree builder spends it on timing
      # Aim the leaves at CTS_MAX_SLEW: the builder's own aim from the libraries gave 85 ps at the
      # registers, where sign-off allows 150 ps at the typical corner, and chose larger leaf
      # buffers (run T15: 5,061 um2 less after the trees)
      # Build the tree of the cells that CTS_BUF_LIST names, where set: a tree of buf_2 leaves is
      # deeper and spreads further once extracted (runs/closing.rst, The clk spread of release 1.3)
      set options [list -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
      if {[info exists ::env(CTS_BUF_LIST)] && $::env(CTS_BUF_LIST) ne ""} {
        lappend options -buf_list $::env(CTS_BUF_LIST)
      }
      return $options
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
    # Tie cells given out by place (flow/tie_groups.tcl) stay as they are
    if {[info exists ::env(TIE_GROUP_LOADS)] && $::env(TIE_GROUP_LOADS) > 0} {
      set_opt_config -keep_tie_cells 1
    }
    # The highest effort: its repairs end with smaller cells, 27,700 um2 (2%) less cell area than
    # the default effort in the same flow (runs T6 and T13), for about a minute more a layout. The
    # effort is not kept in the database, so each stage sets it.
    set_effort top
  } elseif {$stage eq "eco"} {
    set ::routed_layout 1
  }
}
