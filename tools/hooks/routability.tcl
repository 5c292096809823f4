# Forecasts the detailed route of the placed design on a copy, and writes its crowded places to routability_report
set routability_ok [check_routability -allow_congestion -report_file $routability_report]
