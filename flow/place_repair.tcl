# setup repair at placement
# With two corners loaded the slow one binds, so this repairs SS setup. Hold waits for the tree.
repair_timing -setup -repair_tns 20 -skip_last_gasp -verbose
