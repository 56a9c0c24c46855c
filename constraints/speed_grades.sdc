# SPEED GRADES
# SPEED_GRADE names the grade for every reader of these constraints: the
# flow exports it, and each sign-off configuration sets it for its modes.
# The crossing and reset-input bound is one core period at most, and at
# 1.41 GHz it is rounded down to the specification's 0.709 ns limit.
switch -- $::env(SPEED_GRADE) {
    1410 {
        set core_period 709.2
        set crossing_bound 700
    }
    1600 {
        set core_period 625
        set crossing_bound 625
    }
    default {
        error "speed_grades.sdc: no speed grade $::env(SPEED_GRADE)"
    }
}
set cfg_period [expr {2 * $core_period}]
set cap_period $core_period
