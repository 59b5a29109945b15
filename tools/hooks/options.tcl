# Options that only the place-and-route tool takes

# Bound the tree's skew, which the tree builder otherwise spends on timing.
proc tree_options {max_skew} {
    list -max_skew $max_skew
}

# Pad only the ends that miss hold, not those that meet it narrowly.
proc hold_eco_options {} {
    list -hold_missed_only
}
