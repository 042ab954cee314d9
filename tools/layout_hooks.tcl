# ==========================================================================
# layout_hooks.tcl  laypnr's own settings at points of the layout stages
# ==========================================================================

# The stage script is named by LAYOUT_SCRIPT and calls layout_hook where a
# setting of this tool belongs.
proc layout_hook {point arguments} {
  switch -- $point {
    place_start {
      # Registers of one clock are drawn together, so that the tree behind
      # each clock gate needs fewer buffers.
      set_signoff_parts -clock_power 1
    }
    cts_start {
      # Repair buffers against crosstalk are off, because no limit asks
      # for them and they crowd the routing.
      set_signoff_parts -noise_cures 0
    }
    cts_trunk {
      lassign $arguments nets layers
      set_net_routing -layers $layers [get_nets $nets]
    }
    route_repair {
      lassign $arguments rules setup_margin hold_margin
      repair_routed_timing \
        -setup_margin $setup_margin \
        -hold_margin $hold_margin \
        -extract_args [list -ext_model_file $rules]
    }
    default {
    }
  }
}

source $::env(LAYOUT_SCRIPT)
