# SPEED GRADE
# Core clock period in ps. The 1.3 GHz grade is 769 and the 1.2 GHz grade
# 833. MXU_CORE_PERIOD times one run at another grade.
set core_period 769
if {[info exists ::env(MXU_CORE_PERIOD)]} {
    set core_period $::env(MXU_CORE_PERIOD)
}

# BROADCAST BUDGETS
# Every T0 input arrives by 60% of the period after the launching edge. A
# launch register, its strip and the channels to the first tile take 215 ps,
# and the three feedthroughs to the fourth tile share the rest (82 ps each
# at 769 ps, 95 ps at 833 ps).
set t0_arrival [expr {round(0.6 * $core_period)}]
set launch_to_tile 215
set feedthrough [expr {($t0_arrival - $launch_to_tile) / 3}]
