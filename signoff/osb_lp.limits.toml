include = "signoff/osb.limits.toml"

# POWER
# The block's limits at 1.1 GHz, with the register files clocked only on their accesses. The
# workload's power is held at 76 mW, against 92.1 mW with the register files' clocks ungated.
[[goal]]
figure = "power_mw"
max = 76.0
