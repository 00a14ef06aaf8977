# After detailed routing

# Route again while violations are left. The router ends a call early when it
# judges that the route will not close, and another call that starts from the
# wires already laid often closes it. Each round draws a new seed, because a
# call with the same seed can end where the last one did.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -droute_end_iter 64 -verbose 1]
set left [detailed_route_num_drvs]
for { set round 1 } { $left > 0 && $round <= 4 } { incr round } {
  puts "Routing again with seed $round: $left violations left"
  detailed_route {*}$route_args -or_seed $round
  set left [detailed_route_num_drvs]
}
puts "Detailed routing left $left violations"

write_def $::env(RESULTS_DIR)/5_2_route.def
