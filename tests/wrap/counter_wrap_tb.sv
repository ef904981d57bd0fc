`timescale 1ns/1ps

// the kit's model of this cell is built from UDPs, which Verilator does not take, so the gate is
// modelled here with the enable latched while the clock is low
module sky130_fd_sc_hd__sdlclkp_4 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK)
      enable_latched = GATE | SCE;
  end

  assign GCLK = CLK & enable_latched;

endmodule

module counter_wrap_tb;

  localparam int DECISIONS = 10;
  localparam logic [31:0] SAMPLE_PRESET = 32'hFFFF_FFFE;
  localparam logic [31:0] RATE_PRESET = 32'hFFFF_FFF8;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] SAMPLE_COUNT = 16'h0010;

  localparam int PAUSED = 0;
  localparam int RUNNING = 2;

  // clocks, hclk off the core grid
  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #6.25 core_clk = ~core_clk;

  initial begin
    #3.1;
    forever #10 hclk = ~hclk;
  end

  // dut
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
  logic [31:0]  ahb_hwdata = '0;
  wire          ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;
  wire  [24:0]  scan_out;

  // the only slave on the bus, so its own ready is the bus ready
  assign ahb_hready = ahb_hreadyout;

  tracklet_trigger dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .frame_valid  (frame_valid),
    .frame_start  (frame_start),
    .frame_data   (frame_data),
    .trig_valid   (trig_valid),
    .trig_fire    (trig_fire),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (3'd2),
    .ahb_hburst   (3'd0),
    .ahb_hprot    (4'b0011),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (25'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;
  int decisions = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endtask

  initial begin
    #200us;
    fail("watchdog, the run did not finish");
    $display("WRAP FAIL %0d errors", errors);
    $finish;
  end

  // decisions, every trigger fires on every sample
  always @(negedge core_clk) begin
    if (trig_valid) begin
      decisions++;
      if (trig_fire !== 8'hFF)
        fail($sformatf("decision %0d fired %08b, expected every trigger", decisions, trig_fire));
    end
  end

  // frame driver
  task automatic idle_beats(input int cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      frame_valid = 1'b0;
      frame_start = 1'b0;
    end
  endtask

  task automatic send_sample();
    for (int beat = 0; beat < 8; beat++) begin
      @(negedge core_clk);
      frame_valid = 1'b1;
      frame_start = beat == 0;
      frame_data = {6{$urandom}};
    end
  endtask

  // AHB-Lite word transfer, driven at the falling edge of hclk
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    do @(posedge hclk); while (!ahb_hready);

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    do @(posedge hclk); while (!ahb_hreadyout);
    rdata = ahb_hrdata;
    if (ahb_hresp)
      fail($sformatf("%s of %04h answered with ERROR", write ? "write" : "read", address));
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s read %08h, expected %08h", name, data, expected));
  endtask

  function automatic logic [15:0] trig_address(input int t, input int offset);
    return 16'h0100 + 16'(32 * t + offset);
  endfunction

  task automatic wait_state(input int wanted);
    logic [31:0] status;
    int polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
    end while (status[1:0] != 2'(wanted) && polls < 40);
    if (status[1:0] != 2'(wanted))
      fail($sformatf("STATUS stays %0d, expected %0d", status[1:0], wanted));
  endtask

  // the counters hold their value between their own clock edges, so a force of one core cycle
  // while paused leaves the preset in place after the release
  task automatic preset_counters();
    @(negedge core_clk);
    force dut.u_control_registers.sample_count = SAMPLE_PRESET;
    force dut.u_trigger0.rate = RATE_PRESET + 32'd0;
    force dut.u_trigger1.rate = RATE_PRESET + 32'd1;
    force dut.u_trigger2.rate = RATE_PRESET + 32'd2;
    force dut.u_trigger3.rate = RATE_PRESET + 32'd3;
    force dut.u_trigger4.rate = RATE_PRESET + 32'd4;
    force dut.u_trigger5.rate = RATE_PRESET + 32'd5;
    force dut.u_trigger6.rate = RATE_PRESET + 32'd6;
    force dut.u_trigger7.rate = RATE_PRESET + 32'd7;
    @(negedge core_clk);
    release dut.u_control_registers.sample_count;
    release dut.u_trigger0.rate;
    release dut.u_trigger1.rate;
    release dut.u_trigger2.rate;
    release dut.u_trigger3.rate;
    release dut.u_trigger4.rate;
    release dut.u_trigger5.rate;
    release dut.u_trigger6.rate;
    release dut.u_trigger7.rate;
    @(negedge core_clk);
  endtask

  task automatic check_counters(input string when, input logic [31:0] sample_count, input logic [31:0] rate_base);
    reg_expect(SAMPLE_COUNT, {"SAMPLE_COUNT ", when}, sample_count);
    for (int t = 0; t < 8; t++)
      reg_expect(trig_address(t, 16), $sformatf("TRIG_RATE_%0d %s", t, when), rate_base + 32'(t));
  endtask

  initial begin
    logic [31:0] bias = 32'd0;
    void'($value$plusargs("wrap_bias=%d", bias));

    // reset
    repeat (24) @(negedge core_clk);
    @(negedge hclk);
    hresetn = 1'b1;
    #3.7;
    core_rst_n = 1'b1;
    repeat (12) @(negedge hclk);
    wait_state(PAUSED);

    // an empty class mask sums to 0, so a window of 0 to 1023 makes every sample a candidate
    // whatever the map holds, and prescale 0 fires on every candidate
    for (int t = 0; t < 8; t++) begin
      reg_write(trig_address(t, 0), 32'h8000_0000);
      reg_write(trig_address(t, 4), 32'd0);
      reg_write(trig_address(t, 8), 32'd1023);
      reg_write(trig_address(t, 12), 32'd0);
    end

    // preset a few counts below the wrap
    preset_counters();
    check_counters("after the preset", SAMPLE_PRESET, RATE_PRESET);

    // decisions across the wrap
    reg_write(CONTROL, 32'h1);
    wait_state(RUNNING);
    repeat (DECISIONS)
      send_sample();
    idle_beats(40);
    reg_write(CONTROL, 32'h0);
    wait_state(PAUSED);
    if (decisions != DECISIONS)
      fail($sformatf("%0d decisions, expected %0d", decisions, DECISIONS));

    // 2^32 - 2 + 10 and 2^32 - 8 + t + 10
    check_counters("after the wrap", SAMPLE_PRESET + DECISIONS + bias, RATE_PRESET + DECISIONS + bias);

    if (errors == 0)
      $display("WRAP PASS");
    else
      $display("WRAP FAIL %0d errors", errors);
    $finish;
  end

endmodule
