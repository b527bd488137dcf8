# MEMORIES AS NAMED REGISTERS
# Map the unpacked arrays to flip-flops here, one register for each word. Left to synth,
# memory_share and opt_mem_widen merge the delay-line words into wide words, and a flop
# of delay_re[5] comes out as delay_re[1] with no RTL partner.
memory_collect
memory_map
opt_clean

# STATE MACHINES AS CODED
# FSM extraction is switched off because fsm_recode makes the state registers one-hot,
# with bits that the RTL does not have.
setattr -set fsm_encoding {"none"} w:*
