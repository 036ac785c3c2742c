# ============================================================================
# synth_canonicalize.tcl    Register arrays and codes kept as written
# ============================================================================

# Register arrays
# Arrays written by the RTL become flip-flops before the memory passes of
# synth. Those passes drop constant lanes and merge words into wider ones,
# and memory_map then names each flip-flop after the new word and bit, so the
# netlist no longer pairs with the RTL by name. ROMs have no write port and
# stay memories.
yosys proc
memory_collect
memory_map {t:$mem_v2} r:WR_PORTS>0 %i

# Solver shift code
# This pipeline register decodes the shift of each MAC. fsm takes it for a
# state machine and recodes it one-hot, which breaks the pairing as well.
setattr -set fsm_encoding {"none"} */w:stage2_coarse
