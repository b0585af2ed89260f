# register arrays
# Register arrays are mapped to flops here. Left to synthesis, memory sharing widens an array into a
# single word named after its first element, and its flops can then not be paired with the RTL.
yosys proc
memory_collect
memory_map
