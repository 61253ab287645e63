include = ["signoff/alkaid_cdr.limits.toml", "signoff/alkaid_cdr.common.toml"]
design = "design.json"

# Activity comes from the sustained run, 6,000 words of channel traffic at 720
# to 1,000 ppm in all eight lanes.
[power]
workload = "test=sustained"
