# ECO 1 on the routed A0 database
[frozen]
start = "build/rxe/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the continuation stall is patched into the routed A0 layout, whose placed cells, pins and clock tree stay"

[[goal]]
figure = "cells_added"
max = 300

[[goal]]
figure = "cells_moved"
max = 1407
