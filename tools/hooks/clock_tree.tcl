# laypnr's tree builder spends skew on slack unless -max_skew bounds it, and
# sign-off holds the port registers to 55 ps of the mean arrival. -no_gate_clones
# keeps the synthesized clock gates as they are.
lappend clock_tree_options -max_skew 25 -no_gate_clones
