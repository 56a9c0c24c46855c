include = ["signoff/guanabana_dpd_1600.limits.toml", "signoff/guanabana_dpd_common.toml"]
design = "designs/guanabana_dpd_1600.json"

# MODES
# The constraints take the grade's periods and bounds from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "1600" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SPEED_GRADE = "1600" }

[files]
synth = "build/guanabana_dpd_1600/synth.v"
def = "build/guanabana_dpd_1600/6_final.def"
gds = "build/guanabana_dpd_1600/6_final.gds"
