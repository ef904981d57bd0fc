# antenna rounds on a routed block, shared by the antenna stage and the ECO
# each round puts diodes on the nets that still break the rules and routes them again, since a round can leave a few
# nets whose new wires break them once more; three rounds at most, then the count is reported again
proc antenna_rounds {antenna_report drc_report} {
  for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas -report_file $antenna_report]
    puts "antenna round $round: $antennas nets"
    if {$antennas == 0} break
    repair_antennas -iterations 1 -ratio_margin 30
    detailed_route -output_drc $drc_report -save_guide_updates -verbose 1
  }
  check_antennas -report_file $antenna_report
}
