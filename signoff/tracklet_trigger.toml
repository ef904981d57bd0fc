include = ["signoff/tracklet_trigger.limits.toml", "signoff/tracklet_trigger.shared.toml"]
design = "designs/tracklet_trigger.json"
# the assembled top with four partitions and eight SRAMs needs more than the stock time-outs
patience = 4

[files]
synth = "build/tracklet_trigger/synth/1_synth.v"
odb = "build/tracklet_trigger/6_final.odb"
gds = "build/tracklet_trigger/6_final.gds"

