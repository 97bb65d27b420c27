source flow/load.tcl

# the mode's constraints as the sign-off reads them, with the tree's propagated clocks and every helper
# resolved to numbers
set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
write_sdc -no_timestamp $handoff/${level}_$::env(MODE).sdc
