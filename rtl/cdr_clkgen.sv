module cdr_clkgen (
  input  logic clk_in,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,
  input  logic test_mode,
  output logic clk_div2,
  output logic clk_div4,
  output logic pclk_int,
  // synchronous reset of clk_in logic and asynchronous clear of the divided synchronisers
  /* verilator lint_off SYNCASYNCNET */
  output logic rst_in_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic rst_div2_n,
  output logic rst_div4_n,
  output logic rst_p_n
);

  logic [1:0] phase;
  logic       enable_div2;
  logic       enable_div4;

  // clk_in reset
  cdr_sync u_sync_rst_in (
    .clk     (clk_in),
    .clear_n (rst_n),
    .d       (1'b1),
    .q       (rst_in_n)
  );

  // phase counter
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // divider gates pass every pulse in reset, so synchronous resets reach the divided domains
  assign enable_div2 = ~rst_in_n | phase[0];
  assign enable_div4 = ~rst_in_n | (phase == 2'd3);

  cdr_clock_gate u_gate_div2 (
    .clk         (clk_in),
    .enable      (enable_div2),
    .test_enable (test_mode),
    .gated_clk   (clk_div2)
  );

  cdr_clock_gate u_gate_div4 (
    .clk         (clk_in),
    .enable      (enable_div4),
    .test_enable (test_mode),
    .gated_clk   (clk_div4)
  );

  // divided resets release on their own clocks, after the gates divide
  cdr_sync u_sync_rst_div2 (
    .clk     (clk_div2),
    .clear_n (rst_in_n),
    .d       (1'b1),
    .q       (rst_div2_n)
  );

  cdr_sync u_sync_rst_div4 (
    .clk     (clk_div4),
    .clear_n (rst_in_n),
    .d       (1'b1),
    .q       (rst_div4_n)
  );

  // release check of the divided resets
  // A divided domain must see its reset released only across a divided period, so the clk_in
  // cycles between the last two edges of its clock are counted and checked in simulation.
  logic [2:0] cycle_count;
  logic [2:0] div2_edge_cycle;
  logic [2:0] div4_edge_cycle;
  logic       div2_released;
  logic       div4_released;

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      cycle_count <= 3'd0;
    end else begin
      cycle_count <= cycle_count + 3'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    div2_edge_cycle <= cycle_count;
    div2_released <= rst_div2_n;
    if (rst_div2_n && !div2_released && !test_mode) begin
      assert (3'(cycle_count - div2_edge_cycle) == 3'd2);
    end
  end

  always_ff @(posedge clk_div4) begin
    div4_edge_cycle <= cycle_count;
    div4_released <= rst_div4_n;
    if (rst_div4_n && !div4_released && !test_mode) begin
      assert (3'(cycle_count - div4_edge_cycle) == 3'd4);
    end
  end

  // apb clock and reset
  cdr_clock_mux u_pclk_mux (
    .clk0    (pclk),
    .clk1    (clk_in),
    .select  (test_mode),
    .clk_out (pclk_int)
  );

  cdr_sync u_sync_rst_p (
    .clk     (pclk_int),
    .clear_n (presetn),
    .d       (1'b1),
    .q       (rst_p_n)
  );

endmodule
