# The layout tool's netlist update pairs registers, blocks and ports by name, proves which nets
# still carry the same signals, and keeps the cells and wires that serve them.
puts "eco: [update_netlist $::eco_target] nets with other pins"
