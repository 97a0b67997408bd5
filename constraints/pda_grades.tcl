# Core clock period of each speed grade, in ps: the one place where the grades'
# constraints differ. A mode file names its grade. The flow, which names none,
# closes each level's layout at one grade, and the sign-off configurations of
# both grades judge that layout: the tile at the 1.1 GHz grade (1g1, 909 ps),
# where the 1.0 GHz grade has 91 ps more on every setup path and the same hold,
# and the top at the 1.0 GHz grade (1g0), whose layout for 909 ps is not closed.
# The SDC that sources this file names its level in grade_level.
set core_periods [dict create 1g0 1000 1g1 909]
set flow_grades [dict create tile 1g1 top 1g0]
if {![info exists grade]} { set grade [dict get $flow_grades $grade_level] }
set grade_period [dict get $core_periods $grade]
