# Bad input for the hand-off check: a command that the check does not compare, appended to a handed-off file,
# which it must refuse rather than pass over (make handoff-check-fails).
set_input_transition 20 [get_ports {rst_n}]
