# The top's workload run, which judges requirement 8 with its error-free
# check, on the RTL and both netlists. The rest is the top's sign-off
# configuration, from the file that both include. The name must differ from
# the top's, because a pending row under which nothing fails fails the run
# of its name.
include = ["signoff/alkaid_cdr.limits.toml", "signoff/alkaid_cdr.common.toml"]
design = "designs/alkaid_cdr_lock.json"

# activity for power and IR drop
[power]
workload = "test=workload"
