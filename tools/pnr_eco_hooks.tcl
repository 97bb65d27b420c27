# Repair on a routed layout otherwise sizes every cell again, also on paths that met, which would turn a small
# patch into a change of most of the bank.
set eco_repair_options {-few_cells}
