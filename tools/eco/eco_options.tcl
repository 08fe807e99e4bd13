# routing of a metal-only change: antenna violations are cured with metal bridges alone, since a
# diode would be a new cell
proc route_metal_only {drc_report bottom top} {
    detailed_route -output_drc $drc_report -bridge_antennas -bottom_routing_layer $bottom -top_routing_layer $top
}
