# Hand-off views of the final layout

source flow/settings.tcl
source scripts/check_session.tcl
set out $::env(HANDOFF_DIR)
read_db $::env(HANDOFF_DB)

# Write the abstract with every layer in use blocked over the block, since the top routes around it
write_abstract_lef -bloat_occupied_layers $out/dcoh.lef
puts "handoff: wrote $out/dcoh.lef"

# Extract the routed wires once. The kit has one set of RC rules, which every corner shares,
# and the rules hold no via resistance, so the platform's figures are set first.
check::set_cut_resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $out/dcoh_$corner.spef
  puts "handoff: wrote $out/dcoh_$corner.spef"
}
