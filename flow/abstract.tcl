# Block abstract

set flow $::env(FLOW_DIR)
set abstract $::env(ABSTRACT_LEF)

read_db $flow/final.odb

# Write the abstract
# Every layer that the block uses is blocked over the whole block, TopMetal1 included, so the top
# crosses it on TopMetal2 alone. The make rule then opens the obstructions at the pins, where the top
# reaches the block.
write_abstract_lef -bloat_occupied_layers $abstract
puts "Views: abstract written to $abstract"
