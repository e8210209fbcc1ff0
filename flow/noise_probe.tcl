# ===========================================================================
# noise_probe.tcl
# Parasitics and netlist of the routed design for the noise ECO
# ===========================================================================

source flow/setup.tcl
set ::clock_tree_built 1

# The first round probes the routed design, and the second the design after
# the sizing for fill, whose rerouted nets can run beside a quiet one. The
# last round probes the design after the second, whose rerouted nets can
# do the same.
set round  $env(NOISE_ROUND)
set probe  [dict get {route noise_probe fill noise_probe_fill last noise_probe_last} $round]
load_design $build/[dict get {route route_eco fill fill_eco last noise_fill} $round].odb

file mkdir $build/$probe
write_verilog $build/$probe/$top.v
extract_parasitics -ext_model_file $extraction_rules
write_spef $build/$probe/$top.spef
