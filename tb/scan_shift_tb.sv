`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 4096;
  localparam int ALTERNATING_END = 32;
  localparam int WALK_START = 49;
  localparam int RANDOM_START = 97;
  localparam int PATTERN_END = 160;
  localparam int QUIET_RUN = 16;

  // ports
  logic         clk_in = 1'b0;
  logic [15:0]  scan_in = '0;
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
    .rst_n        (1'b1),
    .adc_data     (128'd0),
    .adc_valid    (1'b0),
    .record_start (1'b0),
    .tie_tdata    (tie_tdata),
    .tie_tkeep    (tie_tkeep),
    .tie_tvalid   (tie_tvalid),
    .tie_tlast    (tie_tlast),
    .tie_tready   (1'b1),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .apb_paddr    (12'd0),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_pwdata   (32'd0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // shift clock, 100 MHz
  always #5 clk_in = ~clk_in;

  // chains from the netlist trace
  int length [CHAINS];
  int inverting [CHAINS];
  int longest = 0;

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inversions;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT FAIL: cannot read %s", path);
      $finish;
    end
    for (int i = 0; i < CHAINS; i++)
      length[i] = -1;
    while ($fscanf(file, "%d %d %d\n", chain, flops, inversions) == 3) begin
      if (chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
        inverting[chain] = inversions % 2;
        if (flops > longest)
          longest = flops;
      end
    end
    $fclose(file);
  endtask

  // alternating, a walking one across the chains, then random bits
  logic [15:0] driven [DEPTH];
  logic [15:0] observed [DEPTH];
  logic [31:0] noise = 32'h1234_5678;

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    logic [31:0] y;
    y = x ^ (x << 13);
    y = y ^ (y >> 17);
    y = y ^ (y << 5);
    return y;
  endfunction

  function automatic logic [15:0] pattern(input int shift);
    if (shift <= ALTERNATING_END)
      return (shift % 2) ? 16'hFFFF : 16'h0000;
    if (shift >= WALK_START && shift < WALK_START + CHAINS)
      return 16'd1 << (shift - WALK_START);
    if (shift >= RANDOM_START && shift <= PATTERN_END) begin
      noise = xorshift(noise);
      return noise[23:8];
    end
    return 16'h0000;
  endfunction

  // judging one chain
  int failed_chains = 0;

  task automatic judge(input int chain, input int shifts);
    int wrong;
    int checked;
    int quiet;
    int arrival;
    logic expected;
    logic seen;
    logic background;
    string polarity;
    string verdict;

    if (length[chain] <= 0) begin
      $display("scan-shift: chain %2d: not simulated, its trace failed: FAIL", chain);
      failed_chains = failed_chains + 1;
      return;
    end

    wrong = 0;
    checked = 0;
    for (int n = length[chain]; n <= shifts; n++) begin
      expected = driven[n - length[chain] + 1][chain] ^ inverting[chain][0];
      seen = observed[n][chain];
      checked = checked + 1;
      if (seen !== expected)
        wrong = wrong + 1;
    end

    arrival = -1;
    quiet = 0;
    background = inverting[chain][0];
    for (int n = 1; n <= shifts && arrival < 0; n++) begin
      seen = observed[n][chain];
      if (seen === ~background && quiet >= QUIET_RUN && n + 1 <= shifts && observed[n + 1][chain] === background)
        arrival = n - (WALK_START + chain) + 1;
      quiet = (seen === background) ? quiet + 1 : 0;
    end

    polarity = inverting[chain][0] ? "inverting" : "not inverting";
    verdict = (wrong == 0 && arrival == length[chain]) ? "pass" : "FAIL";
    if (verdict != "pass")
      failed_chains = failed_chains + 1;
    if (arrival < 0)
      $display("scan-shift: chain %2d: %0d flops, %s, walking one not seen, %0d of %0d bits wrong: %s", chain,
               length[chain], polarity, wrong, checked, verdict);
    else
      $display("scan-shift: chain %2d: %0d flops, %s, walking one out after %0d shifts, %0d of %0d bits wrong: %s",
               chain, length[chain], polarity, arrival, wrong, checked, verdict);
  endtask

  // shifting, driven and sampled on the falling edge
  initial begin
    int shifts;
    read_chains();
    if (longest == 0) begin
      $display("SCAN-SHIFT FAIL: no chain traced in the netlist");
      $finish;
    end
    shifts = longest + PATTERN_END + 8;
    if (shifts >= DEPTH) begin
      $display("SCAN-SHIFT FAIL: chains of %0d flops are longer than the bench holds", longest);
      $finish;
    end

    driven[0] = '0;
    for (int n = 1; n <= shifts + 1; n++)
      driven[n] = pattern(n);

    @(negedge clk_in);
    scan_in = driven[1];
    for (int n = 1; n <= shifts; n++) begin
      @(negedge clk_in);
      observed[n] = scan_out;
      scan_in = driven[n + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain, shifts);
    if (failed_chains == 0)
      $display("SCAN-SHIFT PASS: %0d chains, %0d shifts", CHAINS, shifts);
    else
      $display("SCAN-SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $finish;
  end

  initial begin : watchdog
    #100000;
    $display("SCAN-SHIFT FAIL: watchdog at %0.0f ns", $realtime);
    $finish;
  end

endmodule
