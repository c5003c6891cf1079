# Metal-only ECO: the changed nets routed among held wires

source [file join [file dirname [info script]] setup.tcl]

# Read the held copy
# Every net but the changed ones is special wiring in this copy, so the router takes its metal as fixed and
# cannot move it. Routed in the base's own database, the router moved other nets to make way, up to M7.
set build_dir [file normalize [flow_env ECO_BUILD]]
set report_dir [stage_dir [flow_env STAGE layout]]
read_abstracts
read_lef [file normalize [flow_env PORT_VIEWS build/vcarb_port/views]]/vcarb_port.lef
read_def $report_dir/held.def
set_thread_count [flow_env ECO_THREADS $route_threads]

# Route the changed nets below the held layers
set_routing_layers -signal [flow_env ECO_LAYERS M2-M4]
global_route
detailed_route -or_seed 1
set router_violations [flow_open_wire_loops [detailed_route_num_drvs]]
write_def $report_dir/routed.def
set channel [open $report_dir/scratch.txt w]
puts $channel "router_violations $router_violations"
close $channel
puts "flow: changed nets routed among the held wires, $router_violations router violations"
