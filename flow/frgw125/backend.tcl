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
