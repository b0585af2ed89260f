`timescale 1ns/1ps

module four_state_tb;

  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_PARAMETERS = 12'h024;

  localparam int RESET_CYCLES  = 40;
  localparam int ACTED_CYCLES  = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES    = 640;
  localparam int MIN_CHECKED   = RUN_CYCLES;
  localparam int MAX_PRINTED   = 40;

  // ports
  logic         clk_in = 1'b0;
  logic         rst_n = 1'b0;
  logic         pclk = 1'b0;
  logic         presetn = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  wire  [63:0]  tie_tdata;
  wire  [7:0]   tie_tkeep;
  wire          tie_tvalid;
  wire          tie_tlast;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [15:0]  scan_out;

  dragontail_cdr dut (
    .clk_in       (clk_in),
    .rst_n        (rst_n),
    .adc_data     (128'd0),
    .adc_valid    (1'b0),
    .record_start (1'b0),
    .tie_tdata    (tie_tdata),
    .tie_tkeep    (tie_tkeep),
    .tie_tvalid   (tie_tvalid),
    .tie_tlast    (tie_tlast),
    .tie_tready   (1'b1),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // divided clocks, by name in the RTL and in flat netlists alike
  wire clk_div2 = dut.clk_div2;
  wire clk_div4 = dut.clk_div4;

  always #0.4444 clk_in = ~clk_in;
  always #2.5 pclk = ~pclk;

  // reporting
  int fail_count = 0;

  task automatic fail(input string message);
    fail_count = fail_count + 1;
    if (fail_count <= MAX_PRINTED)
      $display("four-state: at %0.3f ns: %s", $realtime, message);
  endtask

  // phases of the run
  bit acted = 1'b0;
  bit in_reset = 1'b1;
  bit dividing = 1'b0;

  // edges
  realtime clk_in_rise = -1.0;
  realtime div2_rise = -1.0;
  realtime div4_rise = -1.0;
  int div2_rises = 0;
  int div4_rises = 0;

  always @(posedge clk_in)
    clk_in_rise = $realtime;

  always @(posedge clk_div2) begin
    div2_rise = $realtime;
    div2_rises = div2_rises + 1;
  end

  always @(posedge clk_div4) begin
    div4_rise = $realtime;
    div4_rises = div4_rises + 1;
  end

  // checks a little after each falling edge of clk_in, once the gated clocks have followed it
  event sample;

  always @(negedge clk_in) begin
    #0.1;
    -> sample;
  end

  // clocks
  // Once per clk_in cycle, each divided clock has either risen in the time step of that cycle's clk_in
  // edge or not at all. In reset every pulse passes. After reset, the first divided edge is the last
  // one before the first clk_in edge that a gate holds back, and from there on clk_div2 rises at every
  // 2nd and clk_div4 at every 4th clk_in edge, each clk_div4 edge with a clk_div2 edge.
  localparam int RELEASE_CYCLES = 8;

  int div2_seen = 0;
  int div4_seen = 0;
  int reset_pulses = 0;
  int after_edges = 0;
  int div2_after = 0;
  int div4_after = 0;
  int div2_last = -1;
  int div4_last = -1;
  int div2_first = -1;
  int div4_first = -1;
  realtime div2_first_time = -1.0;
  realtime div4_first_time = -1.0;
  int div2_checked = 0;
  int div4_checked = 0;

  task automatic follow(input string name, input int ratio, input bit rose, input realtime rise_time,
                        inout int last, inout int first, inout realtime first_time, inout int checked);
    int index;
    index = after_edges - 1;
    if (first < 0) begin
      if (rose) begin
        last = index;
      end else if (last == index - 1 && last >= 0) begin
        first = last;
        first_time = rise_time;
      end else begin
        fail($sformatf("%s missed clk_in edge %0d after reset before dividing", name, index));
      end
      if (first < 0 && index >= RELEASE_CYCLES)
        fail($sformatf("%s still passes every clk_in pulse %0d cycles after reset", name, index));
    end
    if (first >= 0) begin
      if (rose && (index - first) % ratio != 0)
        fail($sformatf("%s rose at clk_in edge %0d after reset, %0d edges after its first divided edge",
                       name, index, index - first));
      if (!rose && (index - first) % ratio == 0)
        fail($sformatf("%s did not rise at clk_in edge %0d after reset, %0d edges after its first divided edge",
                       name, index, index - first));
      checked = checked + 1;
    end
  endtask

  always @(sample) begin
    bit div2_rose;
    bit div4_rose;
    if (acted) begin
      div2_rose = div2_rises != div2_seen;
      div4_rose = div4_rises != div4_seen;

      if ((^{clk_div2, clk_div4}) === 1'bx)
        fail($sformatf("divided clocks unknown: clk_div2=%b clk_div4=%b", clk_div2, clk_div4));
      if (clk_div2 !== 1'b0 || clk_div4 !== 1'b0)
        fail($sformatf("divided clock high while clk_in is low: clk_div2=%b clk_div4=%b", clk_div2, clk_div4));
      if (div2_rises - div2_seen > 1)
        fail($sformatf("clk_div2 rose %0d times in one clk_in cycle", div2_rises - div2_seen));
      if (div4_rises - div4_seen > 1)
        fail($sformatf("clk_div4 rose %0d times in one clk_in cycle", div4_rises - div4_seen));
      if (div2_rose && div2_rise != clk_in_rise)
        fail($sformatf("clk_div2 rose at %0.4f ns, not in the time step of clk_in (%0.4f ns)", div2_rise, clk_in_rise));
      if (div4_rose && div4_rise != clk_in_rise)
        fail($sformatf("clk_div4 rose at %0.4f ns, not in the time step of clk_in (%0.4f ns)", div4_rise, clk_in_rise));
      if (div4_rose && !div2_rose)
        fail($sformatf("clk_div4 rose at %0.4f ns without clk_div2", div4_rise));

      if (in_reset) begin
        if (!div2_rose)
          fail("clk_div2 missed a clk_in pulse during reset");
        if (!div4_rose)
          fail("clk_div4 missed a clk_in pulse during reset");
        reset_pulses = reset_pulses + 1;
      end else begin
        after_edges = after_edges + 1;
        div2_after = div2_after + div2_rose;
        div4_after = div4_after + div4_rose;
        follow("clk_div2", 2, div2_rose, div2_rise, div2_last, div2_first, div2_first_time, div2_checked);
        follow("clk_div4", 4, div4_rose, div4_rise, div4_last, div4_first, div4_first_time, div4_checked);
      end
    end
    div2_seen = div2_rises;
    div4_seen = div4_rises;
  end

  // control outputs
  // scan_out carries the last flop of each chain, which in functional mode may hold no reset value
  localparam int OUTPUTS = 5;

  function automatic string output_name(input int index);
    case (index)
      0: return "tie_tvalid";
      1: return "tie_tlast";
      2: return "tie_tkeep";
      3: return "apb_pready";
      default: return "apb_pslverr";
    endcase
  endfunction

  int samples = 0;
  int unknown_samples [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  logic [15:0] unknown_bits [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      unknown_samples[i] = 0;
      first_unknown[i] = -1.0;
      unknown_bits[i] = '0;
    end
  end

  function automatic logic [15:0] unknown_mask(input logic [15:0] value);
    logic [15:0] mask;
    for (int i = 0; i < 16; i++)
      mask[i] = (value[i] !== 1'b0) && (value[i] !== 1'b1);
    return mask;
  endfunction

  always @(sample) begin
    logic [15:0] values [OUTPUTS];
    logic [15:0] mask;
    if (acted) begin
      values[0] = {15'd0, tie_tvalid};
      values[1] = {15'd0, tie_tlast};
      values[2] = {8'd0, tie_tkeep};
      values[3] = {15'd0, apb_pready};
      values[4] = {15'd0, apb_pslverr};
      samples = samples + 1;
      for (int i = 0; i < OUTPUTS; i++) begin
        mask = unknown_mask(values[i]);
        if (|mask) begin
          if (unknown_samples[i] == 0)
            first_unknown[i] = $realtime;
          unknown_samples[i] = unknown_samples[i] + 1;
          unknown_bits[i] = unknown_bits[i] | mask;
        end
      end
    end
  end

  function automatic int unknown_total();
    int total = 0;
    for (int i = 0; i < OUTPUTS; i++)
      total = total + unknown_samples[i];
    return total;
  endfunction

  // apb read, driven and sampled on the falling edge of pclk
  int reads_done = 0;

  task automatic apb_read(input logic [11:0] address);
    int waits;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    waits = 0;
    while (apb_pready !== 1'b1 && waits < 200) begin
      @(negedge pclk);
      waits = waits + 1;
    end
    if (apb_pready !== 1'b1)
      fail($sformatf("read of 0x%03h: pready still %b after %0d pclk cycles", address, apb_pready, waits));
    else if ((^{apb_prdata, apb_pslverr}) === 1'bx)
      fail($sformatf("read of 0x%03h: prdata %h, pslverr %b", address, apb_prdata, apb_pslverr));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    reads_done = reads_done + 1;
  endtask

  // run
  initial begin
    repeat (ACTED_CYCLES) @(posedge clk_in);
    acted = 1'b1;
    repeat (RESET_CYCLES - ACTED_CYCLES) @(posedge clk_in);
    @(negedge clk_in);
    rst_n = 1'b1;
    in_reset = 1'b0;
    @(negedge pclk);
    presetn = 1'b1;
  end

  initial begin
    wait (rst_n === 1'b1);
    repeat (SETTLE_CYCLES) @(posedge clk_in);
    @(negedge clk_in);
    dividing = 1'b1;
  end

  initial begin
    wait (presetn === 1'b1);
    repeat (8) @(posedge pclk);
    apb_read(ADDR_STATUS);
    apb_read(ADDR_PARAMETERS);
  end

  initial begin
    wait (dividing);
    repeat (RUN_CYCLES) @(posedge clk_in);
    @(negedge clk_in);
    #0.2;

    if (reads_done != 2)
      fail($sformatf("%0d of 2 apb reads completed", reads_done));
    if (reset_pulses < RESET_CYCLES - ACTED_CYCLES - 2)
      fail($sformatf("only %0d clk_in cycles checked in reset", reset_pulses));
    if (div2_first < 0 || div4_first < 0)
      fail($sformatf("no divided edge after reset: clk_div2 from edge %0d, clk_div4 from edge %0d", div2_first, div4_first));
    if (div2_checked < MIN_CHECKED || div4_checked < MIN_CHECKED)
      fail($sformatf("only %0d and %0d clk_in edges checked against clk_div2 and clk_div4, expected at least %0d",
                     div2_checked, div4_checked, MIN_CHECKED));
    for (int i = 0; i < OUTPUTS; i++)
      if (unknown_samples[i] != 0)
        fail($sformatf("%s X or Z in %0d of %0d samples, first at %0.3f ns, bits %b", output_name(i),
                       unknown_samples[i], samples, first_unknown[i], unknown_bits[i]));

    $display("four-state: %0d clk_in cycles in reset, every pulse passed to both divided clocks", reset_pulses);
    $display("four-state: clock     edges after reset  first divided edge            clk_in edges checked");
    $display("four-state: clk_in    %17d  -                             -", after_edges);
    $display("four-state: clk_div2  %17d  %8.4f ns, clk_in edge %4d  %20d", div2_after, div2_first_time,
             div2_first, div2_checked);
    $display("four-state: clk_div4  %17d  %8.4f ns, clk_in edge %4d  %20d", div4_after, div4_first_time,
             div4_first, div4_checked);
    $display("four-state: outputs   %0d checked (tie_tvalid, tie_tlast, tie_tkeep, apb_pready, apb_pslverr) in %0d samples, %0d unknown",
             OUTPUTS, samples, unknown_total());
    if (fail_count == 0)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL: %0d check(s) failed", fail_count);
    $finish;
  end

  initial begin : watchdog
    #5000;
    $display("FOUR-STATE FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
