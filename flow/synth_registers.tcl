# Registers as written

# Map every inferred memory to one register per word, under the RTL's names.
# The memory passes of synthesis would otherwise fold an address register into a
# read port or widen the words, and the netlist's registers would no longer pair
# with the RTL's.
memory_collect
memory_map

# Keep state registers in their own encoding
setattr -set fsm_encoding {"none"} {t:$*dff*} {%co:+[Q]} w:* %i

# Keep equal flip-flops apart. Copies that the RTL holds on purpose, per lane or
# as a field repeated in a payload, would otherwise merge into one.
setattr -set keep 1 {t:$*dff*}
