# Register arrays to flip-flops

# Map each register array to flip-flops word by word before synthesis.
# Left as memories, small arrays indexed by constants have adjacent words
# merged into one wide word (the bank's count[0] and count[1] become a
# 6-bit count[0]), and their flip-flops then carry the names of other
# elements, which no longer pair with the registers of the RTL.
memory_collect
memory_map
