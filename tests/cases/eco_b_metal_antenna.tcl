# Case of the metal-only ECO B that needs its antenna step: a bound of 0.5 of the rule's antenna ratio in
# place of the rule itself, so that the rerouted nets above it take spare diodes. On the base of release 2.2
# three nets lie above it, at 0.52 to 0.64 of the rule, and the worst of them, settings[56], has no free
# diode within the step's 100 um of its pin, so the case lets a diode lie up to 250 um away.
set eco_antenna_margin 0.5
set eco_antenna_reach  250
