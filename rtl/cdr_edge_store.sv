module cdr_edge_store (
  input  logic         clk_div2,
  input  logic         rst_div2_n,

  input  logic         row_write,
  input  logic [3:0]   row_macro_write,
  input  logic         row_half,
  input  logic [7:0]   row_address,
  input  logic [511:0] row_data,

  input  logic         read_toggle,
  input  logic         read_half,
  input  logic [9:0]   read_word,
  output logic [127:0] read_data
);

  // one read for every change of the request toggle
  logic       read_seen;
  logic       read_issue;
  logic [7:0] write_select;
  logic [7:0] read_select;

  assign read_issue = read_toggle ^ read_seen;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      read_seen <= 1'b0;
    end else begin
      read_seen <= read_toggle;
    end
  end

  // macro selects, index 4 * half + macro
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int macro = 0; macro < 4; macro++) begin
        write_select[4*half+macro] = row_write && row_macro_write[macro] && (row_half == half[0]);
        read_select[4*half+macro] = read_issue && (read_half == half[0]) && (read_word[1:0] == macro[1:0]);
      end
    end
  end

  logic [7:0]   ram_ce;
  logic [7:0]   ram_we;
  logic [7:0]   ram_address [8];
  logic [127:0] ram_rdata [8];

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      ram_ce[index] = write_select[index] | read_select[index];
      ram_we[index] = write_select[index];
      ram_address[index] = write_select[index] ? row_address : read_word[9:2];
    end
  end

  // half A
  cdr_sram_256x128 u_ram_a0 (
    .clk   (clk_div2),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address[0]),
    .wdata (row_data[127:0]),
    .rdata (ram_rdata[0])
  );

  cdr_sram_256x128 u_ram_a1 (
    .clk   (clk_div2),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address[1]),
    .wdata (row_data[255:128]),
    .rdata (ram_rdata[1])
  );

  cdr_sram_256x128 u_ram_a2 (
    .clk   (clk_div2),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_address[2]),
    .wdata (row_data[383:256]),
    .rdata (ram_rdata[2])
  );

  cdr_sram_256x128 u_ram_a3 (
    .clk   (clk_div2),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_address[3]),
    .wdata (row_data[511:384]),
    .rdata (ram_rdata[3])
  );

  // half B
  cdr_sram_256x128 u_ram_b0 (
    .clk   (clk_div2),
    .ce    (ram_ce[4]),
    .we    (ram_we[4]),
    .addr  (ram_address[4]),
    .wdata (row_data[127:0]),
    .rdata (ram_rdata[4])
  );

  cdr_sram_256x128 u_ram_b1 (
    .clk   (clk_div2),
    .ce    (ram_ce[5]),
    .we    (ram_we[5]),
    .addr  (ram_address[5]),
    .wdata (row_data[255:128]),
    .rdata (ram_rdata[5])
  );

  cdr_sram_256x128 u_ram_b2 (
    .clk   (clk_div2),
    .ce    (ram_ce[6]),
    .we    (ram_we[6]),
    .addr  (ram_address[6]),
    .wdata (row_data[383:256]),
    .rdata (ram_rdata[6])
  );

  cdr_sram_256x128 u_ram_b3 (
    .clk   (clk_div2),
    .ce    (ram_ce[7]),
    .we    (ram_we[7]),
    .addr  (ram_address[7]),
    .wdata (row_data[511:384]),
    .rdata (ram_rdata[7])
  );

  // macro outputs registered, then one word selected for the loop
  logic [127:0] ram_held [8];
  logic         read_pending;
  logic         read_ready;
  logic [2:0]   read_index_pending;
  logic [2:0]   read_index_ready;

  always_ff @(posedge clk_div2) begin
    for (int index = 0; index < 8; index++) begin
      ram_held[index] <= ram_rdata[index];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      read_pending <= 1'b0;
      read_ready <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_ready <= read_pending;
    end
  end

  always_ff @(posedge clk_div2) begin
    read_index_pending <= {read_half, read_word[1:0]};
    read_index_ready <= read_index_pending;
  end

  always_ff @(posedge clk_div2) begin
    if (read_ready) begin
      read_data <= ram_held[read_index_ready];
    end
  end

  always @(posedge clk_div2) begin
    if (rst_div2_n) begin
      assert ((write_select & read_select) == 8'd0);
      assert (!(row_write && read_issue && row_half == read_half));
    end
  end

endmodule
