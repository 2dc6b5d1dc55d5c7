# Placement copy for the unit picture

# Read the routed database and write its DEF beside the pictures, leaving the database as it is
puts "Picture: reading $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)
puts "Picture: writing $::env(PICTURE_DEF)"
write_def $::env(PICTURE_DEF)
