# Router's own breakdown of the top's failing paths by cause (logic, wire,
# skew), after the trial global route
report_failing_paths -format tsv -file $::env(REPORTS)/9_failing_paths_routed.tsv
