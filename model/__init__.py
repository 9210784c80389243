# Bit-exact reference model of the Greigite-PRD preamble detector
