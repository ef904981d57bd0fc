include = ["signoff/tracklet_trigger_eco1.limits.toml", "signoff/tracklet_trigger.shared.toml", "signoff/tracklet_trigger_eco1.except.toml"]
design = "designs/tracklet_trigger_eco1.json"
patience = 4

# the patched RTL is the design, and the patched synthesis, whose cones the ECO copies, the equivalence reference
[files]
synth = "build/tracklet_trigger_eco1/synth/1_synth.v"
odb = "build/tracklet_trigger_eco1/6_final.odb"
gds = "build/tracklet_trigger_eco1/6_final.gds"

# release 1.1's repaired routed top without fill, the ECO's start
[frozen]
start = "build/tracklet_trigger/6_4_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# bounds from the synthesized difference, set before the ECO ran: 345 cells copied from the patched synthesis (305
# gates, 256 of them the count selects' mux2 cells, and 40 registers), 346 pins of the start rewired onto them and 3
# frozen gates left unread. The repair rounds' buffers, resized cells and diodes get 30% on top of the copied cells;
# a removed cell is an unread gate or a repair buffer or diode of the start that fed only rewired pins, so fewer than
# the two together; a moved cell is one of the start's that a repair round resized next to the change, at most one
# for each rewired pin; rerouted nets are at most twice the cells added and removed
[[goal]]
figure = "cells_added"
max = 449

[[goal]]
figure = "cells_removed"
max = 349

[[goal]]
figure = "cells_moved"
max = 346

[[goal]]
figure = "nets_rerouted"
max = 1388
