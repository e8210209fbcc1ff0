# ===========================================================================
# evaluate_early.sed
# Branch evaluator strobe two steps early
# ===========================================================================

# Bit 1 of the first Omega step inverted, 30 becomes 28, in tw_dec_branch.sv
s/solver_evaluate    <= (step_next >= STEP_OMEGA_FIRST)/solver_evaluate    <= (step_next >= (STEP_OMEGA_FIRST ^ 6'd2))/
