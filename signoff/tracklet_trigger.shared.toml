# both abstracts are read as the flow's run-time copies, which carry the antenna areas: a gate area on every SRAM input,
# and the areas of the cells behind each pin of the partition
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tracklet_trigger/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "quadrant_matcher"
lef = "build/tracklet_trigger/views/quadrant_matcher.lef"
gds = "build/quadrant_matcher/6_final.gds"
lib = { slow = "build/quadrant_matcher/views/quadrant_matcher_ss.lib", typical = "build/quadrant_matcher/views/quadrant_matcher_tt.lib", fast = "build/quadrant_matcher/views/quadrant_matcher_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/tracklet_trigger.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracklet_trigger.shift.sdc"]

# every other port: driver and load
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]

# functional ports keep their budgets while the chains shift
[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "trig_*"
modes = ["shift"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# the SRAM view limits these inputs to 0.04 ns, the edge of its own tables, which no cell meets
[[timing.macro_pin]]
name = ["u_map_sram*/u_sram/addr0*", "u_map_sram*/u_sram/addr1*", "u_map_sram*/u_sram/wmask0*"]
reason = "the SRAM view sets 0.04 ns on its address and mask pins, the last point of its tables, which no kit cell can drive; they are held to the design's 1.0 ns limit of the SDC"

# AHB-Lite inputs that the interface ignores (Interface, AHB-Lite port)
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the slave ignores burst, protection and lock as the interface states, and starts a transfer on HTRANS[1] alone, so SEQ is taken as NONSEQ and BUSY as IDLE"

# crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.request_toggle", "u_ahb_bridge.acknowledge_toggle"]
stages = 3
reason = "request and acknowledge toggles of the bridge, each through a two-flop synchronizer and one more flop, so a reset level always arrives a cycle before a toggle it caused"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.request_address", "u_ahb_bridge.request_size", "u_ahb_bridge.request_write", "u_ahb_bridge.request_wdata"]
reason = "the fabric holds the transfer stable from before the request toggle until the acknowledge returns, and the core reads it only on a request seen through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.core_held_data", "u_ahb_bridge.core_held_error"]
to = ["u_ahb_bridge.ahb_hrdata", "u_ahb_bridge.held_error"]
reason = "the core holds read data and error from before the acknowledge toggle until the next request, and the fabric answers with them only once the acknowledge is seen through its synchronizer"

# reset levels and asynchronous resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.meta", "u_core_reset_sync.held", "u_core_reset_level.meta"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and released through the reset synchronizer, and its level is sampled by a two-flop synchronizer for the synchronous clears"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_ahb_bridge.u_fabric_active_sync.meta"]
modes = ["func"]
reason = "the fabric reset level reaches the core through a two-flop synchronizer and clears the core end of the bridge synchronously"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_level.q"]
to = ["u_ahb_bridge.u_core_active_sync.meta"]
modes = ["func"]
reason = "the synchronized core reset level reaches the fabric through a two-flop synchronizer and answers transfers with ERROR while the core is in reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "test_mode takes the core reset pin around its synchronizer, so shifting through the synchronizer flops resets nothing; the pin is held inactive while the chains shift"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in[16]", "scan_in[17]", "scan_in[18]", "scan_in[19]", "scan_in[20]", "scan_in[21]", "scan_in[22]", "scan_in[23]", "scan_in[24]",
  "scan_out[16]", "scan_out[17]", "scan_out[18]", "scan_out[19]", "scan_out[20]", "scan_out[21]", "scan_out[22]", "scan_out[23]", "scan_out[24]"]
stage = "layout"
reason = "the top's own chains are stitched after global placement, replacing the RTL's tied scan outputs"

# power
# the block's met5 straps continue into the chip's grid at the block edges, so each supply is fed at both ends of every
# met5 strap (points taken from the grid of the power stage)
[power]
sources.VDD = [
  ["met5", 11.12, 2132.48],
  ["met5", 1347.40, 2132.48],
  ["met5", 11.12, 2105.28],
  ["met5", 1347.40, 2105.28],
  ["met5", 11.12, 2078.08],
  ["met5", 1347.40, 2078.08],
  ["met5", 11.12, 2050.88],
  ["met5", 1347.40, 2050.88],
  ["met5", 11.12, 2023.68],
  ["met5", 1347.40, 2023.68],
  ["met5", 11.12, 1996.48],
  ["met5", 1347.40, 1996.48],
  ["met5", 11.12, 1969.28],
  ["met5", 1347.40, 1969.28],
  ["met5", 11.12, 1942.08],
  ["met5", 1347.40, 1942.08],
  ["met5", 11.12, 1914.88],
  ["met5", 1347.40, 1914.88],
  ["met5", 11.12, 1887.68],
  ["met5", 1347.40, 1887.68],
  ["met5", 11.12, 1860.48],
  ["met5", 1347.40, 1860.48],
  ["met5", 11.12, 1833.28],
  ["met5", 1347.40, 1833.28],
  ["met5", 11.12, 1806.08],
  ["met5", 1347.40, 1806.08],
  ["met5", 11.12, 1778.88],
  ["met5", 1347.40, 1778.88],
  ["met5", 11.12, 1751.68],
  ["met5", 1347.40, 1751.68],
  ["met5", 11.12, 1724.48],
  ["met5", 1347.40, 1724.48],
  ["met5", 11.12, 1697.28],
  ["met5", 1347.40, 1697.28],
  ["met5", 11.12, 1670.08],
  ["met5", 1347.40, 1670.08],
  ["met5", 11.12, 1642.88],
  ["met5", 1347.40, 1642.88],
  ["met5", 11.12, 1615.68],
  ["met5", 1347.40, 1615.68],
  ["met5", 11.12, 1588.48],
  ["met5", 1347.40, 1588.48],
  ["met5", 11.12, 1561.28],
  ["met5", 1347.40, 1561.28],
  ["met5", 11.12, 1534.08],
  ["met5", 1347.40, 1534.08],
  ["met5", 11.12, 1506.88],
  ["met5", 1347.40, 1506.88],
  ["met5", 11.12, 1479.68],
  ["met5", 1347.40, 1479.68],
  ["met5", 11.12, 1452.48],
  ["met5", 1347.40, 1452.48],
  ["met5", 11.12, 1425.28],
  ["met5", 1347.40, 1425.28],
  ["met5", 11.12, 1398.08],
  ["met5", 1347.40, 1398.08],
  ["met5", 11.12, 1370.88],
  ["met5", 1347.40, 1370.88],
  ["met5", 11.12, 1343.68],
  ["met5", 1347.40, 1343.68],
  ["met5", 11.12, 1316.48],
  ["met5", 1347.40, 1316.48],
  ["met5", 11.12, 1289.28],
  ["met5", 2238.74, 1289.28],
  ["met5", 11.12, 1262.08],
  ["met5", 2238.74, 1262.08],
  ["met5", 11.12, 1234.88],
  ["met5", 2238.74, 1234.88],
  ["met5", 11.12, 1207.68],
  ["met5", 2238.74, 1207.68],
  ["met5", 11.12, 1180.48],
  ["met5", 2238.74, 1180.48],
  ["met5", 11.12, 1153.28],
  ["met5", 2238.74, 1153.28],
  ["met5", 11.12, 1126.08],
  ["met5", 2238.74, 1126.08],
  ["met5", 11.12, 1098.88],
  ["met5", 2238.74, 1098.88],
  ["met5", 11.12, 1071.68],
  ["met5", 2238.74, 1071.68],
  ["met5", 11.12, 1044.48],
  ["met5", 2238.74, 1044.48],
  ["met5", 11.12, 1017.28],
  ["met5", 2238.74, 1017.28],
  ["met5", 11.12, 990.08],
  ["met5", 2238.74, 990.08],
  ["met5", 11.12, 962.88],
  ["met5", 2238.74, 962.88],
  ["met5", 11.12, 935.68],
  ["met5", 2238.74, 935.68],
  ["met5", 11.12, 908.48],
  ["met5", 2238.74, 908.48],
  ["met5", 11.12, 881.28],
  ["met5", 2238.74, 881.28],
  ["met5", 11.12, 854.08],
  ["met5", 2238.74, 854.08],
  ["met5", 11.12, 826.88],
  ["met5", 2238.74, 826.88],
  ["met5", 11.12, 799.68],
  ["met5", 2238.74, 799.68],
  ["met5", 11.12, 772.48],
  ["met5", 2238.74, 772.48],
  ["met5", 11.12, 745.28],
  ["met5", 2238.74, 745.28],
  ["met5", 11.12, 718.08],
  ["met5", 2238.74, 718.08],
  ["met5", 11.12, 690.88],
  ["met5", 2238.74, 690.88],
  ["met5", 11.12, 663.68],
  ["met5", 2238.74, 663.68],
  ["met5", 11.12, 636.48],
  ["met5", 2238.74, 636.48],
  ["met5", 11.12, 609.28],
  ["met5", 2238.74, 609.28],
  ["met5", 11.12, 582.08],
  ["met5", 2238.74, 582.08],
  ["met5", 11.12, 554.88],
  ["met5", 2238.74, 554.88],
  ["met5", 11.12, 527.68],
  ["met5", 2238.74, 527.68],
  ["met5", 11.12, 500.48],
  ["met5", 2238.74, 500.48],
  ["met5", 11.12, 473.28],
  ["met5", 2238.74, 473.28],
  ["met5", 11.12, 446.08],
  ["met5", 2238.74, 446.08],
  ["met5", 11.12, 418.88],
  ["met5", 2238.74, 418.88],
  ["met5", 11.12, 391.68],
  ["met5", 2238.74, 391.68],
  ["met5", 11.12, 364.48],
  ["met5", 2238.74, 364.48],
  ["met5", 11.12, 337.28],
  ["met5", 2238.74, 337.28],
  ["met5", 11.12, 310.08],
  ["met5", 2238.74, 310.08],
  ["met5", 11.12, 282.88],
  ["met5", 2238.74, 282.88],
  ["met5", 11.12, 255.68],
  ["met5", 2238.74, 255.68],
  ["met5", 11.12, 228.48],
  ["met5", 2238.74, 228.48],
  ["met5", 11.12, 201.28],
  ["met5", 2238.74, 201.28],
  ["met5", 11.12, 174.08],
  ["met5", 2238.74, 174.08],
  ["met5", 11.12, 146.88],
  ["met5", 2238.74, 146.88],
  ["met5", 11.12, 119.68],
  ["met5", 2238.74, 119.68],
  ["met5", 11.12, 92.48],
  ["met5", 2238.74, 92.48],
  ["met5", 11.12, 65.28],
  ["met5", 2238.74, 65.28],
  ["met5", 11.12, 38.08],
  ["met5", 2238.74, 38.08]
]
sources.VSS = [
  ["met5", 11.12, 2146.08],
  ["met5", 1347.40, 2146.08],
  ["met5", 11.12, 2118.88],
  ["met5", 1347.40, 2118.88],
  ["met5", 11.12, 2091.68],
  ["met5", 1347.40, 2091.68],
  ["met5", 11.12, 2064.48],
  ["met5", 1347.40, 2064.48],
  ["met5", 11.12, 2037.28],
  ["met5", 1347.40, 2037.28],
  ["met5", 11.12, 2010.08],
  ["met5", 1347.40, 2010.08],
  ["met5", 11.12, 1982.88],
  ["met5", 1347.40, 1982.88],
  ["met5", 11.12, 1955.68],
  ["met5", 1347.40, 1955.68],
  ["met5", 11.12, 1928.48],
  ["met5", 1347.40, 1928.48],
  ["met5", 11.12, 1901.28],
  ["met5", 1347.40, 1901.28],
  ["met5", 11.12, 1874.08],
  ["met5", 1347.40, 1874.08],
  ["met5", 11.12, 1846.88],
  ["met5", 1347.40, 1846.88],
  ["met5", 11.12, 1819.68],
  ["met5", 1347.40, 1819.68],
  ["met5", 11.12, 1792.48],
  ["met5", 1347.40, 1792.48],
  ["met5", 11.12, 1765.28],
  ["met5", 1347.40, 1765.28],
  ["met5", 11.12, 1738.08],
  ["met5", 1347.40, 1738.08],
  ["met5", 11.12, 1710.88],
  ["met5", 1347.40, 1710.88],
  ["met5", 11.12, 1683.68],
  ["met5", 1347.40, 1683.68],
  ["met5", 11.12, 1656.48],
  ["met5", 1347.40, 1656.48],
  ["met5", 11.12, 1629.28],
  ["met5", 1347.40, 1629.28],
  ["met5", 11.12, 1602.08],
  ["met5", 1347.40, 1602.08],
  ["met5", 11.12, 1574.88],
  ["met5", 1347.40, 1574.88],
  ["met5", 11.12, 1547.68],
  ["met5", 1347.40, 1547.68],
  ["met5", 11.12, 1520.48],
  ["met5", 1347.40, 1520.48],
  ["met5", 11.12, 1493.28],
  ["met5", 1347.40, 1493.28],
  ["met5", 11.12, 1466.08],
  ["met5", 1347.40, 1466.08],
  ["met5", 11.12, 1438.88],
  ["met5", 1347.40, 1438.88],
  ["met5", 11.12, 1411.68],
  ["met5", 1347.40, 1411.68],
  ["met5", 11.12, 1384.48],
  ["met5", 1347.40, 1384.48],
  ["met5", 11.12, 1357.28],
  ["met5", 1347.40, 1357.28],
  ["met5", 11.12, 1330.08],
  ["met5", 1347.40, 1330.08],
  ["met5", 11.12, 1302.88],
  ["met5", 1347.40, 1302.88],
  ["met5", 11.12, 1275.68],
  ["met5", 2238.74, 1275.68],
  ["met5", 11.12, 1248.48],
  ["met5", 2238.74, 1248.48],
  ["met5", 11.12, 1221.28],
  ["met5", 2238.74, 1221.28],
  ["met5", 11.12, 1194.08],
  ["met5", 2238.74, 1194.08],
  ["met5", 11.12, 1166.88],
  ["met5", 2238.74, 1166.88],
  ["met5", 11.12, 1139.68],
  ["met5", 2238.74, 1139.68],
  ["met5", 11.12, 1112.48],
  ["met5", 2238.74, 1112.48],
  ["met5", 11.12, 1085.28],
  ["met5", 2238.74, 1085.28],
  ["met5", 11.12, 1058.08],
  ["met5", 2238.74, 1058.08],
  ["met5", 11.12, 1030.88],
  ["met5", 2238.74, 1030.88],
  ["met5", 11.12, 1003.68],
  ["met5", 2238.74, 1003.68],
  ["met5", 11.12, 976.48],
  ["met5", 2238.74, 976.48],
  ["met5", 11.12, 949.28],
  ["met5", 2238.74, 949.28],
  ["met5", 11.12, 922.08],
  ["met5", 2238.74, 922.08],
  ["met5", 11.12, 894.88],
  ["met5", 2238.74, 894.88],
  ["met5", 11.12, 867.68],
  ["met5", 2238.74, 867.68],
  ["met5", 11.12, 840.48],
  ["met5", 2238.74, 840.48],
  ["met5", 11.12, 813.28],
  ["met5", 2238.74, 813.28],
  ["met5", 11.12, 786.08],
  ["met5", 2238.74, 786.08],
  ["met5", 11.12, 758.88],
  ["met5", 2238.74, 758.88],
  ["met5", 11.12, 731.68],
  ["met5", 2238.74, 731.68],
  ["met5", 11.12, 704.48],
  ["met5", 2238.74, 704.48],
  ["met5", 11.12, 677.28],
  ["met5", 2238.74, 677.28],
  ["met5", 11.12, 650.08],
  ["met5", 2238.74, 650.08],
  ["met5", 11.12, 622.88],
  ["met5", 2238.74, 622.88],
  ["met5", 11.12, 595.68],
  ["met5", 2238.74, 595.68],
  ["met5", 11.12, 568.48],
  ["met5", 2238.74, 568.48],
  ["met5", 11.12, 541.28],
  ["met5", 2238.74, 541.28],
  ["met5", 11.12, 514.08],
  ["met5", 2238.74, 514.08],
  ["met5", 11.12, 486.88],
  ["met5", 2238.74, 486.88],
  ["met5", 11.12, 459.68],
  ["met5", 2238.74, 459.68],
  ["met5", 11.12, 432.48],
  ["met5", 2238.74, 432.48],
  ["met5", 11.12, 405.28],
  ["met5", 2238.74, 405.28],
  ["met5", 11.12, 378.08],
  ["met5", 2238.74, 378.08],
  ["met5", 11.12, 350.88],
  ["met5", 2238.74, 350.88],
  ["met5", 11.12, 323.68],
  ["met5", 2238.74, 323.68],
  ["met5", 11.12, 296.48],
  ["met5", 2238.74, 296.48],
  ["met5", 11.12, 269.28],
  ["met5", 2238.74, 269.28],
  ["met5", 11.12, 242.08],
  ["met5", 2238.74, 242.08],
  ["met5", 11.12, 214.88],
  ["met5", 2238.74, 214.88],
  ["met5", 11.12, 187.68],
  ["met5", 2238.74, 187.68],
  ["met5", 11.12, 160.48],
  ["met5", 2238.74, 160.48],
  ["met5", 11.12, 133.28],
  ["met5", 2238.74, 133.28],
  ["met5", 11.12, 106.08],
  ["met5", 2238.74, 106.08],
  ["met5", 11.12, 78.88],
  ["met5", 2238.74, 78.88],
  ["met5", 11.12, 51.68],
  ["met5", 2238.74, 51.68],
  ["met5", 11.12, 24.48],
  ["met5", 2238.74, 24.48]
]
