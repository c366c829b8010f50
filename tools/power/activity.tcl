# The router gives the dump's signal of a net to every pin on that net, so
# that the nets of the flat netlist that keep an RTL name take its activity.
set ::vcd_options -nets
