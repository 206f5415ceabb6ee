# Abstract of the block

read_lef $::env(TECH_LEF)
read_db $::env(FINAL_DB)

# Block every routing layer that the design uses over the whole outline
# The parent routes over the block on M8 and above only.
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "Abstract: wrote $::env(VIEW_LEF)"
