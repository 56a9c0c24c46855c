include = ["signoff/guanabana_dpd.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "design.json"

# MODES
# The constraints take the grade's periods and bounds from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1410" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1410" }

[files]
synth = "build/guanabana_dpd/synth.v"
def = "build/guanabana_dpd/6_final.def"
gds = "build/guanabana_dpd/6_final.gds"
