# ==========================================================================
# winterset-133.toml  Sign-off of the 133 MHz grade of the winterset level
# ==========================================================================

include = ["signoff/winterset.limits.toml", "signoff/winterset.common.toml"]
design  = "design-133.json"
patience = 3

# A copy of the build can be judged with -D results=FOLDER
[vars]
results = "build/winterset"

[files]
synth = "$results/synth.v"
def   = "$results/final.def"
gds   = "$results/final.gds"

# Modes, at the 133 MHz grade's core period of 7.5 ns, which also bounds
# every crossing (constraints/func.sdc)
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PERIOD_NS = "7.5" }

# The 133 MHz grade: the locked limits allow core_clk periods up to 8.0 ns,
# and this grade holds the first clock's period to 7.5 ns. design-133.json
# times the bench, the power workload included, at 7.5 ns.
[[goal]]
figure = "period_ns"
max = 7.5

# Power on the sustained workload: the energy a segment of the 8.0 ns
# target, 190.0 mW x 8.0 / 7.5
[[goal]]
figure = "power_mw"
max = 202.7
