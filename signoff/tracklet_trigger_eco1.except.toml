# written by flow/eco1/frozen_except.py from the DEFs of the ECO's start and of the ECO'd top
# 104 cells removed (27 of them antenna diodes, not listed), 49 resized, 23 of them moved (the 26 resized in place not listed)
[frozen]
reason = "removed (77): the repair buffers and gates of the start that fed only the pins rewired onto the patched cones, swept once nothing read them; moved (23): cells of the start that the timing and antenna rounds sized up on the paths through the new cells and that the legalization moved next to their place; every other cell of the start is locked through the rounds, and make stops when a rebuilt ECO changes other cells"
except = [
  "place5043",
  "place5044",
  "place5045",
  "place5046",
  "place5047",
  "place5048",
  "place5049",
  "place5050",
  "place5051",
  "place5052",
  "place5053",
  "place5054",
  "place5055",
  "place5056",
  "place5057",
  "place5058",
  "place5059",
  "place5060",
  "place5061",
  "place5062",
  "place5063",
  "place5064",
  "place5065",
  "place5066",
  "place5067",
  "place5068",
  "place5069",
  "place5070",
  "place5071",
  "place5072",
  "place5073",
  "place5074",
  "place5075",
  "place5076",
  "place5077",
  "place5078",
  "place5079",
  "place5080",
  "place5081",
  "place5082",
  "place5083",
  "place5084",
  "place5085",
  "place5086",
  "place5087",
  "place5088",
  "place5089",
  "place5090",
  "place5091",
  "place5092",
  "place5093",
  "place5094",
  "place5095",
  "place5096",
  "place5097",
  "place5098",
  "place5099",
  "place5100",
  "place5101",
  "place5102",
  "place5103",
  "place5104",
  "place5105",
  "place5106",
  "u_ahb_bridge/place4372",
  "u_boundary_merge/inner_total[13]$_DFF_P_",
  "u_boundary_merge/inner_total[19]$_DFF_P_",
  "u_boundary_merge/inner_total[1]$_DFF_P_",
  "u_boundary_merge/inner_total[9]$_DFF_P_",
  "u_control_registers/_1800_",
  "u_control_registers/_1801_",
  "u_control_registers/_2623_",
  "u_control_registers/_2654_",
  "u_control_registers/_2675_",
  "u_control_registers/_2676_",
  "u_control_registers/_2680_",
  "u_control_registers/_2681_",
  "u_control_registers/_2682_",
  "u_control_registers/place4389",
  "u_control_registers/place4518",
  "u_control_registers/wire9031",
  "u_frame_input/load_slew9457",
  "u_multiplicity/multiplicity[10]$_DFF_P_",
  "u_multiplicity/multiplicity[11]$_DFF_P_",
  "u_multiplicity/multiplicity[13]$_DFF_P_",
  "u_multiplicity/multiplicity[16]$_DFF_P_",
  "u_multiplicity/multiplicity[29]$_DFF_P_",
  "u_multiplicity/multiplicity[8]$_DFF_P_",
  "u_multiplicity/multiplicity[9]$_DFF_P_",
  "u_trigger0/_1382_",
  "u_trigger1/_1381_",
  "u_trigger2/place4308",
  "u_trigger5/_1339_",
  "u_trigger5/_1382_",
  "wire9194",
  "wire9195",
  "wire9196",
  "wire9197",
  "wire9198",
  "wire9199",
]
