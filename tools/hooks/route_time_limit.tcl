# Ends the detailed route after route_seconds of wall time, with whatever violations are left
lappend route_options -droute_time_limit $route_seconds
