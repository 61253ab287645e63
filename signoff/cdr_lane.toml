include = ["signoff/cdr_lane.limits.toml", "signoff/cdr_lane.common.toml"]
design = "designs/cdr_lane.json"

# activity for power and IR drop: the sustained run, 12,000 words of the
# +1,000 ppm channel through the active lane
[power]
workload = "test=sustained"
