# Block abstract

set flow $::env(FLOW_DIR)
set handoff $::env(HANDOFF_DIR)

read_db $flow/final.odb

# Write the abstract
# Every layer that the block uses is blocked over the whole block, TopMetal1 included, so the top
# reaches the block only at its pins and crosses it on TopMetal2.
write_abstract_lef -bloat_occupied_layers $handoff/xdn.lef
puts "Views: abstract written to $handoff/xdn.lef"
