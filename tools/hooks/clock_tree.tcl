# laypnr's tree builder spends skew on slack unless -max_skew bounds it, and the
# port registers must stay within 30 ps of the mean arrival. -no_gate_clones
# keeps the synthesized clock gates as they are.
lappend clock_tree_options -max_skew 25 -no_gate_clones
