# Case of the metal-only ECO B that needs its antenna step: a bound of 0.65 of the rule's antenna ratio in
# place of the rule itself, so that the rerouted nets above it take spare diodes
set eco_antenna_margin 0.35
