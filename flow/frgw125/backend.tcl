# CLOCK SIZING
# A leaf whose registers launch a path within 0.4 ns of failing keeps its
# size, about 0.05 ns on such a path (sg13g2_buf_8 against sg13g2_buf_4 on
# 37 fF).
set leaf_keep_slack 0.4

# SKEW SCHEDULE
# The trim brings clk_pe's registers within 0.4 ns of its latest, not
# 0.5 ns. On the first routed layout of the grade (run 160) the repair
# rounds after the trim moved clk_pe's earliest registers 0.13 ns earlier
# again, to a skew of 0.631 ns. clk_core keeps 0.5 ns: there the trim
# already put 246 buffers (1.65 mW) under a few late registers.
set trim_windows {clk_pe 0.4}

# ECO
# A scheduled branch more than 0.12 ns after its plan gives back its own
# stages. In run 160 a host_request branch kept the two stages that the
# tree stage had given it, while routing made its leaf 0.27 ns slower, and
# it arrived at 2.892 ns against 2.35. The window is wider than the early
# one (0.08 ns), so that a branch that gives back a stage of up to 0.2 ns
# does not come out early and take it again in the next round.
set regroup_late_window 0.12

# A clock gate whose registers end after 2.48 ns moves one net up its tree
# in the ECO. Each deadline entry's field gate clocks 50 registers spread
# over 1.3 mm of the south half, and routing made those subtrees 0.45 to
# 0.6 ns later than the tree stage had estimated them, against about
# 0.2 ns for the rest of clk_core: after the ECO of run 163 the subtrees of
# entries 9 and 14 ended at 2.745 and 2.762 ns, over the 2.7 ns cap, and
# with entries 0 and 15 at 2.62 to 2.63 ns they set clk_core's skew outside
# the groups at 0.848 ns. The domain's earliest free registers lie at
# 1.91 ns, so a register after 2.51 ns breaks the 0.6 ns skew bound; the
# target keeps 0.03 ns of that for the reroutes.
set late_branch_target 2.48
