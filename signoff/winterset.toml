# ==========================================================================
# winterset.toml  Sign-off configuration of the winterset level
# ==========================================================================

include = ["signoff/winterset.limits.toml", "signoff/winterset.common.toml"]
design  = "design.json"
patience = 3

# A copy of the build can be judged with -D results=FOLDER
[vars]
results = "build/winterset"

[files]
synth = "$results/synth.v"
def   = "$results/final.def"
gds   = "$results/final.gds"

# Modes, at the specification's core period of 8.0 ns, which also bounds
# every crossing (constraints/func.sdc)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "8.0" }

# Power on the sustained workload, release 1.1's target at 8.0 ns
[[goal]]
figure = "power_mw"
max = 190.0
