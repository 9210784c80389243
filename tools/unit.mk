# Simulator command of the unit tests

SIMULATE = poppy sim
