# register arrays and ROMs to flip-flops and logic, word by word
# Left to synthesis, memory_share and opt_mem_widen merge the constant-address write ports of a delay line into wide
# words, whose flops then bear the names of other words, and memory_dff moves the register in front of a ROM to its
# output. Mapping every array before synthesis keeps each flop under its RTL name and in its RTL place.
memory_collect
memory_map
