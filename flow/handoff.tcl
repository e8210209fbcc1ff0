# ===========================================================================
# handoff.tcl
# Abstract and mode constraints of the final layout
# ===========================================================================

source flow/setup.tcl
set_thread_count $env(HANDOFF_THREADS)

set step $env(HANDOFF_STEP)
if {$step ni {abstract constraints}} { error "HANDOFF_STEP must be abstract or constraints, not $step" }

read_db $build/final/${top}.odb

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$step eq "abstract"} {
  file mkdir $build/handoff
  write_abstract_lef $build/handoff/${top}.lef
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# The port budgets refer to a register at the mean clock arrival, which the
# written file names as a pin, so the chip's tools need no project script
if {$step eq "constraints"} {
  set mode $env(HANDOFF_MODE)
  if {![file exists constraints/$mode.sdc]} { error "no constraints of mode $mode" }
  read_spef $build/final/${top}.spef
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  set_propagated_clock [all_clocks]
  file mkdir $build/handoff
  write_sdc -map_hpins $build/handoff/${top}_$mode.sdc.new
  file rename -force $build/handoff/${top}_$mode.sdc.new $build/handoff/${top}_$mode.sdc
}
