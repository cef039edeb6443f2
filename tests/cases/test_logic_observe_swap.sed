# test_logic_observe_swap.sed : slot_ce and slot_we swap observe flops
s/observe_q <= {tag_addr, tag_we, tag_ce, slot_addr, slot_we, slot_ce};/observe_q <= {tag_addr, tag_we, tag_ce, slot_addr, slot_ce, slot_we};/
