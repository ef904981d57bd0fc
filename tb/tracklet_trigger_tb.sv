module tracklet_trigger_tb;

  localparam int LATENCY_LIMIT = 20;
  localparam int LATENCY = 18;
  localparam int WAIT_LIMIT = 7;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam int RECOVERY_HCLK = 10;
  localparam int START_CYCLES = 16;
  localparam int REQUEST_STAGES = 3;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] MAP_SET = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] FRAME_ERRORS = 16'h000C;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0010;
  localparam logic [15:0] RATE_CLEAR = 16'h0014;
  localparam logic [15:0] INFO = 16'h0018;
  localparam logic [15:0] MAP_BASE = 16'h2000;

  localparam int TRIG_CONFIG = 0;
  localparam int TRIG_LOW = 4;
  localparam int TRIG_HIGH = 8;
  localparam int TRIG_PRESCALE = 12;
  localparam int TRIG_RATE = 16;

  localparam int PAUSED = 0;
  localparam int STARTING = 1;
  localparam int RUNNING = 2;
  localparam int PAUSING = 3;

  // acceptance of a sample, by the edge that samples its frame_start
  localparam int MUST = 0;
  localparam int NEVER = 1;

  // transfer tags
  localparam int TAG_NONE = 0;
  localparam int TAG_PAUSE = 1;
  localparam int TAG_RESUME = 2;
  localparam int TAG_SET = 3;

  // clocks
  localparam real HCLK_PERIOD = 20.0;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  real  core_period = 12.5;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // the fabric clock starts off the core grid so that the two stay asynchronous
  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // block ports
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         frame_valid = 1'b0;
  logic         frame_start = 1'b0;
  logic [191:0] frame_data = '0;
  wire          trig_valid;
  wire  [7:0]   trig_fire;
  logic         ahb_hsel = 1'b0;
  logic [15:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [2:0]   ahb_hburst = 3'd0;
  logic [3:0]   ahb_hprot = 4'b0011;
  logic         ahb_hmastlock = 1'b0;
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [24:0]  scan_in = '0;
  wire  [24:0]  scan_out;

  tracklet_trigger dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .frame_valid   (frame_valid),
    .frame_start   (frame_start),
    .frame_data    (frame_data),
    .trig_valid    (trig_valid),
    .trig_fire     (trig_fire),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // interconnect: hready comes from whichever slave owns the data phase
  localparam int OWNER_NONE = 0;
  localparam int OWNER_BLOCK = 1;
  localparam int OWNER_OTHER = 2;

  logic other_select = 1'b0;
  int   other_waits = 0;
  int   other_wait_left = 0;
  int   owner = OWNER_NONE;

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      owner <= OWNER_NONE;
      other_wait_left <= 0;
    end else if (ahb_hready) begin
      owner <= ahb_hsel ? OWNER_BLOCK : (other_select && ahb_htrans[1]) ? OWNER_OTHER : OWNER_NONE;
      other_wait_left <= other_waits;
    end else if (owner == OWNER_OTHER && other_wait_left > 0) begin
      other_wait_left <= other_wait_left - 1;
    end
  end

  assign ahb_hready = owner == OWNER_BLOCK ? ahb_hreadyout : owner == OWNER_OTHER ? other_wait_left == 0 : 1'b1;

  // checkers
  logic       breaks_allowed = 1'b0;
  logic       decision_expected = 1'b0;
  logic [9:0] frame_covered;
  logic [12:0] ahb_covered;
  int         frame_checker_failures;
  int         ahb_checker_failures;
  int         ahb_wait_max;

  frame_checker #(.LATENCY_LIMIT(LATENCY_LIMIT), .RESET_CYCLES(CORE_RESET_CYCLES)) u_frame_checker (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .frame_valid       (frame_valid),
    .frame_start       (frame_start),
    .trig_valid        (trig_valid),
    .trig_fire         (trig_fire),
    .breaks_allowed    (breaks_allowed),
    .decision_expected (decision_expected),
    .covered           (frame_covered),
    .failures          (frame_checker_failures)
  );

  ahb_checker #(.WAIT_LIMIT(WAIT_LIMIT), .RESET_CYCLES(FABRIC_RESET_CYCLES)) u_ahb_checker (
    .hclk       (hclk),
    .hresetn    (hresetn),
    .core_rst_n (core_rst_n),
    .hsel       (ahb_hsel),
    .haddr      (ahb_haddr),
    .htrans     (ahb_htrans),
    .hwrite     (ahb_hwrite),
    .hsize      (ahb_hsize),
    .hwdata     (ahb_hwdata),
    .hready     (ahb_hready),
    .hreadyout  (ahb_hreadyout),
    .hresp      (ahb_hresp),
    .hrdata     (ahb_hrdata),
    .covered    (ahb_covered),
    .wait_max   (ahb_wait_max),
    .failures   (ahb_checker_failures)
  );

  // edge counters: at a falling edge each holds the number of rising edges so far
  longint core_cycle = 0;
  longint hclk_cycle = 0;

  real    last_core_rise = 0.0;

  always @(posedge core_clk) core_cycle <= core_cycle + 1;
  always @(posedge core_clk) last_core_rise = $realtime;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  // run bookkeeping
  string  test_name = "workload";
  int     window_columns = 0;
  int     errors = 0;
  int     checks = 0;
  int     transfers = 0;
  int     transfers_checked = 0;
  int     decisions = 0;
  int     decisions_distinct = 0;
  int     dropped = 0;
  int     latency_max = 0;
  longint first_decision_edge = -1;
  longint last_decision_edge = -1;
  int     decisions_timed = 0;
  longint watchdog_cycles = 400000;
  bit     trace_decisions = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30)
      $display("ERROR %0.1f ns [%s]: %s", $realtime, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  always @(posedge core_clk) begin
    if (core_cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running after %0d core cycles", test_name, core_cycle);
      $finish;
    end
  end

  // case data
  logic [191:0] frames [$];
  logic [127:0] expected [16][$];
  logic [7:0]   map_codes [0:8191];
  logic [31:0]  trigger_words [0:31];
  int           case_sets [$];
  int           sample_total = 0;

  task automatic load_case(input string name);
    string        folder;
    int           file;
    logic [191:0] beat;
    logic [127:0] record;

    folder = {"tests/cases/", name, "/"};
    frames.delete();
    case_sets.delete();
    file = $fopen({folder, "frames.hex"}, "r");
    if (file == 0) begin
      fail({"cannot read ", folder, "frames.hex"});
      return;
    end
    while ($fscanf(file, "%h\n", beat) == 1)
      frames.push_back(beat);
    $fclose(file);
    sample_total = frames.size() / 8;
    check(frames.size() % 8 == 0 && sample_total > 0, $sformatf("%s: frames.hex holds %0d beats", name, frames.size()));

    for (int set = 0; set < 16; set++) begin
      expected[set].delete();
      file = $fopen($sformatf("%sexpected_set%0d.hex", folder, set), "r");
      if (file != 0) begin
        while ($fscanf(file, "%h\n", record) == 1)
          expected[set].push_back(record);
        $fclose(file);
        case_sets.push_back(set);
        check(expected[set].size() == sample_total,
              $sformatf("%s: expected_set%0d.hex holds %0d decisions for %0d samples", name, set, expected[set].size(), sample_total));
      end
    end
    check(case_sets.size() > 0, {name, ": no expected_set file"});

    file = $fopen({folder, "case.txt"}, "r");
    if (file != 0) begin
      string line;
      int    columns;
      columns = 0;
      while ($fgets(line, file) > 0)
        if ($sscanf(line, "window columns: %d", columns) == 1)
          break;
      $fclose(file);
      check(columns == window_columns, $sformatf("%s was written for %0d window columns, INFO gives %0d", name, columns, window_columns));
    end else begin
      fail({"cannot read ", folder, "case.txt"});
    end

    $readmemh({folder, "map.hex"}, map_codes);
    $readmemh({folder, "triggers.hex"}, trigger_words);
    $display("case %s: %0d samples, %0d sets", name, sample_total, case_sets.size());

    // model records hold mult = min(inner, outer) per class
    foreach (case_sets[i]) begin
      for (int sample = 0; sample < expected[case_sets[i]].size(); sample++) begin
        record = expected[case_sets[i]][sample];
        for (int c = 0; c < 4; c++) begin
          int inner;
          int outer;
          int mult;
          mult = record[80 + 8 * c +: 8];
          inner = record[48 + 8 * c +: 8];
          outer = record[12 * c +: 12];
          if (mult != (inner < outer ? inner : outer))
            fail($sformatf("%s set %0d sample %0d class %0d: mult %0d is not min(%0d, %0d)", name, case_sets[i], sample, c, mult, inner, outer));
        end
      end
    end
  endtask

  // register shadows
  logic [31:0] trig_config [8];
  logic [31:0] trig_low [8];
  logic [31:0] trig_high [8];
  logic [31:0] trig_prescale [8];
  int          prescale_count [8];
  longint      rate_expected [8];
  bit          rate_exact [8];
  longint      sample_count_expected = 0;
  longint      frame_errors_expected = 0;
  bit          config_from_file = 1'b0;
  bit          file_fire_valid = 1'b0;
  logic [7:0]  map_memory [0:8191];
  bit          map_known [0:8191];

  initial begin
    clear_trigger_view();
    for (int i = 0; i < 8192; i++) begin
      map_memory[i] = '0;
      map_known[i] = 1'b0;
      map_codes[i] = '0;
    end
    for (int i = 0; i < 32; i++)
      trigger_words[i] = '0;
  end

  function automatic logic [15:0] trig_address(input int t, input int offset);
    return 16'h0100 + 16'(32 * t + offset);
  endfunction

  function automatic logic [15:0] map_address(input int set, input int phi);
    return MAP_BASE + 16'(set * 512 + phi * 4);
  endfunction

  function automatic logic [31:0] map_word(input int set, input int phi);
    return {map_codes[set * 512 + 4 * phi + 3], map_codes[set * 512 + 4 * phi + 2],
            map_codes[set * 512 + 4 * phi + 1], map_codes[set * 512 + 4 * phi]};
  endfunction

  // acceptance timeline, in core edges
  typedef struct {
    longint edge_index;
    int     kind;
  } policy_event_t;

  typedef struct {
    longint edge_index;
    int     value;
    bit     done;
    bit     performed;
  } set_event_t;

  policy_event_t policy_events [$];
  set_event_t    set_events [$];
  bit            acceptance_uncertain = 1'b0;

  initial begin
    policy_events.push_back('{0, NEVER});
    set_events.push_back('{0, 0, 1'b1, 1'b1});
  end

  function automatic int policy_index(input longint start_edge);
    for (int i = policy_events.size() - 1; i >= 0; i--)
      if (policy_events[i].edge_index <= start_edge)
        return i;
    return 0;
  endfunction

  function automatic void push_policy(input longint edge_index, input int kind);
    policy_events.push_back('{edge_index, kind});
  endfunction

  function automatic int policy_at(input longint start_edge);
    return policy_events[policy_index(start_edge)].kind;
  endfunction

  // the set a sample uses, and the set of a sample on the other side of a switch within a sample length
  function automatic void sets_of(input longint start_edge, output int used, output int other);
    used = 0;
    other = -1;
    foreach (set_events[i]) begin
      if (set_events[i].done && !set_events[i].performed)
        continue;
      if (set_events[i].edge_index <= start_edge) begin
        other = start_edge - set_events[i].edge_index < 8 && set_events[i].value != used ? used : -1;
        used = set_events[i].value;
      end else if (set_events[i].edge_index - start_edge <= 8 && set_events[i].value != used && other < 0) begin
        other = set_events[i].value;
      end
    end
  endfunction

  // samples sent and not yet resolved
  typedef struct {
    int     index;
    longint start_edge;
    longint last_edge;
  } sample_t;

  sample_t outstanding [$];
  longint  last_frame_start_edge = 0;
  bit      scoreboard_on = 1'b1;

  typedef struct {
    longint launch_edge;
    logic [7:0] fire;
  } decision_t;

  decision_t decision_log [$];
  longint    launch_of_start [longint];
  longint    start_edges [$];

  function automatic logic [7:0] candidates_of(input logic [127:0] record);
    logic [7:0] result;
    for (int t = 0; t < 8; t++) begin
      int sum;
      sum = 0;
      for (int c = 0; c < 4; c++)
        if (trig_config[t][c])
          sum += int'(record[80 + 8 * c +: 8]);
      result[t] = trig_config[t][31] && sum >= int'(trig_low[t][9:0]) && sum <= int'(trig_high[t][9:0]);
    end
    return result;
  endfunction

  function automatic logic [7:0] fires_of(input logic [7:0] candidates);
    logic [7:0] result;
    for (int t = 0; t < 8; t++)
      result[t] = candidates[t] && prescale_count[t] == int'(trig_prescale[t][15:0]);
    return result;
  endfunction

  function automatic void commit_decision(input logic [7:0] candidates, input logic [7:0] fire);
    for (int t = 0; t < 8; t++) begin
      if (candidates[t])
        prescale_count[t] = fire[t] ? 0 : prescale_count[t] + 1;
      if (fire[t])
        rate_expected[t]++;
    end
    sample_count_expected++;
  endfunction

  task automatic decide(input sample_t sample, input longint launch);
    int          latency;
    int          used;
    int          other;
    logic [127:0] record;
    logic [7:0]  candidates;
    logic [7:0]  fire;

    if (policy_at(sample.start_edge) == NEVER)
      fail($sformatf("decision at edge %0d for sample %0d, whose frame_start (edge %0d) cannot be accepted",
                     launch, sample.index, sample.start_edge));

    latency = int'(launch - sample.last_edge);
    check(latency == LATENCY, $sformatf("sample %0d latency %0d cycles, %0d specified, limit %0d", sample.index, latency, LATENCY, LATENCY_LIMIT));
    if (latency > latency_max)
      latency_max = latency;

    // the compare at edge 17 reads the values before it, the prescaler at edge 18 likewise
    sets_of(sample.start_edge, used, other);
    record = expected[used][sample.index];
    apply_writes(launch - 2);
    candidates = candidates_of(record);
    apply_writes(launch - 1);
    fire = fires_of(candidates);
    if (config_from_file)
      check(candidates == record[127:120], $sformatf("model candidates %02h differ from thresholds applied to its mult (%02h), sample %0d",
                                                     record[127:120], candidates, sample.index));
    if (other >= 0 && candidates_of(expected[other][sample.index]) != candidates)
      decisions_distinct++;
    check(trig_fire == fire, $sformatf("sample %0d (set %0d, frame_start at edge %0d) decided at edge %0d: trig_fire %02h, expected %02h",
                                       sample.index, used, sample.start_edge, launch, trig_fire, fire));
    if (file_fire_valid)
      check(fire == record[119:112], $sformatf("bench prescaler gives %02h, model file %02h, sample %0d", fire, record[119:112], sample.index));
    if (trace_decisions)
      $display("decision %0.1f ns: sample %0d set %0d, candidates %02h, fire %02h, counts %0d %0d %0d %0d %0d %0d %0d %0d",
               $realtime, sample.index, used, candidates, trig_fire, prescale_count[0], prescale_count[1], prescale_count[2],
               prescale_count[3], prescale_count[4], prescale_count[5], prescale_count[6], prescale_count[7]);
    commit_decision(candidates, fire);
    apply_writes(launch, launch, fire);
    decision_log.push_back('{launch, trig_fire});
    launch_of_start[sample.start_edge] = launch;

    decisions++;
    if (first_decision_edge < 0)
      first_decision_edge = launch;
    last_decision_edge = launch;
  endtask

  task automatic resolve_dropped(input sample_t sample);
    dropped++;
    file_fire_valid = 1'b0;
    if (policy_at(sample.start_edge) == MUST)
      fail($sformatf("sample %0d (frame_start edge %0d, last beat edge %0d) got no decision",
                     sample.index, sample.start_edge, sample.last_edge));
  endtask

  // decision monitor, at the falling edge so that the rising edge's launch is settled
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if (outstanding.size() > 0)
        dropped += outstanding.size();
      outstanding.delete();
    end else if (scoreboard_on) begin
      if (trig_valid) begin
        if (outstanding.size() == 0 || outstanding[0].last_edge >= core_cycle)
          fail($sformatf("trig_valid at edge %0d with no sample outstanding", core_cycle));
        else
          decide(outstanding.pop_front(), core_cycle);
      end else if (outstanding.size() > 0 && core_cycle - outstanding[0].last_edge >= LATENCY_LIMIT) begin
        resolve_dropped(outstanding.pop_front());
      end
    end
  end

  // frame driver
  task automatic control_beats(input int cycles, input logic level);
    repeat (cycles) begin
      @(negedge core_clk);
      frame_valid = level;
      frame_start = level;
    end
  endtask

  task automatic idle_beats(input int cycles);
    control_beats(cycles, 1'b0);
  endtask

  task automatic send_beats(input int index, input int beats);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge core_clk);
      frame_valid = 1'b1;
      frame_start = beat == 0;
      frame_data = frames[index * 8 + beat];
      if (beat == 0) begin
        last_frame_start_edge = core_cycle + 1;
        start_edges.push_back(core_cycle + 1);
        decision_expected = policy_at(core_cycle + 1) == MUST && !acceptance_uncertain && core_rst_n;
      end
    end
  endtask

  task automatic send_sample(input int index);
    longint start_edge;
    send_beats(index, 8);
    start_edge = last_frame_start_edge;
    outstanding.push_back('{index, start_edge, core_cycle + 1});
  endtask

  task automatic stray_beats(input int cycles, input bit with_start_low);
    repeat (cycles) begin
      @(negedge core_clk);
      frame_valid = with_start_low;
      frame_start = !with_start_low;
      frame_data = {6{$urandom}};
    end
  endtask

  task automatic wait_resolved();
    int guard;
    guard = 0;
    while (outstanding.size() > 0 && guard < 200) begin
      @(negedge core_clk);
      guard++;
    end
    repeat (4) @(negedge core_clk);
  endtask

  // AHB-Lite master, driving at the falling edge of hclk
  bit          drive_now = 1'b0;
  longint      perform_edge = 0;
  int          tag_event = -1;

  // run state as the bench knows it, in core edges
  bit          state_paused = 1'b1;
  longint      starting_edge = -1;
  longint      pause_edge = -1;
  event        starting_known;

  // trigger and rate clear writes, applied to the shadows in edge order with the decisions
  typedef struct {
    longint      edge_index;
    logic [15:0] address;
    logic [31:0] data;
  } write_event_t;

  write_event_t pending_writes [$];

  function automatic bit timed_write(input logic [15:0] address);
    return address >= 16'h0100 && address < 16'h0200 || address == RATE_CLEAR;
  endfunction

  // a clear performed at a fire's edge leaves that fire counted
  function automatic void apply_writes(input longint through_edge, input longint fire_edge = -1, input logic [7:0] fire = '0);
    while (pending_writes.size() > 0 && pending_writes[0].edge_index <= through_edge) begin
      note_write(pending_writes[0].address, pending_writes[0].data);
      if (pending_writes[0].address == RATE_CLEAR && pending_writes[0].edge_index == fire_edge)
        for (int t = 0; t < 8; t++)
          if (pending_writes[0].data[t] && fire[t])
            rate_expected[t] = 1;
      void'(pending_writes.pop_front());
    end
  endfunction

  // the core end takes the request toggle through its stages and performs the access at the next edge
  task automatic note_request(input bit write, input logic [15:0] address, input int tag, input logic [31:0] data);
    perform_edge = core_cycle + REQUEST_STAGES + 1;
    if (write && timed_write(address))
      pending_writes.push_back('{perform_edge, address, data});
    case (tag)
      TAG_PAUSE: begin
        push_policy(perform_edge + 1, NEVER);
        pause_edge = perform_edge;
      end
      TAG_RESUME: begin
        if (state_paused) begin
          push_policy(perform_edge + 1 + START_CYCLES, MUST);
          starting_edge = perform_edge + 1;
          state_paused = 1'b0;
          -> starting_known;
        end
      end
      TAG_SET: begin
        set_events.push_back('{perform_edge, int'(data[3:0]), 1'b0, 1'b0});
        tag_event = set_events.size() - 1;
      end
      default: ;
    endcase
  endtask

  // the edge that performs a write driven at this falling hclk edge
  function automatic longint predicted_perform();
    return core_cycle + longint'($floor(($realtime + 1.5 * HCLK_PERIOD - last_core_rise) / core_period)) + REQUEST_STAGES + 1;
  endfunction

  // wait until a write would be performed the given number of edges after the prescaler edge of a
  // sample already sent
  task automatic aim_write(input int offset);
    bit found;
    int tries;
    tries = 0;
    do begin
      @(negedge hclk);
      found = 1'b0;
      foreach (outstanding[i])
        found |= predicted_perform() - outstanding[i].last_edge - LATENCY == offset;
      tries++;
    end while (!found && tries < 64);
    drive_now = 1'b1;
  endtask

  // wait until a write would be performed at the given cycle of the running sample grid
  task automatic aim_grid(input int position);
    int tries;
    tries = 0;
    do begin
      @(negedge hclk);
      tries++;
    end while (int'(((predicted_perform() - last_frame_start_edge) % 8 + 8) % 8) != position && tries < 64);
    drive_now = 1'b1;
  endtask

  function automatic logic [31:0] lanes_of(input logic [2:0] size, input logic [31:0] data);
    return size == 3'd0 ? {4{data[7:0]}} : size == 3'd1 ? {2{data[15:0]}} : data;
  endfunction

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [2:0] size,
                              input logic [31:0] data, input int tag,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waits;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    if (!drive_now)
      @(negedge hclk);
    drive_now = 1'b0;
    if (!hresetn) begin
      aborted = 1'b1;
      return;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = size;

    do begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        return;
      end
    end while (!ahb_hready);

    // a read changes the request toggle at once, a write after taking its data
    if (!write)
      note_request(write, address, tag, data);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = lanes_of(size, data);
    waits = 0;
    forever begin
      @(posedge hclk);
      if (!hresetn) begin
        aborted = 1'b1;
        break;
      end
      if (write && waits == 0 && !ahb_hresp)
        note_request(write, address, tag, data);
      if (ahb_hreadyout) begin
        read_data = ahb_hrdata;
        error = ahb_hresp;
        break;
      end
      if (!ahb_hresp)
        waits++;
      if (waits > 4 * WAIT_LIMIT) begin
        fail($sformatf("no response to the transfer at %04h", address));
        break;
      end
    end
    transfers++;

    // an answered write was performed at least three edges ago, so decisions up to the next one see it
    if (write && timed_write(address) && pending_writes.size() > 0 && pending_writes[$].edge_index == perform_edge) begin
      if (error || aborted)
        void'(pending_writes.pop_back());
      else
        apply_writes(core_cycle - 2);
      check(pending_writes.size() == 0, $sformatf("write to %04h answered before the edge that performs it", address));
    end
    if (tag == TAG_SET) begin
      set_events[tag_event].done = 1'b1;
      set_events[tag_event].performed = !error && !aborted;
      if (aborted)
        set_events[tag_event].performed = 1'b1;
    end
  endtask

  // a burst, or a run of single transfers back to back: every address phase after the first
  // overlaps the data phase before it, BUSY cycles can stand before beats, and the beats after an
  // ERROR go on
  logic [31:0] burst_data [$];
  bit          burst_error [$];

  task automatic ahb_burst(input bit writes [$], input logic [15:0] addresses [$], input logic [2:0] size,
                           input logic [31:0] data [$], input logic [2:0] burst, input int busy_every);
    int issued;
    int current;
    int guard;
    bit in_data;
    burst_data.delete();
    burst_error.delete();
    issued = 0;
    current = 0;
    guard = 0;
    in_data = 1'b0;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = addresses[0];
    ahb_hwrite = writes[0];
    ahb_hsize = size;
    ahb_hburst = burst;
    while (burst_data.size() < addresses.size() && guard < 4 * WAIT_LIMIT * addresses.size()) begin
      @(posedge hclk);
      guard++;
      if (!ahb_hready)
        continue;
      if (in_data) begin
        burst_data.push_back(ahb_hrdata);
        burst_error.push_back(ahb_hresp);
        transfers++;
        transfers_checked++;
        in_data = 1'b0;
      end
      if (ahb_hsel && ahb_htrans[1]) begin
        current = issued;
        issued++;
        in_data = 1'b1;
      end
      @(negedge hclk);
      if (in_data)
        ahb_hwdata = lanes_of(size, data[current]);
      if (issued < addresses.size()) begin
        ahb_htrans = busy_every > 0 && issued % busy_every == 0 && ahb_htrans != 2'b01 ? 2'b01 :
                     burst == 3'd0 ? 2'b10 : 2'b11;
        ahb_haddr = addresses[issued];
        ahb_hwrite = writes[issued];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hburst = 3'd0;
      end
    end
    check(burst_data.size() == addresses.size(), $sformatf("burst from %04h ended after %0d of %0d beats", addresses[0], burst_data.size(), addresses.size()));
  endtask

  function automatic void note_write(input logic [15:0] address, input logic [31:0] data);
    int t;
    if (address >= 16'h0100 && address < 16'h0200) begin
      t = (address - 16'h0100) / 32;
      case ((address - 16'h0100) % 32)
        TRIG_CONFIG: begin
          trig_config[t] = data & 32'h8000_000F;
          prescale_count[t] = 0;
          config_from_file = 1'b0;
        end
        TRIG_LOW: begin
          trig_low[t] = data & 32'h3FF;
          config_from_file = 1'b0;
        end
        TRIG_HIGH: begin
          trig_high[t] = data & 32'h3FF;
          config_from_file = 1'b0;
        end
        TRIG_PRESCALE: begin
          trig_prescale[t] = data & 32'hFFFF;
          prescale_count[t] = 0;
        end
        default: ;
      endcase
    end else if (address == RATE_CLEAR) begin
      for (int i = 0; i < 8; i++)
        if (data[i])
          rate_expected[i] = 0;
    end else if (address == SAMPLE_COUNT) begin
      sample_count_expected = 0;
    end else if (address == FRAME_ERRORS) begin
      frame_errors_expected = 0;
    end
  endfunction

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input int tag = TAG_NONE);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, 3'd2, data, tag, unused, error, aborted);
    check(!error && !aborted, $sformatf("write %08h to %04h: %s", data, address, aborted ? "abandoned" : "ERROR response"));
    transfers_checked++;
    if (!error && !aborted && !timed_write(address))
      note_write(address, data);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, TAG_NONE, data, error, aborted);
    check(!error && !aborted, $sformatf("read of %04h: %s", address, aborted ? "abandoned" : "ERROR response"));
    transfers_checked++;
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("read of %04h gave %08h, expected %08h", address, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [15:0] address, input logic [2:0] size, input logic [31:0] data = 32'hA5A5_5A5A);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(write, address, size, data, TAG_NONE, unused, error, aborted);
    check(error && !aborted, $sformatf("%s of %04h size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
    transfers_checked++;
  endtask

  task automatic read_status(output int state);
    logic [31:0] data;
    reg_read(STATUS, data);
    state = int'(data[1:0]);
  endtask

  // run control
  bit status_seen [4];
  int pause_positions [8];
  int resume_positions [8];
  int set_positions [8];

  function automatic int grid_position();
    return int'((perform_edge - last_frame_start_edge) % 8 + 8) % 8;
  endfunction

  // a read returns the state after the edge before the one that performs it
  function automatic int starting_state(input longint after_edge);
    if (after_edge < starting_edge)
      return PAUSED;
    return after_edge < starting_edge + START_CYCLES ? STARTING : RUNNING;
  endfunction

  task automatic start_running();
    int state;
    int polls;
    reg_write(CONTROL, 32'h1, TAG_RESUME);
    check(!state_paused && starting_edge >= 0, "run set with no known start from PAUSED");
    resume_positions[grid_position()]++;
    polls = 0;
    do begin
      read_status(state);
      status_seen[state] = 1'b1;
      check(state == starting_state(perform_edge - 1),
            $sformatf("STATUS %0d after edge %0d, %0d edges into the start, expected %0d",
                      state, perform_edge - 1, perform_edge - 1 - starting_edge, starting_state(perform_edge - 1)));
      polls++;
    end while (state != RUNNING && polls < 40);
    check(state == RUNNING, "STATUS never reached RUNNING");
  endtask

  // PAUSING lasts one cycle with no accepted sample in flight, else it ends after the last
  // accepted sample's decision and no later than that sample's edge 20
  task automatic check_pausing(input int state, input longint after_edge);
    longint last_start;
    longint bound;
    bit     undecided;
    last_start = -1;
    for (int i = start_edges.size() - 1; i >= 0 && last_start < 0; i--)
      if (start_edges[i] <= pause_edge && policy_at(start_edges[i]) == MUST)
        last_start = start_edges[i];
    bound = pause_edge + 2;
    undecided = 1'b0;
    if (last_start >= 0) begin
      if (last_start + 7 + LATENCY_LIMIT > bound)
        bound = last_start + 7 + LATENCY_LIMIT;
      undecided = !launch_of_start.exists(last_start) || launch_of_start[last_start] > after_edge;
    end
    if (after_edge <= pause_edge)
      check(state == RUNNING, $sformatf("STATUS %0d after edge %0d, before the pause at edge %0d", state, after_edge, pause_edge));
    else if (after_edge >= bound)
      check(state == PAUSED, $sformatf("STATUS %0d after edge %0d, pause at edge %0d, PAUSED due by edge %0d", state, after_edge, pause_edge, bound));
    else
      check(state == PAUSING || state == PAUSED && !undecided,
            $sformatf("STATUS %0d after edge %0d, pause at edge %0d, last accepted frame_start at edge %0d%s",
                      state, after_edge, pause_edge, last_start, undecided ? " not yet decided" : ""));
  endtask

  task automatic stop_running();
    int state;
    int polls;
    acceptance_uncertain = 1'b1;
    repeat (2) @(negedge hclk);
    reg_write(CONTROL, 32'h0, TAG_PAUSE);
    pause_positions[grid_position()]++;
    polls = 0;
    do begin
      read_status(state);
      status_seen[state] = 1'b1;
      check_pausing(state, perform_edge - 1);
      polls++;
    end while (state != PAUSED && polls < 40);
    check(state == PAUSED, "STATUS never reached PAUSED");
    state_paused = 1'b1;
    acceptance_uncertain = 1'b0;
  endtask

  // map and trigger programming
  task automatic load_map_set(input int set);
    for (int phi = 0; phi < 128; phi++) begin
      reg_write(map_address(set, phi), map_word(set, phi));
      for (int eta = 0; eta < 4; eta++) begin
        map_memory[set * 512 + 4 * phi + eta] = map_codes[set * 512 + 4 * phi + eta];
        map_known[set * 512 + 4 * phi + eta] = 1'b1;
      end
    end
  endtask

  task automatic program_triggers_from_file(input bit prescale_zero = 1'b0);
    for (int t = 0; t < 8; t++) begin
      reg_write(trig_address(t, TRIG_CONFIG), trigger_words[4 * t]);
      reg_write(trig_address(t, TRIG_LOW), trigger_words[4 * t + 1]);
      reg_write(trig_address(t, TRIG_HIGH), trigger_words[4 * t + 2]);
      reg_write(trig_address(t, TRIG_PRESCALE), prescale_zero ? 32'h0 : trigger_words[4 * t + 3]);
    end
    config_from_file = 1'b1;
  endtask

  task automatic program_trigger(input int t, input logic [31:0] config_word, input int low, input int high, input int prescale);
    reg_write(trig_address(t, TRIG_CONFIG), config_word);
    reg_write(trig_address(t, TRIG_LOW), low);
    reg_write(trig_address(t, TRIG_HIGH), high);
    reg_write(trig_address(t, TRIG_PRESCALE), prescale);
  endtask

  task automatic check_counters();
    reg_expect(SAMPLE_COUNT, 32'(sample_count_expected));
    reg_expect(FRAME_ERRORS, 32'(frame_errors_expected));
    for (int t = 0; t < 8; t++)
      if (rate_exact[t])
        reg_expect(trig_address(t, TRIG_RATE), 32'(rate_expected[t]));
  endtask

  // reset handling of the bench's own view
  function automatic void clear_trigger_view();
    for (int t = 0; t < 8; t++) begin
      trig_config[t] = '0;
      trig_low[t] = '0;
      trig_high[t] = '0;
      trig_prescale[t] = '0;
      prescale_count[t] = 0;
      rate_expected[t] = 0;
      rate_exact[t] = 1'b1;
    end
  endfunction

  function automatic void note_core_reset();
    clear_trigger_view();
    sample_count_expected = 0;
    frame_errors_expected = 0;
    config_from_file = 1'b0;
    file_fire_valid = 1'b0;
    push_policy(core_cycle, NEVER);
    pending_writes.delete();
    set_events.push_back('{core_cycle, 0, 1'b1, 1'b1});
    state_paused = 1'b1;
  endfunction

  task automatic core_reset_pulse(input real low_ns);
    core_rst_n = 1'b0;
    note_core_reset();
    #(low_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    other_select = 1'b0;
  endtask

  // release in step with hclk, at its falling edge, after at least the minimum length
  task automatic fabric_reset_release(input int cycles);
    repeat (cycles) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] info;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (24) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    repeat (RECOVERY_HCLK + 2) @(negedge hclk);
    reg_read(INFO, info);
    window_columns = int'(info);
    check(window_columns >= 6 && window_columns <= 10, $sformatf("INFO gives %0d window columns, outside 6 to 10", window_columns));
    reg_expect(STATUS, PAUSED);
  endtask

  // streaming helpers
  bit stream_stop = 1'b0;
  int stream_sent = 0;

  task automatic stream_until_stopped(input int gap_every, input int first_index);
    int index;
    index = first_index;
    stream_sent = 0;
    while (!stream_stop) begin
      send_sample(index % sample_total);
      index++;
      stream_sent++;
      if (gap_every > 0 && stream_sent % gap_every == 0)
        idle_beats(1 + stream_sent / gap_every % 3);
    end
    idle_beats(1);
  endtask


  // prepare a case on one set with the model's triggers
  task automatic prepare(input string name, input int set, input bit prescale_zero = 1'b0);
    load_case(name);
    load_map_set(set);
    reg_write(MAP_SET, set, TAG_SET);
    program_triggers_from_file(prescale_zero);
  endtask

  function automatic string case_for(input string wanted);
    string chosen;
    int    file;
    chosen = wanted;
    void'($value$plusargs("case=%s", chosen));
    file = $fopen({"tests/cases/", chosen, "/frames.hex"}, "r");
    if (file != 0) begin
      $fclose(file);
      return chosen;
    end
    return "workload";
  endfunction

  // workload: sustained back to back samples
  task automatic run_workload();
    string name;
    name = case_for("workload");
    load_case(name);
    load_map_set(case_sets[0]);
    reg_write(MAP_SET, case_sets[0], TAG_SET);
    program_triggers_from_file();
    file_fire_valid = 1'b1;
    start_running();
    first_decision_edge = -1;
    decisions_timed = decisions;
    for (int i = 0; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check(decisions - decisions_timed == sample_total, $sformatf("%0d decisions for %0d samples", decisions - decisions_timed, sample_total));
    check_counters();
    if (decisions > 1)
      $display("FIGURE cycles_per_sample %0.3f", real'(last_decision_edge - first_decision_edge) / real'(decisions - decisions_timed - 1));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  // codes: every set of the code case, with gaps varied between sets
  task automatic run_codes();
    string name;
    name = case_for("codes");
    load_case(name);
    program_triggers_from_file();
    foreach (case_sets[i]) begin
      load_map_set(case_sets[i]);
      reg_write(MAP_SET, case_sets[i], TAG_SET);
      for (int t = 0; t < 8; t++)
        reg_write(trig_address(t, TRIG_PRESCALE), trigger_words[4 * t + 3]);
      file_fire_valid = 1'b1;
      start_running();
      for (int sample = 0; sample < sample_total; sample++) begin
        send_sample(sample);
        if (i % 2 == 1)
          idle_beats(sample % 4);
      end
      idle_beats(1);
      wait_resolved();
      stop_running();
    end
    check(decisions >= sample_total * case_sets.size(), "codes: fewer decisions than samples");
    check_counters();
  endtask

  // pause requested in each cycle of a sample, resume in each cycle before a frame_start
  task automatic run_pause();
    bit complete;
    load_case(case_for("sets"));
    load_map_set(case_sets[0]);
    reg_write(MAP_SET, case_sets[0], TAG_SET);
    program_triggers_from_file();
    start_running();
    stream_stop = 1'b0;
    fork
      stream_until_stopped(5, 0);
      begin
        for (int i = 0; i < 48; i++) begin
          repeat (6 + i % 5) @(negedge hclk);
          stop_running();
          repeat (i % 7) @(negedge hclk);
          start_running();
          complete = 1'b1;
          for (int p = 0; p < 8; p++)
            complete &= pause_positions[p] > 0 && resume_positions[p] > 0;
          if (complete && i >= 16)
            break;
        end
        repeat (8) @(negedge hclk);
        stream_stop = 1'b1;
      end
    join
    wait_resolved();
    for (int p = 0; p < 8; p++)
      check(pause_positions[p] > 0 && resume_positions[p] > 0,
            $sformatf("pause or resume never requested at cycle %0d of a sample (%0d, %0d)", p, pause_positions[p], resume_positions[p]));
    check(dropped > 0, "no sample was refused during a pause");
    check_counters();

    // frame_start at the last STARTING edge and at the first RUNNING edge, from each hclk phase
    for (int k = 0; k < 10; k++) begin
      stop_running();
      repeat (k % 5) @(negedge hclk);
      start_with_sample(START_CYCLES - 1 + k % 2, k);
    end
    check(starting_refused == 5 && starting_accepted == 5,
          $sformatf("%0d samples at the last STARTING edge and %0d at the first RUNNING edge, 5 of each wanted",
                    starting_refused, starting_accepted));

    // run cleared while STARTING: PAUSED at the next edge, so the first RUNNING edge accepts nothing
    for (int k = 0; k < 5; k++) begin
      stop_running();
      repeat (k) @(negedge hclk);
      abort_start(k);
      start_running();
    end
    check_counters();
  endtask

  task automatic abort_start(input int index);
    int decided_before;
    int state;
    decided_before = decisions;
    fork
      begin
        reg_write(CONTROL, 32'h1, TAG_RESUME);
        reg_write(CONTROL, 32'h0, TAG_PAUSE);
        check(pause_edge < starting_edge + START_CYCLES,
              $sformatf("run cleared at edge %0d, after STARTING ended at edge %0d", pause_edge, starting_edge + START_CYCLES - 1));
        read_status(state);
        status_seen[state] = 1'b1;
        check(state == PAUSED, $sformatf("STATUS %0d after edge %0d, run cleared in STARTING at edge %0d", state, perform_edge - 1, pause_edge));
        state_paused = 1'b1;
      end
      begin
        @(starting_known);
        @(negedge core_clk);
        while (core_cycle < starting_edge + START_CYCLES - 2)
          @(negedge core_clk);
        send_sample(index);
        idle_beats(1);
      end
    join
    wait_resolved();
    check(decisions == decided_before, "a sample was accepted after run was cleared in STARTING");
  endtask

  // a sample whose frame_start is sampled a given number of edges after the state leaves PAUSED
  int starting_refused = 0;
  int starting_accepted = 0;

  task automatic start_with_sample(input int offset, input int index);
    int     decided_before;
    longint start;
    decided_before = decisions;
    fork
      start_running();
      begin
        @(starting_known);
        start = starting_edge + offset;
        @(negedge core_clk);
        while (core_cycle < start - 2)
          @(negedge core_clk);
        send_sample(index);
        idle_beats(1);
        check(last_frame_start_edge == start, $sformatf("frame_start at edge %0d, %0d wanted", last_frame_start_edge, start));
      end
    join
    wait_resolved();
    if (offset < START_CYCLES) begin
      starting_refused++;
      check(decisions == decided_before, $sformatf("sample with frame_start %0d edges into STARTING was decided", offset + 1));
    end else begin
      starting_accepted++;
      check(decisions == decided_before + 1, "sample with frame_start at the first RUNNING edge was not decided");
    end
  endtask

  // set changes written in each cycle of a running sample
  task automatic run_set_change();
    int  first;
    int  second;
    bit  complete;
    load_case(case_for("sets"));
    check(case_sets.size() >= 2, "the set change case needs two sets");
    first = case_sets[0];
    second = case_sets[case_sets.size() - 1];
    load_map_set(first);
    load_map_set(second);
    reg_write(MAP_SET, first, TAG_SET);
    program_triggers_from_file(1'b1);
    start_running();
    stream_stop = 1'b0;
    fork
      stream_until_stopped(7, 0);
      begin
        for (int i = 0; i < 64; i++) begin
          repeat (8) @(negedge hclk);
          aim_grid(i % 8);
          reg_write(MAP_SET, i % 2 == 0 ? second : first, TAG_SET);
          set_positions[grid_position()]++;
          complete = 1'b1;
          for (int p = 0; p < 8; p++)
            complete &= set_positions[p] > 0;
          if (complete && i >= 24)
            break;
        end
        repeat (8) @(negedge hclk);
        stream_stop = 1'b1;
      end
    join
    wait_resolved();
    for (int p = 0; p < 8; p++)
      check(set_positions[p] > 0, $sformatf("no set change written at cycle %0d of a sample", p));
    check(decisions_distinct >= 4, $sformatf("only %0d samples around a set change had results that tell the sets apart", decisions_distinct));
    reg_expect(MAP_SET, set_events[set_events.size() - 1].value);
    check_counters();
  endtask

  // register map, sizes, unmapped addresses and map access rules
  logic [15:0] register_addresses [$];
  logic [31:0] register_masks [$];

  task automatic collect_registers();
    register_addresses = '{CONTROL, MAP_SET, STATUS, FRAME_ERRORS, SAMPLE_COUNT, RATE_CLEAR, INFO};
    register_masks = '{32'h1, 32'hF, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    for (int t = 0; t < 8; t++) begin
      register_addresses.push_back(trig_address(t, TRIG_CONFIG));
      register_masks.push_back(32'h8000_000F);
      register_addresses.push_back(trig_address(t, TRIG_LOW));
      register_masks.push_back(32'h3FF);
      register_addresses.push_back(trig_address(t, TRIG_HIGH));
      register_masks.push_back(32'h3FF);
      register_addresses.push_back(trig_address(t, TRIG_PRESCALE));
      register_masks.push_back(32'hFFFF);
      register_addresses.push_back(trig_address(t, TRIG_RATE));
      register_masks.push_back(32'h0);
    end
  endtask

  function automatic logic [31:0] shadow_of(input logic [15:0] address);
    int t;
    if (address == INFO)
      return window_columns;
    if (address >= 16'h0100 && address < 16'h0200) begin
      t = (address - 16'h0100) / 32;
      case ((address - 16'h0100) % 32)
        TRIG_CONFIG: return trig_config[t];
        TRIG_LOW: return trig_low[t];
        TRIG_HIGH: return trig_high[t];
        TRIG_PRESCALE: return trig_prescale[t];
        TRIG_RATE: return 32'(rate_expected[t]);
        default: return 0;
      endcase
    end
    return 0;
  endfunction

  task automatic check_trigger_registers();
    for (int t = 0; t < 8; t++) begin
      reg_expect(trig_address(t, TRIG_CONFIG), trig_config[t]);
      reg_expect(trig_address(t, TRIG_LOW), trig_low[t]);
      reg_expect(trig_address(t, TRIG_HIGH), trig_high[t]);
      reg_expect(trig_address(t, TRIG_PRESCALE), trig_prescale[t]);
    end
  endtask

  task automatic map_read_expect(input int set, input int phi);
    logic [31:0] data;
    logic [31:0] value;
    reg_read(map_address(set, phi), data);
    value = {map_memory[set * 512 + 4 * phi + 3], map_memory[set * 512 + 4 * phi + 2],
             map_memory[set * 512 + 4 * phi + 1], map_memory[set * 512 + 4 * phi]};
    check(data == value, $sformatf("map set %0d phi %0d read %08h, expected %08h", set, phi, data, value));
  endtask

  task automatic map_write(input int set, input int phi, input int eta, input logic [2:0] size, input logic [31:0] data);
    logic [15:0] address;
    address = map_address(set, phi) + 16'(eta);
    reg_write_sized(address, size, data);
    for (int lane = 0; lane < (1 << size); lane++) begin
      map_memory[set * 512 + 4 * phi + eta + lane] = data[8 * lane +: 8];
      map_known[set * 512 + 4 * phi + eta + lane] = 1'b1;
    end
  endtask

  task automatic reg_write_sized(input logic [15:0] address, input logic [2:0] size, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit aborted;
    ahb_transfer(1'b1, address, size, data, TAG_NONE, unused, error, aborted);
    check(!error && !aborted, $sformatf("write of %04h size %0d: %s", address, size, aborted ? "abandoned" : "ERROR response"));
    transfers_checked++;
  endtask

  task automatic read_sized_expect(input logic [15:0] address, input logic [2:0] size, input logic [31:0] value);
    logic [31:0] data;
    logic [31:0] mask;
    bit error;
    bit aborted;
    ahb_transfer(1'b0, address, size, 32'h0, TAG_NONE, data, error, aborted);
    check(!error && !aborted, $sformatf("read of %04h size %0d: %s", address, size, aborted ? "abandoned" : "ERROR response"));
    transfers_checked++;
    mask = size == 3'd0 ? 32'hFF : size == 3'd1 ? 32'hFFFF : 32'hFFFF_FFFF;
    data = (data >> (8 * (size == 3'd2 ? 0 : int'(address[1:0])))) & mask;
    check(data == (value & mask), $sformatf("read of %04h size %0d gave %0h, expected %0h", address, size, data, value & mask));
  endtask

  // a transfer with no wait-free slot: another slave stretches its data phase while this block's address is held
  task automatic transfer_after_other(input int waits, input logic [15:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    @(negedge hclk);
    other_select = 1'b1;
    other_waits = waits;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'hF000;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(posedge hclk);
    @(negedge hclk);
    other_select = 1'b0;
    drive_now = 1'b1;
    ahb_transfer(1'b0, address, 3'd2, 32'h0, TAG_NONE, data, error, aborted);
    check(!error && !aborted, $sformatf("read of %04h after another slave's wait states failed", address));
    transfers_checked++;
  endtask

  task automatic idle_and_busy(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_htrans = i % 2 == 0 ? 2'b00 : 2'b01;
      ahb_haddr = 16'(4 * i);
      ahb_hwrite = i % 3 == 0;
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (2) @(negedge hclk);
  endtask

  // SEQ beats, bursts of every kind and pipelined single transfers, all while paused
  task automatic bursts();
    bit          writes [$];
    logic [15:0] addresses [$];
    logic [31:0] data [$];
    logic [31:0] word;
    int          lane;

    // trigger registers by INCR4 writes, then INCR8 reads that run into the unmapped words
    for (int t = 0; t < 8; t++) begin
      writes = '{1, 1, 1, 1};
      addresses = '{trig_address(t, TRIG_CONFIG), trig_address(t, TRIG_LOW), trig_address(t, TRIG_HIGH), trig_address(t, TRIG_PRESCALE)};
      data = '{32'h8000_0005 ^ 32'(t), 32'h100 + 32'(3 * t), 32'h2F0 - 32'(t), 32'h40 + 32'(t)};
      ahb_burst(writes, addresses, 3'd2, data, 3'b011, t % 3);
      foreach (addresses[i]) begin
        check(!burst_error[i], $sformatf("INCR4 write beat %0d to %04h answered with ERROR", i, addresses[i]));
        note_write(addresses[i], data[i]);
      end
    end
    for (int t = 0; t < 8; t++) begin
      writes = '{0, 0, 0, 0, 0, 0, 0, 0};
      addresses.delete();
      data.delete();
      for (int i = 0; i < 8; i++) begin
        addresses.push_back(trig_address(t, 4 * i));
        data.push_back(32'h0);
      end
      ahb_burst(writes, addresses, 3'd2, data, 3'b101, t % 4);
      for (int i = 0; i < 8; i++) begin
        check(burst_error[i] == (i >= 5), $sformatf("INCR8 read beat %0d of %04h: %s", i, addresses[i], burst_error[i] ? "ERROR" : "OKAY"));
        if (i < 5)
          check(burst_data[i] == shadow_of(addresses[i]), $sformatf("INCR8 read beat %0d of %04h gave %08h, expected %08h",
                                                                    i, addresses[i], burst_data[i], shadow_of(addresses[i])));
      end
    end
    check_trigger_registers();

    // map words by INCR16 writes, read back by an undefined-length INCR with BUSY cycles
    writes.delete();
    addresses.delete();
    data.delete();
    for (int phi = 0; phi < 16; phi++) begin
      writes.push_back(1'b1);
      addresses.push_back(map_address(6, phi));
      data.push_back({8'(phi), 8'hC3, 8'(phi) ^ 8'h3C, 8'(17 * phi)});
    end
    ahb_burst(writes, addresses, 3'd2, data, 3'b111, 0);
    foreach (addresses[i]) begin
      check(!burst_error[i], $sformatf("INCR16 map write beat %0d answered with ERROR", i));
      for (int eta = 0; eta < 4; eta++)
        map_memory[6 * 512 + 4 * i + eta] = data[i][8 * eta +: 8];
    end
    foreach (writes[i])
      writes[i] = 1'b0;
    ahb_burst(writes, addresses, 3'd2, data, 3'b001, 3);
    foreach (addresses[i]) begin
      check(!burst_error[i], $sformatf("INCR map read beat %0d answered with ERROR", i));
      check(burst_data[i] == data[i], $sformatf("INCR map read beat %0d of %04h gave %08h, expected %08h", i, addresses[i], burst_data[i], data[i]));
    end

    // bytes by INCR8, halfwords by WRAP4 from the middle of their 8-byte block
    writes = '{1, 1, 1, 1, 1, 1, 1, 1};
    addresses.delete();
    data.delete();
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(map_address(6, 20) + 16'(i));
      data.push_back(32'hA0 + 32'(i * 9));
    end
    ahb_burst(writes, addresses, 3'd0, data, 3'b101, 0);
    foreach (addresses[i]) begin
      check(!burst_error[i], $sformatf("INCR8 byte write beat %0d answered with ERROR", i));
      map_memory[6 * 512 + 80 + i] = data[i][7:0];
    end
    writes = '{0, 0, 0, 0};
    addresses = '{map_address(6, 21) + 16'd2, map_address(6, 20), map_address(6, 20) + 16'd2, map_address(6, 21)};
    data = '{0, 0, 0, 0};
    ahb_burst(writes, addresses, 3'd1, data, 3'b010, 2);
    foreach (addresses[i]) begin
      lane = int'(addresses[i] - MAP_BASE);
      word = {16'h0, map_memory[lane + 1], map_memory[lane]};
      check(!burst_error[i] && burst_data[i][16 * int'(addresses[i][1]) +: 16] == word[15:0],
            $sformatf("WRAP4 halfword read beat %0d of %04h gave %08h, expected %04h in its lanes", i, addresses[i], burst_data[i], word[15:0]));
    end

    // words by WRAP8 from the middle of their 32-byte block
    writes = '{1, 1, 1, 1, 1, 1, 1, 1};
    addresses.delete();
    data.delete();
    for (int i = 0; i < 8; i++) begin
      addresses.push_back(map_address(6, 32 + (4 + i) % 8));
      data.push_back(32'h5A00_0000 | 32'(i * 257));
    end
    ahb_burst(writes, addresses, 3'd2, data, 3'b100, 0);
    foreach (addresses[i]) begin
      check(!burst_error[i], $sformatf("WRAP8 map write beat %0d answered with ERROR", i));
      for (int eta = 0; eta < 4; eta++)
        map_memory[6 * 512 + 4 * (32 + (4 + i) % 8) + eta] = data[i][8 * eta +: 8];
    end
    for (int phi = 20; phi < 40; phi++)
      if (phi < 22 || phi >= 32)
        map_read_expect(6, phi);

    // single transfers back to back, each read in the data phase of the write to its address
    writes.delete();
    addresses.delete();
    data.delete();
    for (int i = 0; i < 6; i++) begin
      word = i < 3 ? trig_address(i, TRIG_HIGH) : map_address(6, 40 + i);
      writes.push_back(1'b1);
      addresses.push_back(word[15:0]);
      data.push_back(32'h0000_0155 * (i + 1));
      writes.push_back(1'b0);
      addresses.push_back(word[15:0]);
      data.push_back(32'h0);
    end
    ahb_burst(writes, addresses, 3'd2, data, 3'b000, 0);
    for (int i = 0; i < 12; i += 2) begin
      check(!burst_error[i] && !burst_error[i + 1], $sformatf("back to back write and read of %04h answered with ERROR", addresses[i]));
      if (addresses[i] < MAP_BASE) begin
        note_write(addresses[i], data[i]);
        check(burst_data[i + 1] == shadow_of(addresses[i]), $sformatf("read after the write of %04h gave %08h, expected %08h",
                                                                      addresses[i], burst_data[i + 1], shadow_of(addresses[i])));
      end else begin
        for (int eta = 0; eta < 4; eta++)
          map_memory[int'(addresses[i] - MAP_BASE) + eta] = data[i][8 * eta +: 8];
        check(burst_data[i + 1] == data[i], $sformatf("read after the write of %04h gave %08h, expected %08h",
                                                      addresses[i], burst_data[i + 1], data[i]));
      end
    end
    check_trigger_registers();
  endtask

  task automatic run_map_access();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [15:0] unmapped [$];
    bit error;
    bit aborted;
    int state;

    load_case(case_for("short"));
    collect_registers();

    // reset values
    foreach (register_addresses[i])
      reg_expect(register_addresses[i], register_addresses[i] == INFO ? window_columns : 0);

    // field widths
    reg_write(CONTROL, 32'hFFFF_FFFE);
    reg_expect(CONTROL, 32'h0);
    reg_write(MAP_SET, 32'hFFFF_FFF5);
    reg_expect(MAP_SET, 32'h5);
    reg_write(MAP_SET, 32'h0);
    for (int t = 0; t < 8; t++) begin
      reg_write(trig_address(t, TRIG_CONFIG), 32'h7FFF_FFF0 | (t == 3 ? 32'hFFFF_FFFF : 32'h0));
      reg_write(trig_address(t, TRIG_LOW), 32'hFFFF_FC00 + 32'(17 * t));
      reg_write(trig_address(t, TRIG_HIGH), 32'hFFFF_FFFF - 32'(t));
      reg_write(trig_address(t, TRIG_PRESCALE), 32'hABCD_0000 + 32'(t * 257));
    end
    check_trigger_registers();

    // read-only and write-only registers
    reg_write(STATUS, 32'hFFFF_FFFF);
    reg_write(INFO, 32'hFFFF_FFF0);
    reg_write(RATE_CLEAR, 32'hFF);
    for (int t = 0; t < 8; t++)
      reg_write(trig_address(t, TRIG_RATE), 32'h1234_5678);
    reg_expect(STATUS, PAUSED);
    reg_expect(INFO, window_columns);
    reg_expect(RATE_CLEAR, 32'h0);
    for (int t = 0; t < 8; t++)
      reg_expect(trig_address(t, TRIG_RATE), 32'h0);

    // sizes
    expect_error(1'b1, CONTROL, 3'd0, 32'h1);
    expect_error(1'b1, MAP_SET, 3'd1, 32'h3);
    expect_error(1'b0, STATUS, 3'd0);
    expect_error(1'b0, trig_address(2, TRIG_LOW), 3'd1);
    expect_error(1'b1, trig_address(5, TRIG_HIGH), 3'd3, 32'h0);
    expect_error(1'b1, map_address(1, 7), 3'd3, 32'h0);
    expect_error(1'b0, map_address(1, 7), 3'd4);
    reg_expect(CONTROL, 32'h0);
    reg_expect(MAP_SET, 32'h0);

    // unmapped addresses
    unmapped = '{16'h001C, 16'h0020, 16'h0080, 16'h00FC, 16'h0114, 16'h0118, 16'h011C, 16'h0134,
                 16'h01FC, 16'h0200, 16'h1000, 16'h1FFC, 16'h4000, 16'h8000, 16'hC000, 16'hFFFC};
    foreach (unmapped[i]) begin
      expect_error(1'b1, unmapped[i], 3'd2, 32'hFFFF_FFFF);
      expect_error(1'b0, unmapped[i], 3'd2);
    end
    check_trigger_registers();
    reg_expect(CONTROL, 32'h0);

    // IDLE and BUSY transfers, and an address phase held by another slave's wait states
    idle_and_busy(6);
    transfer_after_other(3, INFO, data);
    check(data == window_columns, $sformatf("INFO after another slave's transfer read %08h", data));
    transfer_after_other(0, trig_address(3, TRIG_PRESCALE), data);
    check(data == trig_prescale[3], "TRIG_PRESCALE after another slave's transfer read wrong");

    // map byte, halfword and word access while paused
    for (int phi = 0; phi < 4; phi++) begin
      map_write(9, phi, 0, 3'd2, 32'h0102_0304 * (phi + 1));
      map_write(9, phi, phi, 3'd0, 32'hA0 + phi);
      map_write(9, phi, 2 * (phi % 2), 3'd1, 32'hBEEF - phi);
    end
    for (int phi = 0; phi < 4; phi++) begin
      map_read_expect(9, phi);
      for (int eta = 0; eta < 4; eta++)
        read_sized_expect(map_address(9, phi) + 16'(eta), 3'd0, {24'h0, map_memory[9 * 512 + 4 * phi + eta]});
      for (int half = 0; half < 2; half++)
        read_sized_expect(map_address(9, phi) + 16'(2 * half), 3'd1,
                          {16'h0, map_memory[9 * 512 + 4 * phi + 2 * half + 1], map_memory[9 * 512 + 4 * phi + 2 * half]});
    end

    bursts();

    // a whole set of the case and a set of distinct words, read back to show no aliasing
    for (int t = 0; t < 8; t++)
      program_trigger(t, 32'h0, 0, 0, 0);
    load_map_set(case_sets[0]);
    for (int phi = 0; phi < 128; phi++)
      map_write(15, phi, 0, 3'd2, {8'(phi), 8'(phi) ^ 8'h5A, 8'hF0 | 8'(phi % 16), 8'(phi * 3)});
    for (int phi = 0; phi < 128; phi++) begin
      map_read_expect(case_sets[0], phi);
      map_read_expect(15, phi);
    end

    // map access refused while starting, running and pausing, with trigger results unchanged
    program_triggers_from_file();
    reg_write(MAP_SET, case_sets[0], TAG_SET);
    file_fire_valid = 1'b1;
    reg_write(CONTROL, 32'h1, TAG_RESUME);
    expect_error(1'b1, map_address(15, 5), 3'd2, 32'hDEAD_BEEF);
    start_running();
    stream_stop = 1'b0;
    fork
      stream_until_stopped(0, 0);
      begin
        for (int phi = 0; phi < 6; phi++) begin
          expect_error(1'b1, map_address(case_sets[0], phi), 3'(phi % 3), 32'h5555_5555);
          expect_error(1'b0, map_address(15, phi), 3'(phi % 3));
        end
        reg_expect(STATUS, RUNNING);
        stream_stop = 1'b1;
      end
    join
    acceptance_uncertain = 1'b1;
    repeat (2) @(negedge hclk);
    reg_write(CONTROL, 32'h0, TAG_PAUSE);
    old_word = {map_memory[15 * 512 + 4 * 40 + 3], map_memory[15 * 512 + 4 * 40 + 2], map_memory[15 * 512 + 4 * 40 + 1], map_memory[15 * 512 + 4 * 40]};
    ahb_transfer(1'b1, map_address(15, 40), 3'd2, ~old_word, TAG_NONE, data, error, aborted);
    transfers_checked++;
    if (!error)
      for (int eta = 0; eta < 4; eta++)
        map_memory[15 * 512 + 4 * 40 + eta] = ~old_word[8 * eta +: 8];
    do begin
      read_status(state);
      check_pausing(state, perform_edge - 1);
    end while (state != PAUSED && transfers < 2000);
    state_paused = 1'b1;
    acceptance_uncertain = 1'b0;
    wait_resolved();
    for (int phi = 0; phi < 6; phi++) begin
      map_read_expect(case_sets[0], phi);
      map_read_expect(15, phi);
    end
    map_read_expect(15, 40);
    map_read_expect(15, 5);

    // clear on write
    check(sample_count_expected > 0, "no samples decided in the map access run");
    reg_expect(SAMPLE_COUNT, 32'(sample_count_expected));
    reg_write(SAMPLE_COUNT, 32'hFFFF_FFFF);
    reg_expect(SAMPLE_COUNT, 32'h0);
    check_counters();
  endtask

  // core reset alone
  task automatic check_after_core_reset();
    reg_expect(CONTROL, 32'h0);
    reg_expect(MAP_SET, 32'h0);
    reg_expect(STATUS, PAUSED);
    reg_expect(SAMPLE_COUNT, 32'h0);
    reg_expect(FRAME_ERRORS, 32'h0);
    reg_expect(INFO, window_columns);
    check_trigger_registers();
    for (int t = 0; t < 8; t++)
      reg_expect(trig_address(t, TRIG_RATE), 32'h0);
  endtask

  task automatic restart_case(input int set);
    reg_write(MAP_SET, set, TAG_SET);
    program_triggers_from_file();
    start_running();
  endtask

  task automatic start_short_case();
    load_case(case_for("short"));
    load_map_set(case_sets[0]);
    restart_case(case_sets[0]);
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] seen;
    bit error;
    bit aborted;
    bit served;
    int phi;

    start_short_case();

    // core reset in mid-traffic
    stream_stop = 1'b0;
    fork
      stream_until_stopped(0, 0);
      begin
        repeat (60) @(negedge core_clk);
        #3.3;
        core_rst_n = 1'b0;
        note_core_reset();
        fork
          begin
            repeat (5) @(negedge hclk);
            ahb_transfer(1'b0, STATUS, 3'd2, 32'h0, TAG_NONE, data, error, aborted);
            check(error, "read during core reset answered OKAY");
          end
          wait_core_reset_length();
        join
        core_rst_n = 1'b1;
        repeat (40) @(negedge core_clk);
        stream_stop = 1'b1;
      end
    join
    repeat (RECOVERY_HCLK) @(negedge hclk);
    check_after_core_reset();
    for (int p = 0; p < 128; p += 9)
      map_read_expect(case_sets[0], p);
    restart_case(case_sets[0]);
    file_fire_valid = 1'b1;
    for (int i = 0; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check_counters();
    stop_running();
    idle_core_reset();

    // core reset in each part of a register write, then at once an access, then one after recovery
    for (int k = 0; k < 36; k++) begin
      fork
        begin
          ahb_transfer(1'b1, trig_address(0, TRIG_LOW), 3'd2, 32'h100 + k, TAG_NONE, data, error, aborted);
          served = !error && !aborted;
        end
        begin
          #(1.3 + 8.7 * k);
          full_core_reset();
        end
      join
      ahb_transfer(1'b0, trig_address(0, TRIG_LOW), 3'd2, 32'h0, TAG_NONE, data, error, aborted);
      if (!error && !aborted)
        check(data == 32'h0, $sformatf("first access after core reset read TRIG_LOW_0 %08h, expected its reset value", data));
      repeat (RECOVERY_HCLK) @(negedge hclk);
      reg_expect(trig_address(0, TRIG_LOW), 32'h0);
      reg_write(trig_address(1, TRIG_HIGH), 32'h200 + k);
      reg_expect(trig_address(1, TRIG_HIGH), 32'h200 + k);
      reg_expect(CONTROL, 32'h0);
      reg_expect(INFO, window_columns);
    end

    // writes sampled just after core_rst_n falls, before and as the fabric end sees the reset
    for (int k = 0; k < 16; k++) begin
      fork
        begin
          full_core_reset();
        end
        begin
          #(0.7 + 4.3 * k);
          ahb_transfer(1'b1, trig_address(0, TRIG_LOW), 3'd2, 32'h300 + k, TAG_NONE, data, error, aborted);
          transfers_checked++;
          check(error && !aborted, $sformatf("write started %0.1f ns into a core reset: %s", 0.7 + 4.3 * k, aborted ? "abandoned" : "OKAY"));
        end
      join
      repeat (RECOVERY_HCLK) @(negedge hclk);
      reg_expect(trig_address(0, TRIG_LOW), 32'h0);
    end

    // a read whose data phase spans the release of core reset
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          full_core_reset();
        end
        begin
          #(CORE_RESET_CYCLES * core_period - 45.0 + 9.3 * k);
          ahb_transfer(1'b0, INFO, 3'd2, 32'h0, TAG_NONE, data, error, aborted);
          transfers_checked++;
          check(error || data == window_columns, $sformatf("INFO read across core reset release gave %08h with OKAY", data));
        end
      join
      repeat (RECOVERY_HCLK) @(negedge hclk);
      reg_expect(INFO, window_columns);
    end

    // core reset during a map write: the word is written whole or not at all, and no other word changes
    for (phi = 0; phi < 34; phi++)
      map_write(2, phi, 0, 3'd2, 32'h1111_1111 * (phi % 15 + 1));
    for (int k = 0; k < 32; k++) begin
      phi = k + 1;
      old_word = {map_memory[2 * 512 + 4 * phi + 3], map_memory[2 * 512 + 4 * phi + 2], map_memory[2 * 512 + 4 * phi + 1], map_memory[2 * 512 + 4 * phi]};
      new_word = ~old_word ^ 32'(k << 8);
      fork
        ahb_transfer(1'b1, map_address(2, phi), 3'd2, new_word, TAG_NONE, data, error, aborted);
        begin
          #(1.7 + 9.1 * k);
          full_core_reset();
        end
      join
      repeat (RECOVERY_HCLK) @(negedge hclk);
      reg_read(map_address(2, phi), seen);
      check(seen == old_word || seen == new_word, $sformatf("map set 2 phi %0d, written with core_rst_n low %0.1f ns into the write (%s), reads %08h after release, neither old %08h nor new %08h",
                                                           phi, 1.7 + 9.1 * k, aborted ? "abandoned" : error ? "ERROR" : "OKAY", seen, old_word, new_word));
      for (int eta = 0; eta < 4; eta++)
        map_memory[2 * 512 + 4 * phi + eta] = seen[8 * eta +: 8];
      map_read_expect(2, phi - 1);
      map_read_expect(2, phi + 1);
      map_read_expect(case_sets[0], phi);
    end
  endtask

  // A core reset while paused, with no sample in flight and no transfer, meets every gated bank
  // closed. Counters, MAP_SET and the trigger registers are moved off their reset values first.
  task automatic idle_core_reset();
    bit any_rate;
    breaks_allowed = 1'b1;
    send_beats(0, 3);
    frame_errors_expected++;
    idle_beats(4);
    breaks_allowed = 1'b0;
    reg_write(MAP_SET, 4'(case_sets[0] + 7), TAG_SET);
    reg_expect(MAP_SET, 4'(case_sets[0] + 7));
    reg_write(trig_address(5, TRIG_PRESCALE), 32'h0000_ABCD);
    check_counters();
    check_trigger_registers();
    any_rate = 1'b0;
    for (int t = 0; t < 8; t++)
      any_rate |= rate_expected[t] != 0;
    check(sample_count_expected > 0 && frame_errors_expected > 0 && any_rate,
          "idle core reset: a counter is already at its reset value");

    repeat (12) @(negedge core_clk);
    #4.1;
    full_core_reset();
    repeat (RECOVERY_HCLK) @(negedge hclk);
    check_after_core_reset();
    for (int p = 3; p < 128; p += 31)
      map_read_expect(case_sets[0], p);

    // first samples after the reset
    restart_case(case_sets[0]);
    file_fire_valid = 1'b1;
    for (int i = 0; i < 8; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check_counters();
    stop_running();
  endtask

  task automatic wait_core_reset_length();
    #(CORE_RESET_CYCLES * core_period + 0.2);
  endtask

  task automatic full_core_reset();
    core_reset_pulse(CORE_RESET_CYCLES * core_period + 0.2);
  endtask

  // fabric reset alone while triggering runs
  task automatic run_fabric_reset();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] first;
    logic [31:0] again;
    bit error;
    bit aborted;

    start_short_case();
    stream_stop = 1'b0;
    fork
      stream_until_stopped(0, 0);
      begin
        for (int k = 0; k < 30; k++) begin
          old_value = trig_low[6];
          fork
            ahb_transfer(1'b1, trig_address(6, TRIG_LOW), 3'd2, 32'h40 + k, TAG_NONE, data, error, aborted);
            begin
              #(1.9 + 11.3 * k);
              fabric_reset_assert();
            end
          join
          fabric_reset_release(FABRIC_RESET_CYCLES);
          drive_now = 1'b1;
          reg_write(trig_address(6, TRIG_HIGH), 32'h300 + k);
          reg_expect(trig_address(6, TRIG_HIGH), 32'h300 + k);
          reg_read(trig_address(6, TRIG_LOW), first);
          check(first == old_value || first == 32'h40 + k,
                $sformatf("register written across hresetn reads %08h, neither %08h nor %08h", first, old_value, 32'h40 + k));
          repeat (8) @(negedge hclk);
          reg_read(trig_address(6, TRIG_LOW), again);
          check(again == first, $sformatf("register written across hresetn changed later, %08h then %08h", first, again));
          trig_low[6] = first;
          reg_expect(INFO, window_columns);
          reg_expect(STATUS, RUNNING);
        end
        stream_stop = 1'b1;
      end
    join
    wait_resolved();
    check_counters();
  endtask

  // both resets at their minimum lengths, alone and together, from random states
  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [31:0] value;
    bit error;
    bit aborted;
    bit running;
    bit core_hit;
    int kind;
    int state;
    real offset;
    real skew;

    start_short_case();
    running = 1'b1;
    for (int k = 0; k < 30; k++) begin
      kind = k % 3;
      offset = 0.9 + 10.3 * k + $urandom_range(0, 9);
      skew = real'($urandom_range(0, 200)) - 100.0;
      if ($urandom_range(0, 3) == 0 && running) begin
        stop_running();
        running = 1'b0;
      end else if (!running) begin
        start_running();
        running = 1'b1;
      end
      old_value = trig_low[6];
      value = 32'h80 + k;
      core_hit = kind != 1;
      stream_stop = 1'b0;
      fork
        if (running) stream_until_stopped(k % 4, k);
        begin
          fork
            ahb_transfer(1'b1, running || $urandom_range(0, 1) ? trig_address(6, TRIG_LOW) : map_address(11, k),
                         3'd2, value, TAG_NONE, data, error, aborted);
            if (kind != 1) begin
              #(offset);
              full_core_reset();
            end
            if (kind != 0) begin
              #(kind == 2 ? (offset + skew > 0.5 ? offset + skew : 0.5) : offset);
              fabric_reset_assert();
              fabric_reset_release(FABRIC_RESET_CYCLES);
              drive_now = 1'b1;
            end
          join
          ahb_transfer(1'b0, trig_address(6, TRIG_LOW), 3'd2, 32'h0, TAG_NONE, data, error, aborted);
          transfers_checked++;
          if (!error && !aborted && core_hit)
            check(data == 32'h0 || data == value && kind == 2, $sformatf("first access after reset read %08h", data));
          repeat (RECOVERY_HCLK) @(negedge hclk);
          stream_stop = 1'b1;
        end
      join
      reg_read(trig_address(6, TRIG_LOW), data);
      if (core_hit) begin
        running = 1'b0;
        check(data == 32'h0 || kind == 2 && data == value, $sformatf("TRIG_LOW_6 %08h after core reset", data));
        trig_low[6] = data;
        reg_expect(CONTROL, 32'h0);
        reg_expect(STATUS, PAUSED);
        reg_expect(SAMPLE_COUNT, 32'h0);
      end else begin
        check(data == old_value || data == value, $sformatf("TRIG_LOW_6 %08h after fabric reset, neither %08h nor %08h", data, old_value, value));
        trig_low[6] = data;
      end
      reg_expect(INFO, window_columns);
      wait_resolved();
      if (core_hit) begin
        map_read_expect(case_sets[0], k);
        restart_case(case_sets[0]);
        running = 1'b1;
      end
      for (int i = 0; i < 3; i++)
        send_sample((k + i) % sample_total);
      idle_beats(1);
      wait_resolved();
      check_counters();
    end
  endtask

  // broken samples, gaps and stray beats
  task automatic run_framing();
    int index;
    start_short_case();
    breaks_allowed = 1'b1;
    index = 0;
    send_sample(index++ % sample_total);
    send_sample(index++ % sample_total);
    for (int k = 1; k < 8; k++) begin
      send_beats(index++ % sample_total, k);
      frame_errors_expected++;
      idle_beats(1 + k % 2);
      send_sample(index++ % sample_total);
    end
    for (int k = 1; k < 8; k++) begin
      send_beats(index++ % sample_total, k);
      frame_errors_expected++;
      send_sample(index++ % sample_total);
    end
    for (int gap = 1; gap < 6; gap++) begin
      idle_beats(gap);
      send_sample(index++ % sample_total);
    end
    stray_beats(3, 1'b1);
    idle_beats(2);
    stray_beats(2, 1'b0);
    send_sample(index++ % sample_total);
    stray_beats(2, 1'b1);
    send_sample(index++ % sample_total);
    stray_beats(1, 1'b0);
    send_sample(index++ % sample_total);
    idle_beats(1);
    wait_resolved();
    check(frame_errors_expected == 14, "framing: broken sample count");
    check_counters();
    reg_write(FRAME_ERRORS, 32'h0000_1234);
    reg_expect(FRAME_ERRORS, 32'h0);

    // saturation, with every frame_start beat breaking the sample that the one before opened
    start_beats(16'hFFFE);
    reg_expect(FRAME_ERRORS, 32'hFFFE);
    start_beats(1);
    reg_expect(FRAME_ERRORS, 32'hFFFF);
    start_beats(3);
    reg_expect(FRAME_ERRORS, 32'hFFFF);

    // clears while a sample breaks at every edge: each clear meets an increment, which counts
    for (int k = 0; k < 5; k++) begin
      logic [31:0] data;
      longint      clear_edge;
      stream_stop = 1'b0;
      fork
        begin
          while (!stream_stop) begin
            @(negedge core_clk);
            frame_valid = 1'b1;
            frame_start = 1'b1;
          end
          idle_beats(1);
        end
        begin
          repeat (3 + k) @(negedge hclk);
          reg_write(FRAME_ERRORS, 32'h0);
          clear_edge = perform_edge;
          reg_read(FRAME_ERRORS, data);
          check(data == perform_edge - clear_edge, $sformatf("FRAME_ERRORS %0d, cleared at edge %0d and read at edge %0d, expected %0d",
                                                             data, clear_edge, perform_edge, perform_edge - clear_edge));
          repeat (2) @(negedge hclk);
          stream_stop = 1'b1;
        end
      join
    end
    reg_write(FRAME_ERRORS, 32'h0);
    send_sample(index++ % sample_total);
    send_sample(index++ % sample_total);
    idle_beats(1);
    wait_resolved();
    check_counters();
    breaks_allowed = 1'b0;
  endtask

  // frame_start beats in consecutive cycles; the last sample opened is broken by the idle beat after
  task automatic start_beats(input int count);
    control_beats(count, 1'b1);
    idle_beats(1);
    frame_errors_expected = frame_errors_expected + count > 16'hFFFF ? 16'hFFFF : frame_errors_expected + count;
  endtask

  // thresholds, prescalers and rate counters
  int low_edge_fires = 0;
  int high_edge_fires = 0;
  int below_low_quiet = 0;
  int above_high_quiet = 0;
  int clear_near_fire = 0;

  function automatic int sum_of(input logic [127:0] record, input logic [3:0] mask);
    int sum;
    sum = 0;
    for (int c = 0; c < 4; c++)
      if (mask[c])
        sum += int'(record[80 + 8 * c +: 8]);
    return sum;
  endfunction

  int trigger_edges [8][4];
  logic [3:0] edge_masks [15] = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'hF, 4'h6, 4'h9, 4'h5, 4'hA, 4'h7, 4'hE, 4'hB, 4'hD};

  // inclusive window whose ends, and the values just outside them, are sums that occur
  function automatic void edge_window(input int sums [$], output int low, output int high);
    bit present [int];
    int ordered [$];
    foreach (sums[i])
      present[sums[i]] = 1'b1;
    ordered = sums.unique();
    ordered.sort();
    low = -1;
    high = -1;
    for (int i = ordered.size() / 4; i < ordered.size() && low < 0; i++)
      if (present.exists(ordered[i] - 1))
        low = ordered[i];
    for (int i = 0; i < ordered.size() && low < 0; i++)
      if (present.exists(ordered[i] - 1))
        low = ordered[i];
    for (int i = 3 * ordered.size() / 4; i >= 0 && high < 0; i--)
      if (present.exists(ordered[i] + 1) && ordered[i] >= low)
        high = ordered[i];
    if (low < 0)
      low = ordered[0];
    if (high < 0)
      high = ordered[ordered.size() - 1];
  endfunction

  int long_prescales [8] = '{255, 256, 511, 65535, 32768, 127, 128, 300};
  longint write_edges [$];
  int     meetings [3] = '{0, 0, 0};

  // enable toggled, window closed and opened, prescale changed
  function automatic logic [31:0] meeting_value(input int field, input int k);
    case (field)
      0: return {k % 3 != 2, 27'h0, 4'hF};
      1: return k % 2 == 0 ? 32'd0 : 32'd1023;
      2: return k % 2 == 0 ? 32'd1023 : 32'd60;
      default: return 32'(k % 4);
    endcase
  endfunction

  task automatic run_triggers();
    int full;
    logic [3:0] masks [8];
    int         sums [$];
    int         sorted [$];
    int         lows [8];
    int         highs [8];
    int         set;
    longint     clear_edge;
    longint     counted;
    logic [31:0] data;

    load_case(case_for("codes"));
    set = case_sets[0];
    load_map_set(set);
    reg_write(MAP_SET, set, TAG_SET);
    masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'hC, 4'hF, 4'hF};

    // windows whose ends are sums that occur, so the inclusive edges are hit
    for (int t = 0; t < 8; t++) begin
      sums.delete();
      for (int i = 0; i < sample_total; i++)
        sums.push_back(sum_of(expected[set][i], masks[t]));
      sorted = sums.unique();
      sorted.sort();
      lows[t] = sorted[sorted.size() / 3];
      highs[t] = t == 7 ? lows[t] : sorted[2 * sorted.size() / 3];
    end
    for (int t = 0; t < 8; t++)
      program_trigger(t, {t != 6, 27'h0, masks[t]}, lows[t], highs[t], 0);
    start_running();
    for (int i = 0; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    for (int t = 0; t < 6; t++) begin
      for (int i = 0; i < sample_total; i++) begin
        int sum;
        sum = sum_of(expected[set][i], masks[t]);
        if (sum == lows[t]) low_edge_fires++;
        if (sum == highs[t]) high_edge_fires++;
        if (sum == lows[t] - 1) below_low_quiet++;
        if (sum == highs[t] + 1) above_high_quiet++;
      end
    end
    check(low_edge_fires > 0 && high_edge_fires > 0 && below_low_quiet + above_high_quiet > 0,
          "threshold edges not reached by the case");
    check_counters();

    // prescalers, and the counter cleared by a configuration write between bursts
    stop_running();
    for (int t = 0; t < 8; t++)
      reg_write(trig_address(t, TRIG_PRESCALE), 1 + (t * 5) % 7);
    start_running();
    for (int i = 0; i < sample_total / 2; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    reg_write(trig_address(1, TRIG_CONFIG), trig_config[1]);
    reg_write(trig_address(2, TRIG_PRESCALE), trig_prescale[2]);
    reg_write(trig_address(5, TRIG_LOW), trig_low[5]);
    for (int i = sample_total / 2; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check_counters();

    // every trigger at both inclusive edges and just outside them, masks rotated over three rounds
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < 8; t++) begin
        masks[t] = edge_masks[(t + 5 * round) % 15];
        sums.delete();
        for (int i = 0; i < sample_total; i++)
          sums.push_back(sum_of(expected[set][i], masks[t]));
        edge_window(sums, lows[t], highs[t]);
        program_trigger(t, {1'b1, 27'h0, masks[t]}, lows[t], highs[t], round == 1 ? 0 : 1 + (t + round) % 3);
      end
      for (int i = 0; i < sample_total; i++) begin
        send_sample(i);
        for (int t = 0; t < 8; t++) begin
          int sum;
          sum = sum_of(expected[set][i], masks[t]);
          if (sum == lows[t]) trigger_edges[t][0]++;
          if (sum == lows[t] - 1) trigger_edges[t][1]++;
          if (sum == highs[t]) trigger_edges[t][2]++;
          if (sum == highs[t] + 1) trigger_edges[t][3]++;
        end
      end
      idle_beats(1);
      wait_resolved();
    end
    for (int t = 0; t < 8; t++)
      check(trigger_edges[t][0] > 0 && trigger_edges[t][1] > 0 && trigger_edges[t][2] > 0 && trigger_edges[t][3] > 0,
            $sformatf("trigger %0d: sums at low, below low, at high and above high seen %0d, %0d, %0d and %0d times",
                      t, trigger_edges[t][0], trigger_edges[t][1], trigger_edges[t][2], trigger_edges[t][3]));
    check_counters();

    // a full sample gives every class 128, so bit 7 of each class term decides
    full = -1;
    for (int i = 0; i < sample_total && full < 0; i++)
      if (expected[set][i][80 +: 32] == 32'h8080_8080)
        full = i;
    check(full >= 0, "the case has no sample with multiplicity 128 in every class");
    if (full >= 0) begin
      for (int round = 0; round < 8; round++) begin
        for (int t = 0; t < 8; t++) begin
          if (round < 4)
            program_trigger(t, 32'h8000_0000 | 32'(1 << ((t + round) % 4)), 0, 127, 0);
          else
            program_trigger(t, 32'h8000_0000 | 32'(1 << ((t + round) % 4)), 128, 1023, 0);
        end
        send_sample(full);
        send_sample((full + 1) % sample_total);
        idle_beats(1);
        wait_resolved();
      end
    end
    check_counters();

    // prescaler counts are cleared by TRIG_CONFIG and TRIG_PRESCALE writes, never by TRIG_LOW or TRIG_HIGH
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 8; t++)
        program_trigger(t, 32'h8000_000F, 0, 1023, 3);
      send_sample(round);
      send_sample(round + 1);
      idle_beats(1);
      wait_resolved();
      for (int t = 0; t < 8; t++) begin
        int field;
        field = 4 * ((t + round) % 4);
        check(prescale_count[t] == 2, $sformatf("trigger %0d prescaler at %0d before the rewrite, 2 expected", t, prescale_count[t]));
        reg_write(trig_address(t, field), shadow_of(trig_address(t, field)));
      end
      for (int i = 0; i < 2; i++)
        send_sample(round + 2 + i);
      idle_beats(1);
      wait_resolved();
    end
    check_counters();

    // prescales that carry the counter past its low byte, every decision a candidate
    for (int t = 0; t < 8; t++)
      program_trigger(t, 32'h8000_000F, 0, 1023, long_prescales[t]);
    reg_write(RATE_CLEAR, 32'hFF);
    for (int round = 0; round < 6; round++)
      for (int i = 0; i < sample_total; i++)
        send_sample(i);
    idle_beats(1);
    wait_resolved();
    check(rate_expected[0] == 2 && rate_expected[1] == 2 && rate_expected[2] == 1 && rate_expected[3] == 0,
          $sformatf("prescales 255, 256, 511 and 65535 over %0d candidates gave %0d, %0d, %0d and %0d fires",
                    6 * sample_total, rate_expected[0], rate_expected[1], rate_expected[2], rate_expected[3]));
    check_counters();

    // configuration writes performed at the edges of running decisions
    for (int t = 0; t < 8; t++)
      program_trigger(t, 32'h8000_000F, 0, 1023, 1 + t % 3);
    write_edges.delete();
    stream_stop = 1'b0;
    fork
      stream_until_stopped(4, 0);
      begin
        for (int k = 0; k < 64; k++) begin
          repeat (2) @(negedge hclk);
          aim_write(k % 4 == 3 ? 1 : -(k % 4));
          reg_write(trig_address(k % 8, 4 * ((k / 8) % 4)), meeting_value((k / 8) % 4, k));
          write_edges.push_back(perform_edge);
        end
        stream_stop = 1'b1;
      end
    join
    wait_resolved();
    foreach (write_edges[i])
      foreach (decision_log[j])
        if (decision_log[j].launch_edge - write_edges[i] <= 2 && decision_log[j].launch_edge >= write_edges[i])
          meetings[decision_log[j].launch_edge - write_edges[i]]++;
    check(meetings[0] >= 8 && meetings[1] >= 8 && meetings[2] >= 8,
          $sformatf("writes performed at the prescaler edge %0d times, one before %0d times and at the compare edge %0d times, 8 of each needed",
                    meetings[0], meetings[1], meetings[2]));
    check_counters();

    // rate clear against increment: triggers 0 and 1 fire on every decision, only 0 is cleared,
    // and a clear performed at a fire's edge leaves that fire counted
    stop_running();
    program_trigger(0, 32'h8000_000F, 0, 1023, 0);
    program_trigger(1, 32'h8000_000F, 0, 1023, 0);
    reg_write(RATE_CLEAR, 32'hFF);
    start_running();
    rate_exact[0] = 1'b0;
    stream_stop = 1'b0;
    decision_log.delete();
    fork
      stream_until_stopped(3, 0);
      begin
        for (int k = 0; k < 40; k++) begin
          repeat (3 + k % 5) @(negedge hclk);
          if (k % 2 == 0)
            aim_write(0);
          reg_write(RATE_CLEAR, 32'h1);
          clear_edge = perform_edge;
          reg_read(trig_address(0, TRIG_RATE), data);
          counted = 0;
          foreach (decision_log[i]) begin
            if (decision_log[i].fire[0] && decision_log[i].launch_edge >= clear_edge && decision_log[i].launch_edge < perform_edge)
              counted++;
            if (decision_log[i].fire[0] && decision_log[i].launch_edge == clear_edge)
              clear_near_fire++;
          end
          check(data == counted, $sformatf("TRIG_RATE_0 %0d, cleared at edge %0d and read at edge %0d, expected %0d",
                                           data, clear_edge, perform_edge, counted));
        end
        stream_stop = 1'b1;
      end
    join
    wait_resolved();
    check(clear_near_fire >= 12, $sformatf("a rate clear met a fire at its edge %0d times, at least 12 needed", clear_near_fire));
    reg_write(RATE_CLEAR, 32'h1);
    rate_exact[0] = 1'b1;
    check_counters();
  endtask

  // mark probes: one block of samples under each set of the case
  task automatic run_probe();
    int block;
    load_case(case_for("probe"));
    block = sample_total / case_sets.size();
    check(block * case_sets.size() == sample_total,
          $sformatf("probe: %0d samples do not split into a block per set (%0d sets)", sample_total, case_sets.size()));
    foreach (case_sets[i])
      load_map_set(case_sets[i]);
    program_triggers_from_file();
    file_fire_valid = 1'b1;
    foreach (case_sets[i]) begin
      reg_write(MAP_SET, case_sets[i], TAG_SET);
      if (i == 0)
        start_running();
      for (int sample = block * i; sample < block * (i + 1); sample++)
        send_sample(sample);
      idle_beats(1);
      wait_resolved();
    end
    check_counters();
  endtask

  // core reset released at a falling edge with a sample starting at once; it breaks after one beat
  task automatic release_with_start();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    note_core_reset();
    wait_core_reset_length();
    @(negedge core_clk);
    core_rst_n = 1'b1;
    decision_expected = 1'b0;
    frame_valid = 1'b1;
    frame_start = 1'b1;
    frame_data = frames[0];
    @(negedge core_clk);
    frame_valid = 1'b0;
    frame_start = 1'b0;
    repeat (RECOVERY_HCLK + 4) @(negedge hclk);
  endtask

  // capture-like test mode: test_mode takes the core reset pin around its synchronizer
  task automatic run_test_mode();
    load_case(case_for("short"));
    breaks_allowed = 1'b1;

    // in function mode the synchronizer holds the core in reset for two more edges, so the start is missed
    release_with_start();
    reg_expect(FRAME_ERRORS, 32'h0);

    // in test mode the core leaves reset with the pin, so the start opens a sample and its break counts
    test_mode = 1'b1;
    release_with_start();
    frame_errors_expected = 1;
    reg_expect(FRAME_ERRORS, 32'h1);
    check_after_core_reset_except_errors();

    // registers, map and triggering in test mode
    load_map_set(case_sets[0]);
    restart_case(case_sets[0]);
    check_trigger_registers();
    file_fire_valid = 1'b1;
    for (int i = 0; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check_counters();

    // a core reset in mid-traffic, then the whole sequence again
    file_fire_valid = 1'b0;
    stream_stop = 1'b0;
    fork
      stream_until_stopped(3, 0);
      begin
        repeat (50) @(negedge core_clk);
        core_rst_n = 1'b0;
        note_core_reset();
        wait_core_reset_length();
        @(negedge core_clk);
        core_rst_n = 1'b1;
        repeat (10) @(negedge core_clk);
        stream_stop = 1'b1;
      end
    join
    repeat (RECOVERY_HCLK) @(negedge hclk);
    check_after_core_reset();
    restart_case(case_sets[0]);
    file_fire_valid = 1'b1;
    for (int i = 0; i < sample_total; i++)
      send_sample(i);
    idle_beats(1);
    wait_resolved();
    check_counters();
    breaks_allowed = 1'b0;
  endtask

  task automatic check_after_core_reset_except_errors();
    reg_expect(CONTROL, 32'h0);
    reg_expect(MAP_SET, 32'h0);
    reg_expect(STATUS, PAUSED);
    reg_expect(SAMPLE_COUNT, 32'h0);
    reg_expect(INFO, window_columns);
    check_trigger_registers();
  endtask

  // end of run
  task automatic finish_run(input int minimum_decisions, input int minimum_transfers,
                            input logic [9:0] frame_needed = '0, input logic [12:0] bus_needed = '0);
    wait_resolved();
    check((frame_covered & frame_needed) == frame_needed, $sformatf("frame covers %b of %b needed not reached", ~frame_covered & frame_needed, frame_needed));
    check((ahb_covered & bus_needed) == bus_needed, $sformatf("bus covers %b of %b needed not reached", ~ahb_covered & bus_needed, bus_needed));
    $display("checks %0d, decisions %0d (%0d samples dropped, %0d set-distinct), transfers %0d, latency max %0d, wait states max %0d",
             checks, decisions, dropped, decisions_distinct, transfers, latency_max, ahb_wait_max);
    $display("frame covers %b, bus covers %b, status seen %b%b%b%b", frame_covered, ahb_covered,
             status_seen[3], status_seen[2], status_seen[1], status_seen[0]);
    check(decisions >= minimum_decisions, $sformatf("only %0d decisions checked, %0d needed", decisions, minimum_decisions));
    check(transfers_checked >= minimum_transfers, $sformatf("only %0d transfers checked, %0d needed", transfers_checked, minimum_transfers));
    if (errors == 0 && frame_checker_failures == 0 && ahb_checker_failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, %0d frame checker and %0d bus checker failures",
               errors, frame_checker_failures, ahb_checker_failures);
    end
    $finish;
  endtask

  // main sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    trace_decisions = $test$plusargs("trace");
    bring_up();
    case (test_name)
      "workload": begin
        run_workload();
        finish_run(256, 100, 10'b0010100011, 13'b0000000000001);
      end
      "codes": begin
        run_codes();
        finish_run(192, 300, 10'b0010100011);
      end
      "pause": begin
        run_pause();
        finish_run(64, 100, 10'b0011100011);
      end
      "set_change": begin
        run_set_change();
        finish_run(64, 250, 10'b0010100011);
      end
      "map_access": begin
        run_map_access();
        finish_run(8, 600, 10'b0, 13'b1100001110111);
      end
      "core_reset": begin
        run_core_reset();
        finish_run(24, 300, 10'b1100000000, 13'b0011000001100);
      end
      "fabric_reset": begin
        run_fabric_reset();
        finish_run(40, 150, 10'b0, 13'b0000110000000);
      end
      "resets": begin
        run_resets();
        finish_run(60, 300, 10'b1100000000, 13'b0001110001100);
      end
      "framing": begin
        run_framing();
        finish_run(20, 40, 10'b0000111110);
      end
      "triggers": begin
        run_triggers();
        finish_run(500, 300, 10'b0010000000);
      end
      "probe": begin
        run_probe();
        finish_run(384, 1500, 10'b0010000011);
      end
      "test_mode": begin
        run_test_mode();
        finish_run(40, 200, 10'b0010000000);
      end
      default: begin
        fail({"unknown test ", test_name});
        finish_run(0, 0);
      end
    endcase
  end

endmodule
