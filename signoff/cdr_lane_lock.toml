# The tile's runs that judge requirement 8 (lock, workload, jitter0 and
# relock) with their error-free checks, and the four lock-range runs (slip_*),
# on the RTL and both netlists. The rest is the tile's sign-off
# configuration, from the file that both include.
# The name must differ from the tile's, because a pending row under which
# nothing fails fails the run of its name.
include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane_lock.json"

# activity for power and IR drop
[power]
workload = "test=workload"
