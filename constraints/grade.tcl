# SPEED GRADE
# Core clock period in ps. The 1.3 GHz grade is 769 and the 1.2 GHz grade
# 833. MXU_CORE_PERIOD times one run at another grade.
set core_period 769
if {[info exists ::env(MXU_CORE_PERIOD)]} {
    set core_period $::env(MXU_CORE_PERIOD)
}

# A period given in ns, or not as a whole number of ps, stops the run.
if {![string is integer -strict $core_period] || $core_period < 500 || $core_period > 2000} {
    error "core period $core_period is not a whole number of ps from 500 to 2000"
}

# BROADCAST BUDGETS
# Every T0 input arrives by 60% of the period after the launching edge. A
# launch register, its strip and the channels to the first tile take 200 ps,
# and the three feedthroughs to the fourth tile share the rest (87 ps each
# at 769 ps, 100 ps at 833 ps). The top's launch paths of release 1.5 met
# a share of 215 ps with 43.9 ps to spare.
set t0_arrival [expr {round(0.6 * $core_period)}]
set launch_to_tile 200
set feedthrough [expr {($t0_arrival - $launch_to_tile) / 3}]
