# ECO 1 and ECO 2 on the routed A0 database
[frozen]
start = "build/rxe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the continuation stall and then the completion priority are patched into the routed A0 layout, whose placed cells, pins and clock tree stay"

[[goal]]
figure = "cells_added"
max = 600

[[goal]]
figure = "cells_moved"
max = 2815
