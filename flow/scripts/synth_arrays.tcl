# REGISTER ARRAYS
# Inferred memories are mapped to flip-flops before synthesis proper.
# Otherwise Yosys widens the glyph arbiter's three-stage tag arrays into one
# word (stage 2 of p0_tag_engine becomes p0_tag_engine[0][5:4]), and the RTL
# check finds no partner for those flops. The top has no memory of its own.
memory_collect
memory_map
