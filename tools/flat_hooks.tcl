# The timer's delay model for the flat timing and for each partition timed alone beside it.
#   signoff  the sign-off timer's model: each arc's delay from its tables alone. laypnr adds by default a delay
#            where it reckons that inputs of a gate switch together (set_joint_inputs 1), and the sign-off's
#            OpenSTA has no such term. laypnr applies it to the bank's winner tree when four bank copies are
#            linked with scan_en held by case analysis, and not to the same gates in the bank alone or in up to
#            three copies, so only with it off do the copies and the bank alone time alike.
#   joint    laypnr's default, with that term, which the flat timing must meet as well.
proc delay_model {name} {
    switch -- $name {
        signoff { set_joint_inputs 0 }
        joint { set_joint_inputs 1 }
        default { error "no delay model $name" }
    }
}
