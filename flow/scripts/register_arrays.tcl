# ======================================================================
# register_arrays.tcl : map register arrays to flip-flops before synthesis
# ======================================================================

# The slang front end reads every unpacked register array as a memory.
# The memory passes of synthesis then pair its words into wider ones, so
# that a flip-flop of word 1 is named as a bit of word 0, and one of
# word 2 takes the name of word 1. Mapping the arrays here, with no
# widening and no merged read registers, keeps every flip-flop under its
# RTL word and bit, so that the RTL check pairs them by name.
memory -nowiden -nordff
opt_clean
