# ===========================================================================
# ring_write_unreset.sed
# Branch ring write strobe without its reset
# ===========================================================================

# In tw_dec_branch.sv the strobe becomes a plain register with the same next
# value, as synthesis reads a lost reset, so it holds a write that is under
# way when the core reset is asserted until the next clock edge
/^      ram_write    <= 1'b0;$/d
/^      ram_write <= (phase == 2'd3) & ring_active;$/d
/^  assign ring_active = /a\
  always_ff @(posedge clk) ram_write <= (phase == 2'd3) & ring_active;
