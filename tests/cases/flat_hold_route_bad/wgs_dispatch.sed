# Bad input for the flat timing's check of dispatch's hold budget: a copy of dispatch's constraints whose
# shortest route from the cluster pins is longer than the top's layout gives (11 ps at FF in release 1.1), which
# the script must fail (make flat-hold-route-fails).
s/^set south_hold_route \[dict get {.*} \$role\]$/set south_hold_route [dict get {slow 60 typical 45 fast 30} $role]/
