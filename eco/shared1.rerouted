# Signal nets that the detailed router rerouted in round shared1 although no cell of theirs was
# touched: it ripped them up beside the new buffers' wires. Listed after reading the DEF difference.
_022506_
net2215
