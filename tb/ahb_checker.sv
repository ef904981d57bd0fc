module ahb_checker #(
  parameter int WAIT_LIMIT = 12,
  parameter int RESET_CYCLES = 8,
  parameter int CORE_RESET_SEEN = 4
) (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        core_rst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata,
  output logic [12:0] covered,
  output int          wait_max,
  output int          failures
);

  // data phase tracking
  logic armed = 1'b0;
  logic data_phase = 1'b0;
  logic data_selected = 1'b0;
  logic data_write = 1'b0;
  logic error_first = 1'b0;
  logic in_core_reset = 1'b0;
  int   wait_count = 0;
  int   reset_low = 0;
  int   core_low = 0;

  initial begin
    covered = '0;
    wait_max = 0;
    failures = 0;
  end

  logic transfer;
  logic waiting;
  assign transfer = hsel && htrans[1] && hready;
  assign waiting = data_phase && !hreadyout && !hresp;

  // cleared at the clock, so that a transfer cut by hresetn is still seen at the next edge
  always @(posedge hclk) begin
    if (!hresetn) begin
      data_phase <= 1'b0;
      data_selected <= 1'b0;
      error_first <= 1'b0;
      wait_count <= 0;
    end else begin
      error_first <= hresp && !hreadyout;
      if (waiting)
        wait_count <= wait_count + 1;
      if (waiting && wait_count + 1 > wait_max)
        wait_max <= wait_count + 1;
      if (data_phase && core_rst_n)
        in_core_reset <= 1'b0;
      if (hready) begin
        data_phase <= transfer;
        data_selected <= hsel;
        data_write <= hwrite;
        wait_count <= 0;
        in_core_reset <= !core_rst_n && core_low >= CORE_RESET_SEEN;
      end
    end
  end

  always @(posedge hclk) begin
    reset_low <= hresetn ? 0 : reset_low + 1;
    core_low <= core_rst_n ? 0 : core_low + 1;
    if (!hresetn && reset_low >= 2)
      armed <= 1'b1;
  end

  // stimulus rules
  am_idle_in_reset: assume property (@(posedge hclk) !hresetn |-> htrans == 2'b00)
    else $error("master drives a transfer during hresetn");

  am_reset_length: assume property (@(posedge hclk)
    hresetn && reset_low > 0 && armed |-> reset_low >= RESET_CYCLES)
    else $error("hresetn was low for %0d hclk cycles, under the minimum", reset_low);

  am_hold_request: assume property (@(posedge hclk) disable iff (!hresetn)
    hsel && htrans[1] && !hready |=> hsel && $stable(htrans) && $stable(haddr) && $stable(hwrite) && $stable(hsize))
    else $error("master changed a pending address phase");

  am_hold_write_data: assume property (@(posedge hclk) disable iff (!hresetn)
    data_phase && data_write && !hready |=> $stable(hwdata))
    else $error("master changed write data during a wait state");

  am_ready_follows: assume property (@(posedge hclk) disable iff (!hresetn)
    data_selected |-> hready == hreadyout)
    else $error("hready differs from hreadyout in the block's own data phase");

  am_aligned: assume property (@(posedge hclk) disable iff (!hresetn)
    transfer |-> (hsize != 3'd1 || !haddr[0]) && (hsize != 3'd2 || haddr[1:0] == 2'b00))
    else $error("unaligned transfer driven");

  // response rules
  ap_error_second: assert property (@(posedge hclk) disable iff (!hresetn)
    hresp && !hreadyout |=> hresp && hreadyout)
    else $error("ERROR response without its second cycle");

  ap_error_first: assert property (@(posedge hclk) disable iff (!hresetn || !armed)
    hresp && hreadyout |-> error_first)
    else $error("ERROR response without its first cycle");

  ap_idle_okay: assert property (@(posedge hclk) disable iff (!hresetn || !armed)
    !data_phase |-> hreadyout && !hresp)
    else $error("wait state or ERROR outside a transfer's data phase");

  ap_wait_limit: assert property (@(posedge hclk) disable iff (!hresetn)
    waiting |-> wait_count < WAIT_LIMIT)
    else $error("more than %0d wait states", WAIT_LIMIT);

  ap_error_in_core_reset: assert property (@(posedge hclk) disable iff (!hresetn)
    data_phase && hreadyout && in_core_reset && !core_rst_n |-> hresp)
    else $error("transfer served while the core was in reset");

  // covers of the stalled and late cases
  cp_wait_state: cover property (@(posedge hclk) disable iff (!hresetn) waiting);
  cp_long_wait: cover property (@(posedge hclk) disable iff (!hresetn) waiting && wait_count >= WAIT_LIMIT / 2);
  cp_error: cover property (@(posedge hclk) disable iff (!hresetn) hresp && !hreadyout);
  cp_error_in_core_reset: cover property (@(posedge hclk) disable iff (!hresetn) hresp && !hreadyout && !core_rst_n);
  cp_held_address: cover property (@(posedge hclk) disable iff (!hresetn) hsel && htrans[1] && !hready);
  cp_idle_selected: cover property (@(posedge hclk) disable iff (!hresetn) hsel && hready && htrans == 2'b00);
  cp_busy_selected: cover property (@(posedge hclk) disable iff (!hresetn) hsel && hready && htrans == 2'b01);
  cp_fabric_reset_in_transfer: cover property (@(posedge hclk) !hresetn && data_phase);
  cp_first_cycle_transfer: cover property (@(posedge hclk) hresetn && reset_low > 0 && transfer);
  cp_core_reset_in_transfer: cover property (@(posedge hclk) disable iff (!hresetn) data_phase && !core_rst_n && core_low == 0);
  cp_core_reset_release_in_transfer: cover property (@(posedge hclk) disable iff (!hresetn) data_phase && core_rst_n && core_low > 0);
  cp_seq: cover property (@(posedge hclk) disable iff (!hresetn) transfer && htrans == 2'b11);
  cp_pipelined: cover property (@(posedge hclk) disable iff (!hresetn) transfer && data_phase && data_selected);

  // cover properties count only in a coverage build, so the same cases are tallied here too
  always @(posedge hclk) begin
    if (hresetn) begin
      if (waiting) covered[0] <= 1'b1;
      if (waiting && wait_count >= WAIT_LIMIT / 2) covered[1] <= 1'b1;
      if (hresp && !hreadyout) covered[2] <= 1'b1;
      if (hresp && !hreadyout && !core_rst_n) covered[3] <= 1'b1;
      if (hsel && htrans[1] && !hready) covered[4] <= 1'b1;
      if (hsel && hready && htrans == 2'b00) covered[5] <= 1'b1;
      if (hsel && hready && htrans == 2'b01) covered[6] <= 1'b1;
      if (reset_low > 0 && transfer) covered[8] <= 1'b1;
      if (data_phase && !core_rst_n && core_low == 0) covered[9] <= 1'b1;
      if (data_phase && core_rst_n && core_low > 0) covered[10] <= 1'b1;
      if (transfer && htrans == 2'b11) covered[11] <= 1'b1;
      if (transfer && data_phase && data_selected) covered[12] <= 1'b1;
    end else if (data_phase) begin
      covered[7] <= 1'b1;
    end
  end

  // the same response rules as immediate checks, so a failure also counts where assertions are off
  always @(posedge hclk) begin
    if (hresetn && armed) begin
      if (error_first && !(hresp && hreadyout)) begin
        failures <= failures + 1;
        $display("ERROR %0t: ERROR response without its second cycle", $realtime);
      end
      if (hresp && hreadyout && !error_first) begin
        failures <= failures + 1;
        $display("ERROR %0t: ERROR response without its first cycle", $realtime);
      end
      if (!data_phase && !(hreadyout && !hresp)) begin
        failures <= failures + 1;
        $display("ERROR %0t: wait state or ERROR outside a transfer's data phase", $realtime);
      end
      if (waiting && wait_count >= WAIT_LIMIT) begin
        failures <= failures + 1;
        $display("ERROR %0t: more than %0d wait states", $realtime, WAIT_LIMIT);
      end
      if (data_phase && hreadyout && in_core_reset && !core_rst_n && !hresp) begin
        failures <= failures + 1;
        $display("ERROR %0t: transfer served while the core was in reset", $realtime);
      end
    end
  end

endmodule
