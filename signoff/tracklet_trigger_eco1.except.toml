# written by flow/eco1/frozen_except.py from the DEFs of the ECO's start and of the ECO'd top
# 104 cells removed, 0 resized, 0 moved
[frozen]
reason = "the repair buffers, antenna diodes and gates of the start that fed only the pins rewired onto the patched cones, swept once nothing read them; the repair rounds hold every other cell of the start, and make stops when a rebuilt ECO changes other cells"
except = [
  "ANTENNA_2408",
  "ANTENNA_2409",
  "ANTENNA_2742",
  "ANTENNA_2743",
  "ANTENNA_2744",
  "ANTENNA_3781",
  "ANTENNA_3782",
  "ANTENNA_3783",
  "ANTENNA_626",
  "ANTENNA_627",
  "ANTENNA_628",
  "ANTENNA_6730",
  "ANTENNA_6748",
  "ANTENNA_6749",
  "ANTENNA_6750",
  "ANTENNA_6751",
  "ANTENNA_6764",
  "ANTENNA_6765",
  "ANTENNA_6766",
  "ANTENNA_6767",
  "ANTENNA_6768",
  "ANTENNA_7028",
  "ANTENNA_7029",
  "ANTENNA_7030",
  "ANTENNA_7031",
  "eco_diode_43",
  "eco_diode_44",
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
  "u_control_registers/_2675_",
  "u_control_registers/_2676_",
  "u_control_registers/_2682_",
  "u_control_registers/place4389",
  "u_control_registers/place4518",
  "u_control_registers/wire9031",
  "wire9194",
  "wire9195",
  "wire9196",
  "wire9197",
  "wire9198",
  "wire9199",
]
