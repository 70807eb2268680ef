# Layout tool options, sourced at the end of flow/settings.tcl in every stage that the tool runs

# The tree builder spends skew on data paths unless it is bounded, and its slew aim is that of the
# constraints.
lappend tree_options -max_skew $clock_max_skew -max_slew $clock_max_slew

# Estimates foretell OpenRCX from the kit's extraction rules. On layer values alone the global-route estimate
# put the median net 9% above OpenRCX, with 54% of the nets within 10%.
lappend after_layer_rc [list set_extraction_rules_file $rcx_rules]
