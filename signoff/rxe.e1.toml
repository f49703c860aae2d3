# ECO 1 on the routed A0 database
# the placement of the start's cells is bounded by the ECO limits (cells moved), since the ECO removes the gates
# that its patch leaves without loads
[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = [
  "u_alloc.stall_count*", "u_alloc.stall_late*", "u_alloc.parked*", "u_alloc.refill_late*", "u_alloc.refill_seen*", "u_alloc.header_hold*"
]
reason = "the continuation stall is patched into the routed A0 layout, whose pins and clock tree stay; its new flops join the allocator's clock leaves"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1414
