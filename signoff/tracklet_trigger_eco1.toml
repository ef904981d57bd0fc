include = ["signoff/tracklet_trigger_eco1.limits.toml", "signoff/tracklet_trigger.shared.toml"]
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
