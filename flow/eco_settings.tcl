# ECO settings

# new sinks that one clock leaf may take
set eco_leaf_sinks 4
