# The base top's signed-off layout, read from its DEF and saved as a database by the open tools'
# OpenROAD. It is the start of the later revisions' [frozen] checks at the top: the sign-off reads
# a database start with that OpenROAD, which cannot read the router's own databases, and it takes
# no DEF start that equals the final layout, as a revision's top DEF does.
source [file dirname [info script]]/settings.tcl

read_physical_libraries
read_lef $::env(SLICE_LEF)
read_def $::env(START_DEF)
write_db $::env(START_ODB)
