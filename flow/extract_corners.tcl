# parasitics of a routed database at both corners, shared by the partition's and the top's stages: the slow corner
# on the maximum RC rules and the fast on the minimum, written to PREFIX_slow.spef and PREFIX_fast.spef
proc write_corner_spefs {prefix} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
  define_process_corner -ext_model_index 0 X
  foreach {scene extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.$extreme.calibre
    write_spef ${prefix}_$scene.spef
  }
}

# the two SPEFs of write_corner_spefs read back, each to its own corner
proc read_corner_spefs {prefix} {
  foreach scene {slow fast} {
    read_spef -corner $scene ${prefix}_$scene.spef
  }
}
