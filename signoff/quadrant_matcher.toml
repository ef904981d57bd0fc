include = "signoff/quadrant_matcher.limits.toml"
design = "designs/quadrant_matcher.json"

[files]
synth = "build/quadrant_matcher/synth/1_synth.v"
odb = "build/quadrant_matcher/6_final.odb"
gds = "build/quadrant_matcher/6_final.gds"

# the top's bench, an extra bench here, needs the map SRAMs' kit model
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/quadrant_matcher.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/quadrant_matcher.shift.sdc"]

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "frame_*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "map_*"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.25]

[[timing.port]]
name = "frame_*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "result_valid"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "result_valid"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "inner_count*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "inner_count*"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "outer_count*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "outer_count*"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "edge_*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "edge_*"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "halo_*"
modes = ["func"]
output_ns = [0.0, 6.25]

[[timing.port]]
name = "halo_*"
modes = ["shift"]
output_ns = [0.0, 25.0]

# scan chains
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four chains are stitched by placement after global placement, and until then the RTL ties scan_out low and leaves scan_in unread"

# supply feed points
# the top joins this block only where its met5 straps cross the block's met4 supply pins. in block
# coordinates the top's met5 straps lie at y = 27.2 k (VDD) and y = 13.6 + 27.2 k (VSS), because the
# block's origin sits on the top's core edge, where the top grid starts. every such crossing carries
# a via stack, so each is a feed point.
[power]
sources.VDD = [
  ["met4", 32.66, 27.2], ["met4", 59.8, 27.2], ["met4", 86.94, 27.2], ["met4", 114.08, 27.2], ["met4", 141.22, 27.2], ["met4", 168.36, 27.2], ["met4", 195.5, 27.2], ["met4", 222.64, 27.2], ["met4", 249.78, 27.2], ["met4", 276.92, 27.2], ["met4", 304.06, 27.2], ["met4", 331.2, 27.2], ["met4", 358.34, 27.2], ["met4", 385.48, 27.2], ["met4", 412.62, 27.2],
  ["met4", 32.66, 54.4], ["met4", 59.8, 54.4], ["met4", 86.94, 54.4], ["met4", 114.08, 54.4], ["met4", 141.22, 54.4], ["met4", 168.36, 54.4], ["met4", 195.5, 54.4], ["met4", 222.64, 54.4], ["met4", 249.78, 54.4], ["met4", 276.92, 54.4], ["met4", 304.06, 54.4], ["met4", 331.2, 54.4], ["met4", 358.34, 54.4], ["met4", 385.48, 54.4], ["met4", 412.62, 54.4],
  ["met4", 32.66, 81.6], ["met4", 59.8, 81.6], ["met4", 86.94, 81.6], ["met4", 114.08, 81.6], ["met4", 141.22, 81.6], ["met4", 168.36, 81.6], ["met4", 195.5, 81.6], ["met4", 222.64, 81.6], ["met4", 249.78, 81.6], ["met4", 276.92, 81.6], ["met4", 304.06, 81.6], ["met4", 331.2, 81.6], ["met4", 358.34, 81.6], ["met4", 385.48, 81.6], ["met4", 412.62, 81.6],
  ["met4", 32.66, 108.8], ["met4", 59.8, 108.8], ["met4", 86.94, 108.8], ["met4", 114.08, 108.8], ["met4", 141.22, 108.8], ["met4", 168.36, 108.8], ["met4", 195.5, 108.8], ["met4", 222.64, 108.8], ["met4", 249.78, 108.8], ["met4", 276.92, 108.8], ["met4", 304.06, 108.8], ["met4", 331.2, 108.8], ["met4", 358.34, 108.8], ["met4", 385.48, 108.8], ["met4", 412.62, 108.8],
  ["met4", 32.66, 136], ["met4", 59.8, 136], ["met4", 86.94, 136], ["met4", 114.08, 136], ["met4", 141.22, 136], ["met4", 168.36, 136], ["met4", 195.5, 136], ["met4", 222.64, 136], ["met4", 249.78, 136], ["met4", 276.92, 136], ["met4", 304.06, 136], ["met4", 331.2, 136], ["met4", 358.34, 136], ["met4", 385.48, 136], ["met4", 412.62, 136],
  ["met4", 32.66, 163.2], ["met4", 59.8, 163.2], ["met4", 86.94, 163.2], ["met4", 114.08, 163.2], ["met4", 141.22, 163.2], ["met4", 168.36, 163.2], ["met4", 195.5, 163.2], ["met4", 222.64, 163.2], ["met4", 249.78, 163.2], ["met4", 276.92, 163.2], ["met4", 304.06, 163.2], ["met4", 331.2, 163.2], ["met4", 358.34, 163.2], ["met4", 385.48, 163.2], ["met4", 412.62, 163.2],
  ["met4", 32.66, 190.4], ["met4", 59.8, 190.4], ["met4", 86.94, 190.4], ["met4", 114.08, 190.4], ["met4", 141.22, 190.4], ["met4", 168.36, 190.4], ["met4", 195.5, 190.4], ["met4", 222.64, 190.4], ["met4", 249.78, 190.4], ["met4", 276.92, 190.4], ["met4", 304.06, 190.4], ["met4", 331.2, 190.4], ["met4", 358.34, 190.4], ["met4", 385.48, 190.4], ["met4", 412.62, 190.4],
  ["met4", 32.66, 217.6], ["met4", 59.8, 217.6], ["met4", 86.94, 217.6], ["met4", 114.08, 217.6], ["met4", 141.22, 217.6], ["met4", 168.36, 217.6], ["met4", 195.5, 217.6], ["met4", 222.64, 217.6], ["met4", 249.78, 217.6], ["met4", 276.92, 217.6], ["met4", 304.06, 217.6], ["met4", 331.2, 217.6], ["met4", 358.34, 217.6], ["met4", 385.48, 217.6], ["met4", 412.62, 217.6],
  ["met4", 32.66, 244.8], ["met4", 59.8, 244.8], ["met4", 86.94, 244.8], ["met4", 114.08, 244.8], ["met4", 141.22, 244.8], ["met4", 168.36, 244.8], ["met4", 195.5, 244.8], ["met4", 222.64, 244.8], ["met4", 249.78, 244.8], ["met4", 276.92, 244.8], ["met4", 304.06, 244.8], ["met4", 331.2, 244.8], ["met4", 358.34, 244.8], ["met4", 385.48, 244.8], ["met4", 412.62, 244.8],
  ["met4", 32.66, 272], ["met4", 59.8, 272], ["met4", 86.94, 272], ["met4", 114.08, 272], ["met4", 141.22, 272], ["met4", 168.36, 272], ["met4", 195.5, 272], ["met4", 222.64, 272], ["met4", 249.78, 272], ["met4", 276.92, 272], ["met4", 304.06, 272], ["met4", 331.2, 272], ["met4", 358.34, 272], ["met4", 385.48, 272], ["met4", 412.62, 272],
  ["met4", 32.66, 299.2], ["met4", 59.8, 299.2], ["met4", 86.94, 299.2], ["met4", 114.08, 299.2], ["met4", 141.22, 299.2], ["met4", 168.36, 299.2], ["met4", 195.5, 299.2], ["met4", 222.64, 299.2], ["met4", 249.78, 299.2], ["met4", 276.92, 299.2], ["met4", 304.06, 299.2], ["met4", 331.2, 299.2], ["met4", 358.34, 299.2], ["met4", 385.48, 299.2], ["met4", 412.62, 299.2],
  ["met4", 32.66, 326.4], ["met4", 59.8, 326.4], ["met4", 86.94, 326.4], ["met4", 114.08, 326.4], ["met4", 141.22, 326.4], ["met4", 168.36, 326.4], ["met4", 195.5, 326.4], ["met4", 222.64, 326.4], ["met4", 249.78, 326.4], ["met4", 276.92, 326.4], ["met4", 304.06, 326.4], ["met4", 331.2, 326.4], ["met4", 358.34, 326.4], ["met4", 385.48, 326.4], ["met4", 412.62, 326.4],
  ["met4", 32.66, 353.6], ["met4", 59.8, 353.6], ["met4", 86.94, 353.6], ["met4", 114.08, 353.6], ["met4", 141.22, 353.6], ["met4", 168.36, 353.6], ["met4", 195.5, 353.6], ["met4", 222.64, 353.6], ["met4", 249.78, 353.6], ["met4", 276.92, 353.6], ["met4", 304.06, 353.6], ["met4", 331.2, 353.6], ["met4", 358.34, 353.6], ["met4", 385.48, 353.6], ["met4", 412.62, 353.6],
  ["met4", 32.66, 380.8], ["met4", 59.8, 380.8], ["met4", 86.94, 380.8], ["met4", 114.08, 380.8], ["met4", 141.22, 380.8], ["met4", 168.36, 380.8], ["met4", 195.5, 380.8], ["met4", 222.64, 380.8], ["met4", 249.78, 380.8], ["met4", 276.92, 380.8], ["met4", 304.06, 380.8], ["met4", 331.2, 380.8], ["met4", 358.34, 380.8], ["met4", 385.48, 380.8], ["met4", 412.62, 380.8],
  ["met4", 32.66, 408], ["met4", 59.8, 408], ["met4", 86.94, 408], ["met4", 114.08, 408], ["met4", 141.22, 408], ["met4", 168.36, 408], ["met4", 195.5, 408], ["met4", 222.64, 408], ["met4", 249.78, 408], ["met4", 276.92, 408], ["met4", 304.06, 408], ["met4", 331.2, 408], ["met4", 358.34, 408], ["met4", 385.48, 408], ["met4", 412.62, 408],
  ["met4", 32.66, 435.2], ["met4", 59.8, 435.2], ["met4", 86.94, 435.2], ["met4", 114.08, 435.2], ["met4", 141.22, 435.2], ["met4", 168.36, 435.2], ["met4", 195.5, 435.2], ["met4", 222.64, 435.2], ["met4", 249.78, 435.2], ["met4", 276.92, 435.2], ["met4", 304.06, 435.2], ["met4", 331.2, 435.2], ["met4", 358.34, 435.2], ["met4", 385.48, 435.2], ["met4", 412.62, 435.2],
]
sources.VSS = [
  ["met4", 19.09, 13.6], ["met4", 46.23, 13.6], ["met4", 73.37, 13.6], ["met4", 100.51, 13.6], ["met4", 127.65, 13.6], ["met4", 154.79, 13.6], ["met4", 181.93, 13.6], ["met4", 209.07, 13.6], ["met4", 236.21, 13.6], ["met4", 263.35, 13.6], ["met4", 290.49, 13.6], ["met4", 317.63, 13.6], ["met4", 344.77, 13.6], ["met4", 371.91, 13.6], ["met4", 399.05, 13.6], ["met4", 426.19, 13.6],
  ["met4", 19.09, 40.8], ["met4", 46.23, 40.8], ["met4", 73.37, 40.8], ["met4", 100.51, 40.8], ["met4", 127.65, 40.8], ["met4", 154.79, 40.8], ["met4", 181.93, 40.8], ["met4", 209.07, 40.8], ["met4", 236.21, 40.8], ["met4", 263.35, 40.8], ["met4", 290.49, 40.8], ["met4", 317.63, 40.8], ["met4", 344.77, 40.8], ["met4", 371.91, 40.8], ["met4", 399.05, 40.8], ["met4", 426.19, 40.8],
  ["met4", 19.09, 68], ["met4", 46.23, 68], ["met4", 73.37, 68], ["met4", 100.51, 68], ["met4", 127.65, 68], ["met4", 154.79, 68], ["met4", 181.93, 68], ["met4", 209.07, 68], ["met4", 236.21, 68], ["met4", 263.35, 68], ["met4", 290.49, 68], ["met4", 317.63, 68], ["met4", 344.77, 68], ["met4", 371.91, 68], ["met4", 399.05, 68], ["met4", 426.19, 68],
  ["met4", 19.09, 95.2], ["met4", 46.23, 95.2], ["met4", 73.37, 95.2], ["met4", 100.51, 95.2], ["met4", 127.65, 95.2], ["met4", 154.79, 95.2], ["met4", 181.93, 95.2], ["met4", 209.07, 95.2], ["met4", 236.21, 95.2], ["met4", 263.35, 95.2], ["met4", 290.49, 95.2], ["met4", 317.63, 95.2], ["met4", 344.77, 95.2], ["met4", 371.91, 95.2], ["met4", 399.05, 95.2], ["met4", 426.19, 95.2],
  ["met4", 19.09, 122.4], ["met4", 46.23, 122.4], ["met4", 73.37, 122.4], ["met4", 100.51, 122.4], ["met4", 127.65, 122.4], ["met4", 154.79, 122.4], ["met4", 181.93, 122.4], ["met4", 209.07, 122.4], ["met4", 236.21, 122.4], ["met4", 263.35, 122.4], ["met4", 290.49, 122.4], ["met4", 317.63, 122.4], ["met4", 344.77, 122.4], ["met4", 371.91, 122.4], ["met4", 399.05, 122.4], ["met4", 426.19, 122.4],
  ["met4", 19.09, 149.6], ["met4", 46.23, 149.6], ["met4", 73.37, 149.6], ["met4", 100.51, 149.6], ["met4", 127.65, 149.6], ["met4", 154.79, 149.6], ["met4", 181.93, 149.6], ["met4", 209.07, 149.6], ["met4", 236.21, 149.6], ["met4", 263.35, 149.6], ["met4", 290.49, 149.6], ["met4", 317.63, 149.6], ["met4", 344.77, 149.6], ["met4", 371.91, 149.6], ["met4", 399.05, 149.6], ["met4", 426.19, 149.6],
  ["met4", 19.09, 176.8], ["met4", 46.23, 176.8], ["met4", 73.37, 176.8], ["met4", 100.51, 176.8], ["met4", 127.65, 176.8], ["met4", 154.79, 176.8], ["met4", 181.93, 176.8], ["met4", 209.07, 176.8], ["met4", 236.21, 176.8], ["met4", 263.35, 176.8], ["met4", 290.49, 176.8], ["met4", 317.63, 176.8], ["met4", 344.77, 176.8], ["met4", 371.91, 176.8], ["met4", 399.05, 176.8], ["met4", 426.19, 176.8],
  ["met4", 19.09, 204], ["met4", 46.23, 204], ["met4", 73.37, 204], ["met4", 100.51, 204], ["met4", 127.65, 204], ["met4", 154.79, 204], ["met4", 181.93, 204], ["met4", 209.07, 204], ["met4", 236.21, 204], ["met4", 263.35, 204], ["met4", 290.49, 204], ["met4", 317.63, 204], ["met4", 344.77, 204], ["met4", 371.91, 204], ["met4", 399.05, 204], ["met4", 426.19, 204],
  ["met4", 19.09, 231.2], ["met4", 46.23, 231.2], ["met4", 73.37, 231.2], ["met4", 100.51, 231.2], ["met4", 127.65, 231.2], ["met4", 154.79, 231.2], ["met4", 181.93, 231.2], ["met4", 209.07, 231.2], ["met4", 236.21, 231.2], ["met4", 263.35, 231.2], ["met4", 290.49, 231.2], ["met4", 317.63, 231.2], ["met4", 344.77, 231.2], ["met4", 371.91, 231.2], ["met4", 399.05, 231.2], ["met4", 426.19, 231.2],
  ["met4", 19.09, 258.4], ["met4", 46.23, 258.4], ["met4", 73.37, 258.4], ["met4", 100.51, 258.4], ["met4", 127.65, 258.4], ["met4", 154.79, 258.4], ["met4", 181.93, 258.4], ["met4", 209.07, 258.4], ["met4", 236.21, 258.4], ["met4", 263.35, 258.4], ["met4", 290.49, 258.4], ["met4", 317.63, 258.4], ["met4", 344.77, 258.4], ["met4", 371.91, 258.4], ["met4", 399.05, 258.4], ["met4", 426.19, 258.4],
  ["met4", 19.09, 285.6], ["met4", 46.23, 285.6], ["met4", 73.37, 285.6], ["met4", 100.51, 285.6], ["met4", 127.65, 285.6], ["met4", 154.79, 285.6], ["met4", 181.93, 285.6], ["met4", 209.07, 285.6], ["met4", 236.21, 285.6], ["met4", 263.35, 285.6], ["met4", 290.49, 285.6], ["met4", 317.63, 285.6], ["met4", 344.77, 285.6], ["met4", 371.91, 285.6], ["met4", 399.05, 285.6], ["met4", 426.19, 285.6],
  ["met4", 19.09, 312.8], ["met4", 46.23, 312.8], ["met4", 73.37, 312.8], ["met4", 100.51, 312.8], ["met4", 127.65, 312.8], ["met4", 154.79, 312.8], ["met4", 181.93, 312.8], ["met4", 209.07, 312.8], ["met4", 236.21, 312.8], ["met4", 263.35, 312.8], ["met4", 290.49, 312.8], ["met4", 317.63, 312.8], ["met4", 344.77, 312.8], ["met4", 371.91, 312.8], ["met4", 399.05, 312.8], ["met4", 426.19, 312.8],
  ["met4", 19.09, 340], ["met4", 46.23, 340], ["met4", 73.37, 340], ["met4", 100.51, 340], ["met4", 127.65, 340], ["met4", 154.79, 340], ["met4", 181.93, 340], ["met4", 209.07, 340], ["met4", 236.21, 340], ["met4", 263.35, 340], ["met4", 290.49, 340], ["met4", 317.63, 340], ["met4", 344.77, 340], ["met4", 371.91, 340], ["met4", 399.05, 340], ["met4", 426.19, 340],
  ["met4", 19.09, 367.2], ["met4", 46.23, 367.2], ["met4", 73.37, 367.2], ["met4", 100.51, 367.2], ["met4", 127.65, 367.2], ["met4", 154.79, 367.2], ["met4", 181.93, 367.2], ["met4", 209.07, 367.2], ["met4", 236.21, 367.2], ["met4", 263.35, 367.2], ["met4", 290.49, 367.2], ["met4", 317.63, 367.2], ["met4", 344.77, 367.2], ["met4", 371.91, 367.2], ["met4", 399.05, 367.2], ["met4", 426.19, 367.2],
  ["met4", 19.09, 394.4], ["met4", 46.23, 394.4], ["met4", 73.37, 394.4], ["met4", 100.51, 394.4], ["met4", 127.65, 394.4], ["met4", 154.79, 394.4], ["met4", 181.93, 394.4], ["met4", 209.07, 394.4], ["met4", 236.21, 394.4], ["met4", 263.35, 394.4], ["met4", 290.49, 394.4], ["met4", 317.63, 394.4], ["met4", 344.77, 394.4], ["met4", 371.91, 394.4], ["met4", 399.05, 394.4], ["met4", 426.19, 394.4],
  ["met4", 19.09, 421.6], ["met4", 46.23, 421.6], ["met4", 73.37, 421.6], ["met4", 100.51, 421.6], ["met4", 127.65, 421.6], ["met4", 154.79, 421.6], ["met4", 181.93, 421.6], ["met4", 209.07, 421.6], ["met4", 236.21, 421.6], ["met4", 263.35, 421.6], ["met4", 290.49, 421.6], ["met4", 317.63, 421.6], ["met4", 344.77, 421.6], ["met4", 371.91, 421.6], ["met4", 399.05, 421.6], ["met4", 426.19, 421.6],
]

# the partition as placed four times in the top, under the top's bench, which reads tests/cases
[[extra_bench]]
top = "tracklet_trigger_tb"
files = [
  "rtl/frame_input.sv",
  "rtl/map_sram.sv",
  "rtl/map_sequencer.sv",
  "rtl/boundary_merge.sv",
  "rtl/multiplicity.sv",
  "rtl/trigger_unit.sv",
  "rtl/control_registers.sv",
  "rtl/ahb_bridge.sv",
  "rtl/tracklet_trigger.sv",
  "tb/frame_checker.sv",
  "tb/ahb_checker.sv",
  "tb/tracklet_trigger_tb.sv",
]
plusargs = [
  "+test=workload",
  "+test=codes",
  "+test=pause",
  "+test=set_change",
  "+test=map_access",
  "+test=core_reset",
  "+test=fabric_reset",
  "+test=resets",
  "+test=framing",
  "+test=triggers",
  "+test=probe",
  "+test=test_mode",
]
