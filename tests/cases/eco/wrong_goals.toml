# ECO goals that the patch does not set: one cell too few added, the router's allowance missing
[frozen]
except = ["_30024_", "_56818_", "_56819_", "_56820_", "_56821_", "_56822_", "_56823_", "_56824_", "_56825_", "_56826_", "_56827_", "_56828_"]

[[goal]]
figure = "cells_added"
max = 16

[[goal]]
figure = "cells_removed"
max = 12

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 49
