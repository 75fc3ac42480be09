# Evening-out of the built clock trees, sourced by the tree stage
# repair_clock_tree is laypnr's own: it evens out the standing trees round by round and keeps a round clock by
# clock only where skew and slack gain. The tree builder balances each gated branch as one sink; this pass
# sees the branches' own sinks, with the macros' gates already hung on the tree.

proc even_clock_trees {skew rounds} {
  repair_clock_tree -max_skew $skew -rounds $rounds -more_rounds
}
