# Mutants on the logic that the key ECO changes. The configuration is the changed bank's own, with every
# module that the patch leaves as it was simulated as written, so that all mutants are drawn in the register
# block, the key builder and the bank's top, where the threshold is added. The bars are the project's usual
# ones. The released bank's configuration draws its mutants over all of its modules.
include = ["signoff/wgs_bank_eco.toml"]

[[mutants.keep]]
module = "wgs_bank_event"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_record_store"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_node_update"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_key_store"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_group_compare"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_group_winners"
reason = "not changed by the key ECO"

[[mutants.keep]]
module = "wgs_winner_tree"
reason = "not changed by the key ECO"
