# laypnr's own options and commands, for the layout stages under flow/. The
# stages call only the procs below, so another layout tool needs a file with
# the same procs.

# Options that bound the clock tree's skew. laypnr's tree builder spends skew
# on data paths unless -max_skew holds it to a limit.
proc clock_tree_limits {max_skew {useful_skew 0}} {
  if {$useful_skew > 0} {
    return [list -max_skew $max_skew -useful_skew $useful_skew]
  }
  list -max_skew $max_skew
}

# Options of a hold repair that pads only the ends that miss the margin.
# laypnr's repair otherwise also pads ends that meet it narrowly, which at the
# top's global route took some 500 cells for three ends.
proc hold_repair_options {} {
  list -hold_missed_only
}

# Keeps a buffer at every port through the repairs, which the sign-off's
# electrical check asks for. laypnr's repairs otherwise take out port buffers
# that do not pay for themselves.
proc keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Options that bound the detailed route's run time, so that a route that does
# not converge stops with its violations left for the report.
proc detail_route_limits {} {
  list -droute_time_limit 3600
}

# Repair on extracted wires after the detailed route: setup, hold and limits,
# with the changed nets routed and extracted again, round by round, and bad
# rounds taken back (laypnr's repair_routed_timing). Its extraction takes the
# rules' nominal capacitance, and the slow corner's is 12% more: -fill_share
# above 0.002 puts ten times the share on the wire capacitance near the
# target, so a share of 0.012 has the repair see the slow corner's wires.
# Without it a product wire past two SRAM stacks read +0.32 ns to the repair
# and -0.02 ns at the slow corner.
proc repair_routed {rules setup_margin hold_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -fill_share 0.012
}

# Options of the ECO's repairs before the route: laypnr's repair otherwise
# moves cells along late paths, and an ECO moves only its own.
proc eco_repair_options {} {
  list -skip_cell_moves
}

# Area that the repairs may spend for timing at the top, which has room:
# laypnr's repair otherwise stops where 1% of the period costs more than 1.2%
# of area, and left the slices' magnitude stage 0.08 ns short.
proc repair_area_allowance {} {
  set_opt_config -area_per_period 20
}
