# Repair limits of the branch's layout, beyond its constraints

# A slew limit well under the kit's 2.5 ns, so that repair buffers a weak gate
# that drives a wire past the SRAM stacks: one such xnor2_1 took 2 ns on a
# 0.17 pF net between a bank's read register and the first-path search. It
# steers the repair only; the sign-off judges slews by the kit's limits, and
# a few scan-enable and reset nets end between 1.5 and 1.9 ns.
set_max_transition 1.5 [current_design]
