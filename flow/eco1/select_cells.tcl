# The ECO's synthesis, ahead of the generic passes (the flow's SYNTH_CANONICALIZE_TCL): each trigger's count select,
# the top's gen_count, a $mux on a bit of trigger_source, becomes one mux2 cell a bit (flow/eco1/select_mux2.v).
# Every other cell is left to the frozen settings. Anything but the eight selects stops the synthesis.
set select_map [file join [file dirname [file normalize [info script]]] select_mux2.v]
select -assert-count 8 tracklet_trigger/w:trigger_source %co:+\$mux\[S\] tracklet_trigger/t:\$mux %i
select -assert-count 8 tracklet_trigger/t:\$mux
# public names, which the mux2 cells then carry and the flow's later renaming leaves alone
close [file tempfile list_file]
tee -q -o $list_file select -list tracklet_trigger/t:\$mux
set file [open $list_file]
set cells [split [string trim [read $file]] \n]
close $file
file delete $list_file
yosys cd tracklet_trigger
foreach cell $cells {
  set name [file tail [string trim $cell]]
  yosys rename $name \\count_select[string map {$ _} $name]
}
yosys cd
techmap -map $select_map tracklet_trigger/w:trigger_source %co:+\$mux\[S\] tracklet_trigger/t:\$mux %i
select -assert-count 0 tracklet_trigger/t:\$mux
select -assert-count 256 tracklet_trigger/t:sky130_fd_sc_hd__mux2_1
log "select cells: the eight count selects mapped to 256 mux2 cells"
