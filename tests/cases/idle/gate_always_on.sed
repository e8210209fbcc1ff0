# ===========================================================================
# gate_always_on.sed
# Memory read register clock gate held open
# ===========================================================================

# The access term of the gate enable stuck at 1, in tw_sram.sv
s/\.enable  (access | read_pending)/.enable  (1'b1 | read_pending)/
