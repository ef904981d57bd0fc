module quadrant_matcher_tb;

  // the partition's default window, which the bench cannot read
  localparam int WINDOW_COLUMNS = 10;
  localparam int REACH = (WINDOW_COLUMNS - 2) / 2;
  localparam int LATENCY = 11;
  localparam int CYCLES = 20000;

  logic core_clk = 1'b0;
  real  core_period = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // partition ports
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;
  logic         frame_valid = 1'b0;
  logic [2:0]   frame_slot = '0;
  logic         frame_last = 1'b0;
  logic [191:0] frame_data = '0;
  logic         map_valid = 1'b0;
  logic [2:0]   map_group = '0;
  logic [127:0] map_code = '0;
  wire          result_valid;
  wire  [23:0]  inner_count;
  wire  [23:0]  outer_count;
  wire  [15:0]  edge_low;
  wire  [15:0]  edge_high;
  wire  [15:0]  halo_low;
  wire  [15:0]  halo_high;

  quadrant_matcher dut (
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .frame_valid (frame_valid),
    .frame_slot  (frame_slot),
    .frame_last  (frame_last),
    .frame_data  (frame_data),
    .map_valid   (map_valid),
    .map_group   (map_group),
    .map_code    (map_code),
    .result_valid(result_valid),
    .inner_count (inner_count),
    .outer_count (outer_count),
    .edge_low    (edge_low),
    .edge_high   (edge_high),
    .halo_low    (halo_low),
    .halo_high   (halo_high)
  );

  typedef struct packed {
    logic [23:0] inner_count;
    logic [23:0] outer_count;
    logic [15:0] edge_low;
    logic [15:0] edge_high;
    logic [15:0] halo_low;
    logic [15:0] halo_high;
  } result_t;

  // stimulus schedule, one entry per cycle, driven at the falling edge before the edge that samples it
  logic         drive_reset [CYCLES];
  logic         drive_valid [CYCLES];
  logic [2:0]   drive_slot [CYCLES];
  logic         drive_last [CYCLES];
  logic [191:0] drive_data [CYCLES];
  logic         drive_map [CYCLES];
  logic [2:0]   drive_group [CYCLES];
  logic [127:0] drive_code [CYCLES];
  int           expect_result [CYCLES];
  result_t      results [$];
  int           schedule_end = 0;

  string test_name = "random";
  int    errors = 0;
  int    checks = 0;
  int    samples = 0;
  int    abandoned = 0;
  int    decided = 0;
  int    restarts = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
  endtask

  // reference match of one sample seen from virtual quadrant q, without the groups whose cycle has map_valid low
  function automatic result_t reference(input logic [191:0] beats [8], input int q, input logic [7:0] codes [128],
                                        input logic [7:0] group_valid);
    logic [127:0] inner;
    logic [287:0] outer;
    logic [127:0] inner_matched;
    logic [287:0] outer_matched;
    result_t      result;
    inner = {beats[2 * q + 1][63:0], beats[2 * q][63:0]};
    outer = {beats[(2 * q + 2) % 8][79:64], beats[2 * q + 1][191:64], beats[2 * q][191:64], beats[(2 * q + 7) % 8][191:176]};
    inner_matched = '0;
    outer_matched = '0;
    for (int chip = 0; chip < 128; chip++) begin
      int phi;
      int eta;
      int phi_start;
      int phi_width;
      int eta_width;
      if (!inner[chip] || !group_valid[chip / 16])
        continue;
      phi = chip / 4;
      eta = chip % 4;
      phi_start = codes[chip][2:0];
      phi_width = codes[chip][5:3];
      eta_width = codes[chip][7:6];
      for (int column = 0; column < WINDOW_COLUMNS; column++) begin
        if (column < phi_start || (phi_width != 7 && column > phi_start + phi_width))
          continue;
        for (int ring = 0; ring < 4; ring++) begin
          int position;
          if ((ring > eta ? ring - eta : eta - ring) > eta_width)
            continue;
          position = 4 * (2 * phi - REACH + 4 + column) + ring;
          if (outer[position]) begin
            inner_matched[chip] = 1'b1;
            outer_matched[position] = 1'b1;
          end
        end
      end
    end
    result = '0;
    for (int c = 0; c < 4; c++) begin
      int inner_total;
      int outer_total;
      inner_total = 0;
      outer_total = 0;
      for (int chip = c; chip < 128; chip += 4)
        inner_total += int'(inner_matched[chip]);
      for (int position = 32 + c; position < 256; position += 4)
        outer_total += int'(outer_matched[position]);
      result.inner_count[6 * c +: 6] = 6'(inner_total);
      result.outer_count[6 * c +: 6] = 6'(outer_total);
    end
    result.halo_low = outer_matched[15:0];
    result.edge_low = outer_matched[31:16];
    result.edge_high = outer_matched[271:256];
    result.halo_high = outer_matched[287:272];
    return result;
  endfunction

  // a sample whose last beat is sampled at edge last_edge, group order[n] in the cycle n + 1 after it
  function automatic void schedule_sample(input int last_edge, input logic [191:0] beats [8], input int q,
                                          input logic [7:0] codes [128], input int order [8], input logic [7:0] group_valid);
    for (int b = 0; b < 8; b++) begin
      drive_valid[last_edge - 7 + b] = 1'b1;
      drive_slot[last_edge - 7 + b] = 3'((b - 2 * q + 8) % 8);
      drive_last[last_edge - 7 + b] = b == 7;
      drive_data[last_edge - 7 + b] = beats[b];
    end
    for (int n = 0; n < 8; n++) begin
      drive_map[last_edge + 1 + n] = group_valid[order[n]];
      drive_group[last_edge + 1 + n] = 3'(order[n]);
      for (int word = 0; word < 4; word++)
        for (int eta = 0; eta < 4; eta++)
          drive_code[last_edge + 1 + n][32 * word + 8 * eta +: 8] = codes[16 * order[n] + 4 * word + eta];
    end
    results.push_back(reference(beats, q, codes, group_valid));
    expect_result[last_edge + LATENCY] = results.size() - 1;
    samples++;
    if (last_edge + LATENCY + 2 > schedule_end)
      schedule_end = last_edge + LATENCY + 2;
  endfunction

  // random beats and codes, map groups in a random order, and in one sample of four a group cycle with map_valid low
  function automatic void place_sample(input int last_edge, input real density);
    logic [191:0] beats [8];
    logic [7:0]   codes [128];
    int           order [8];
    logic [7:0]   group_valid;
    for (int b = 0; b < 8; b++)
      for (int bit_index = 0; bit_index < 192; bit_index++)
        beats[b][bit_index] = real'($urandom_range(0, 9999)) < density * 10000.0;
    for (int chip = 0; chip < 128; chip++)
      codes[chip] = 8'($urandom);
    for (int g = 0; g < 8; g++)
      order[g] = g;
    order.shuffle();
    group_valid = 8'hff;
    if ($urandom_range(0, 3) == 0)
      group_valid[$urandom_range(0, 7)] = 1'b0;
    schedule_sample(last_edge, beats, $urandom_range(0, 3), codes, order, group_valid);
  endfunction

  // a reset sampled low at edges first .. first + length - 1 abandons every sample whose last beat
  // was sampled at most ten edges before it
  function automatic void place_reset(input int first, input int length);
    for (int e = first; e < first + length; e++) begin
      drive_reset[e] = 1'b1;
      for (int k = 1; k <= LATENCY; k++)
        if (e + k < CYCLES && expect_result[e + k] >= 0) begin
          expect_result[e + k] = -1;
          abandoned++;
        end
    end
    if (first + length + 2 > schedule_end)
      schedule_end = first + length + 2;
  endfunction

  // map words arrive in every cycle, as the rotation gives them, and count only in the eight cycles after frame_last
  function automatic void clear_schedule();
    for (int i = 0; i < CYCLES; i++) begin
      drive_reset[i] = 1'b0;
      drive_valid[i] = 1'b0;
      drive_slot[i] = '0;
      drive_last[i] = 1'b0;
      drive_data[i] = '0;
      drive_map[i] = 1'($urandom);
      drive_group[i] = 3'($urandom);
      drive_code[i] = {$urandom, $urandom, $urandom, $urandom};
      expect_result[i] = -1;
    end
  endfunction

  task automatic build_random();
    int last_edge;
    last_edge = 40;
    for (int s = 0; s < 200; s++) begin
      place_sample(last_edge, 0.05 + 0.5 * real'($urandom_range(0, 100)) / 100.0);
      last_edge += 8 + ($urandom_range(0, 3) == 0 ? $urandom_range(1, 5) : 0);
    end
  endtask

  // the top's workload case as quadrant 0 sees it, back to back on map set 5, the groups in rotation order
  localparam int WORKLOAD_SET = 5;
  localparam int WORKLOAD_SAMPLES = 256;

  logic [191:0] case_beats [$];
  logic [7:0]   case_codes [$];

  // a missing or short file fails the run, since Verilator leaves no X behind a failed $readmemh
  task automatic read_workload_case();
    int           file;
    logic [191:0] beat;
    logic [7:0]   code;
    file = $fopen("tests/cases/workload/frames.hex", "r");
    if (file != 0) begin
      while ($fscanf(file, "%h\n", beat) == 1)
        case_beats.push_back(beat);
      $fclose(file);
    end
    file = $fopen("tests/cases/workload/map.hex", "r");
    if (file != 0) begin
      while ($fscanf(file, "%h\n", code) == 1)
        case_codes.push_back(code);
      $fclose(file);
    end
    if (case_beats.size() != 8 * WORKLOAD_SAMPLES || case_codes.size() != 16 * 512)
      fail($sformatf("tests/cases/workload gave %0d beats and %0d codes, expected %0d and %0d",
                     case_beats.size(), case_codes.size(), 8 * WORKLOAD_SAMPLES, 16 * 512));
  endtask

  task automatic build_workload();
    logic [191:0] beats [8];
    logic [7:0]   codes [128];
    int           order [8];
    int           last_edge;
    read_workload_case();
    if (errors > 0)
      return;
    for (int chip = 0; chip < 128; chip++)
      codes[chip] = case_codes[512 * WORKLOAD_SET + chip];
    for (int i = 0; i < CYCLES; i++) begin
      drive_map[i] = 1'b1;
      drive_group[i] = 3'(i % 8);
      for (int word = 0; word < 4; word++)
        for (int eta = 0; eta < 4; eta++)
          drive_code[i][32 * word + 8 * eta +: 8] = codes[16 * (i % 8) + 4 * word + eta];
    end
    last_edge = 40;
    for (int sample = 0; sample < WORKLOAD_SAMPLES; sample++) begin
      for (int b = 0; b < 8; b++)
        beats[b] = case_beats[8 * sample + b];
      for (int n = 0; n < 8; n++)
        order[n] = (last_edge + 1 + n) % 8;
      schedule_sample(last_edge, beats, 0, codes, order, 8'hff);
      last_edge += 8;
    end
  endtask

  // a frame_last one to seven cycles after the previous one restarts the groups, and the sample it
  // ends gives no result; it comes with a beat of the next sample
  task automatic build_restart();
    int last_edge;
    int cut_edge;
    last_edge = 40;
    for (int round = 0; round < 6; round++) begin
      for (int gap = 1; gap <= 7; gap++) begin
        place_sample(last_edge, 0.3);
        cut_edge = last_edge + 8 + (round % 3);
        place_sample(cut_edge + gap, 0.3);
        drive_last[cut_edge] = 1'b1;
        restarts++;
        last_edge = cut_edge + gap + 8 + $urandom_range(0, 2);
      end
    end
  endtask

  localparam int IDLE_RESETS [5] = '{1, 2, 3, 6, 16};

  // resets from the last beat's edge to the result's, one to three edges long
  task automatic build_reset();
    int last_edge;
    last_edge = 40;
    for (int k = 0; k < LATENCY; k++) begin
      for (int length = 1; length <= 3; length++) begin
        place_sample(last_edge, 0.3);
        place_sample(last_edge + 8, 0.3);
        place_reset(last_edge + 8 + k, length);
        last_edge += 8 + k + length + 8;
        place_sample(last_edge, 0.3);
        last_edge += 8 + LATENCY;
      end
    end

    // resets after the last result is out, so every gated bank is closed when reset_n falls, and
    // a sample whose first beat comes at the release
    foreach (IDLE_RESETS[i]) begin
      int first;
      place_sample(last_edge, 0.3);
      first = last_edge + LATENCY + 2 + i;
      place_reset(first, IDLE_RESETS[i]);
      last_edge = first + IDLE_RESETS[i] + 7;
      place_sample(last_edge, 0.3);
      last_edge += 8 + LATENCY;
    end
  endtask

  // play the schedule and check every functional output in every cycle
  logic    held_known = 1'b0;
  int      reset_edge_end = 0;
  result_t held;
  result_t seen;

  // edges that take frame_last and edges that launch result_valid, for the figures
  int      last_edges [$];
  int      first_result_edge = -1;
  int      last_result_edge = -1;
  int      results_seen = 0;
  int      latency_max = 0;

  assign seen = {inner_count, outer_count, edge_low, edge_high, halo_low, halo_high};

  task automatic play();
    for (int cycle = 0; cycle < schedule_end; cycle++) begin
      @(negedge core_clk);
      if (cycle > 2) begin
        checks++;
        if (expect_result[cycle - 1] >= 0) begin
          decided++;
          if (!result_valid)
            fail($sformatf("no result_valid at edge %0d", cycle - 1));
          else if (seen != results[expect_result[cycle - 1]])
            fail($sformatf("result at edge %0d is %h, expected %h", cycle - 1, seen, results[expect_result[cycle - 1]]));
          held = results[expect_result[cycle - 1]];
          held_known = 1'b1;
        end else begin
          if (result_valid)
            fail($sformatf("result_valid at edge %0d with no result due", cycle - 1));
          if (held_known && seen != held)
            fail($sformatf("outputs changed to %h between results at edge %0d", seen, cycle - 1));

          // after the last reset edge the fields may hold any value, but they hold it until the next result
          if (!held_known && cycle > reset_edge_end + 1) begin
            held = seen;
            held_known = 1'b1;
          end
        end
        if (result_valid) begin
          if (first_result_edge < 0)
            first_result_edge = cycle - 1;
          last_result_edge = cycle - 1;
          results_seen++;
          if (last_edges.size() > 0 && cycle - 1 - last_edges[0] > latency_max)
            latency_max = cycle - 1 - last_edges[0];
          if (last_edges.size() > 0)
            void'(last_edges.pop_front());
        end
      end

      // the result register may load at every edge while the partition is held in reset
      if (drive_reset[cycle])
        reset_edge_end = cycle + 1;
      if (cycle <= reset_edge_end + 1)
        held_known = 1'b0;
      rst_n = !(drive_reset[cycle] || cycle < 20);
      frame_valid = drive_valid[cycle];
      frame_slot = drive_slot[cycle];
      frame_last = drive_last[cycle];
      frame_data = drive_data[cycle];
      map_valid = drive_map[cycle];
      map_group = drive_group[cycle];
      map_code = drive_code[cycle];
      if (frame_valid && frame_last)
        last_edges.push_back(cycle);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    clear_schedule();
    case (test_name)
      "workload": build_workload();
      "random": build_random();
      "reset": build_reset();
      "restart": build_restart();
      default: fail({"unknown test ", test_name});
    endcase
    for (int i = 0; i < 20; i++)
      drive_reset[i] = 1'b1;
    play();
    $display("checks %0d, samples %0d, decided %0d, abandoned %0d, restarts %0d", checks, samples, decided, abandoned, restarts);
    if (decided == 0 || test_name == "reset" && abandoned == 0 || test_name == "restart" && restarts == 0)
      fail("nothing decided, abandoned or restarted");

    // every frame_last of the workload gives one result, so results pair with frame_last edges in order
    if (test_name == "workload") begin
      if (results_seen != samples || results_seen < 2)
        fail($sformatf("%0d results for %0d samples", results_seen, samples));
      else begin
        $display("FIGURE cycles_per_sample %0.3f", real'(last_result_edge - first_result_edge) / real'(results_seen - 1));
        $display("FIGURE latency_cycles %0d", latency_max);
      end
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #(real'(CYCLES + 100) * core_period);
    $display("BENCH FAIL watchdog: test %s still running", test_name);
    $finish;
  end

endmodule
