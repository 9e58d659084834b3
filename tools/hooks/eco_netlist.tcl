# Take the patched netlist onto the routed layout: the router's own command keeps
# every cell and wire that still serves and places the new cells nearby
set ::eco_nets_changed [update_netlist -top $::level $::env(ECO_SCAN_NETLIST)]
