# ===========================================================================
# handoff.tcl
# Abstract and functional constraints of the final layout
# ===========================================================================

source flow/setup.tcl
set_thread_count $env(HANDOFF_THREADS)

read_db $build/final/tubeworm4.odb
read_spef $build/final/tubeworm4.spef

# ---------------------------------------------------------------------------
# Functional constraints
# ---------------------------------------------------------------------------

# The port budgets refer to a register at the mean clock arrival, which the
# written file names as a pin, so the chip's tools need no project script
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
file mkdir $build/handoff
write_sdc -map_hpins $build/handoff/tubeworm4.sdc

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

write_abstract_lef $build/handoff/tubeworm4.lef
