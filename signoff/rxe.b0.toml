# ECO 1 and ECO 2 on the routed A0 database
# the placement of the start's cells is bounded by the ECO limits (cells moved), since the ECOs remove the gates
# that their patches leave without loads
[frozen]
start = "build/rxe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_alloc.stall_count*", "u_alloc.stall_late*", "u_alloc.parked*", "u_alloc.refill_late*", "u_alloc.refill_seen*", "u_alloc.header_hold*",
  "u_compl.pending_count*", "g_wr[0].u_wr_master.cmp_run*", "g_wr[1].u_wr_master.cmp_run*"
]
reason = "the continuation stall and then the completion priority are patched into the routed A0 layout, whose pins and clock tree stay; the new flops join their units' clock leaves"

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 2815
