# Placed database as DEF

read_db $::env(TOP_STEM).odb
write_def $::env(TOP_STEM).def
puts "write_def: $::env(TOP_STEM).def"
