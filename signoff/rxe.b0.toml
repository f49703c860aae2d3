# ECO 2 on the routed E1 database, judged against its own base; ECO 1 is judged in E1's run
# the placement of the start's cells is bounded by the ECO limits (cells moved), since the ECO removes the gates
# that its patch leaves without loads
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_compl.pending_count*", "g_wr[0].u_wr_master.cmp_run*", "g_wr[1].u_wr_master.cmp_run*"
]
reason = "the completion priority is patched into the routed E1 layout, whose pins and clock tree stay; its new flops join their units' clock leaves"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1417
