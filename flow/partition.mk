# RESERVED M6 BAND
# The middle third of the partition's height, in partition coordinates. The
# partition keeps its own signal wires and M6 straps out of it, and the top
# routes each engine port's bus across it.
export RESERVED_M6_BAND = 73.44 146.88
