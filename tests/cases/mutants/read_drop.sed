# rtl/dispatch/wgs_completion_engine.v:144
# Bad input for the mutant proofs: a return taken as a waiting hit is never dropped. Its proof at
# wgs_completion_engine must end in a difference.
144s/read_drop <= waiting_hit\[chosen_queue\];/read_drop <= 1'b0;/
