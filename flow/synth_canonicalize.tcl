# Register array mapping

# Map every register array to flip-flops before synthesis can join its words, so that each flop keeps the
# name of its RTL element
memory_collect
memory_map
opt_clean
