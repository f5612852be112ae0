# CLOCK SIZING
# A leaf whose registers launch a path within 0.4 ns of failing keeps its
# size, about 0.05 ns on such a path (sg13g2_buf_8 against sg13g2_buf_4 on
# 37 fF).
set leaf_keep_slack 0.4
