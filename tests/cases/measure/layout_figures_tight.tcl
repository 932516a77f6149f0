# partition sized for 50% utilization and no SLVT cell allowed, neither of which the routed design meets
set partition_utilization_target 50.0
set slvt_limit 0.0
