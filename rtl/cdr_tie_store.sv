module cdr_tie_store (
  input  logic         clk_div4,
  input  logic         rst_div4_n,

  input  logic         tie_valid,
  input  logic         tie_last,
  input  logic [15:0]  tie_value,
  input  logic         record_done,
  input  logic [12:0]  record_count,
  input  logic [1:0]   record_cause,
  input  logic         record_dropped,

  output logic [255:0] drain_data,
  output logic [7:0]   drain_tag,
  output logic         drain_tag_valid,
  output logic         drain_active,
  output logic [12:0]  drain_count,
  output logic [1:0]   drain_cause,
  output logic         drain_dropped,
  input  logic [8:0]   want_word,
  input  logic         done_toggle,

  output logic         stat_stream_busy
);

  // collection of four TIEs per macro word
  logic [11:0] write_index;
  logic [15:0] lane_held [3];
  logic        write_valid;
  logic [1:0]  write_macro;
  logic [7:0]  write_address;
  logic [63:0] write_data;
  logic [1:0]  lane;
  logic        word_complete;

  assign lane = write_index[1:0];
  assign word_complete = tie_valid && (lane == 2'd3 || tie_last);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      write_index <= '0;
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_complete;
      if (tie_valid) begin
        write_index <= tie_last ? 12'd0 : write_index + 12'd1;
      end
    end
  end

  // lanes above the last TIE of a record are written as zero
  // one register per lane: Yosys reads a part-select write at a variable offset as a write of the first slice
  always_ff @(posedge clk_div4) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (tie_valid && lane == 2'(slot)) begin
        lane_held[slot] <= tie_value;
      end
    end
    if (word_complete) begin
      write_macro <= write_index[3:2];
      write_address <= write_index[11:4];
      for (int slot = 0; slot < 3; slot++) begin
        if (2'(slot) < lane) begin
          write_data[16*slot +: 16] <= lane_held[slot];
        end else if (2'(slot) == lane) begin
          write_data[16*slot +: 16] <= tie_value;
        end else begin
          write_data[16*slot +: 16] <= '0;
        end
      end
      write_data[63:48] <= (lane == 2'd3) ? tie_value : '0;
    end
  end

  // rows are read once the loop has finished
  // a row the stream could not take is lost because the macro outputs are registered every cycle,
  // so the row the stream still wants is read again when the check two cycles later shows the miss
  logic [8:0] row_total;
  logic [8:0] next_issue;
  logic       issue_open;
  logic       repeat_fits;
  logic       next_fits;
  logic [8:0] repeat_after;
  logic [8:0] next_after;
  logic       read_valid;
  logic [7:0] read_index;
  logic       pending_valid;
  logic [7:0] pending_tag;
  logic       check_valid;
  logic [7:0] check_tag;
  logic       done_seen;
  logic       stream_done;
  logic       missed;

  assign row_total = 9'((drain_count + 13'd15) >> 4);
  assign stream_done = done_toggle != done_seen;
  assign issue_open = drain_active && !stream_done;
  assign repeat_fits = {1'b0, check_tag} < row_total;
  assign next_fits = next_issue < row_total;

  // both outcomes of the check are prepared, so the wanted row from clk_in only compares and selects
  assign missed = check_valid && ({1'b0, check_tag} == want_word);

  always_comb begin
    repeat_after = {1'b0, check_tag};
    next_after = next_issue;
    if (!rst_div4_n || record_done) begin
      repeat_after = '0;
      next_after = '0;
    end else begin
      if (issue_open && repeat_fits) begin
        repeat_after = {1'b0, check_tag} + 9'd1;
      end
      if (issue_open && next_fits) begin
        next_after = next_issue + 9'd1;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      stat_stream_busy <= 1'b0;
      drain_active <= 1'b0;
      done_seen <= 1'b0;
    end else if (record_done) begin
      stat_stream_busy <= 1'b1;
      drain_active <= 1'b1;
    end else if (stream_done) begin
      stat_stream_busy <= 1'b0;
      drain_active <= 1'b0;
      done_seen <= done_toggle;
    end
  end

  always_ff @(posedge clk_div4) begin
    next_issue <= missed ? repeat_after : next_after;
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n || record_done) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_open && (missed ? repeat_fits : next_fits);
    end
    read_index <= missed ? check_tag : next_issue[7:0];
  end

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      pending_valid <= 1'b0;
      drain_tag_valid <= 1'b0;
      check_valid <= 1'b0;
    end else begin
      pending_valid <= read_valid;
      drain_tag_valid <= pending_valid;
      check_valid <= drain_tag_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    pending_tag <= read_index;
    drain_tag <= pending_tag;
    check_tag <= drain_tag;
  end

  // reset, because the stream reloads its byte enables from the count while idle
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      drain_count <= '0;
      drain_cause <= '0;
      drain_dropped <= 1'b0;
    end else if (record_done) begin
      drain_count <= record_count;
      drain_cause <= record_cause;
      drain_dropped <= record_dropped;
    end
  end

  // macros
  logic [3:0]  ram_ce;
  logic [3:0]  ram_we;
  logic [7:0]  ram_address;
  logic [63:0] ram_rdata [4];

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      ram_we[macro] = write_valid && (write_macro == macro[1:0]);
      ram_ce[macro] = ram_we[macro] || read_valid;
    end
  end

  assign ram_address = write_valid ? write_address : read_index;

  cdr_sram_256x64 u_ram0 (
    .clk   (clk_div4),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata[0])
  );

  cdr_sram_256x64 u_ram1 (
    .clk   (clk_div4),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata[1])
  );

  cdr_sram_256x64 u_ram2 (
    .clk   (clk_div4),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata[2])
  );

  cdr_sram_256x64 u_ram3 (
    .clk   (clk_div4),
    .ce    (ram_ce[3]),
    .we    (ram_we[3]),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata[3])
  );

  // macro outputs registered every cycle, with the tag of the row they hold
  always_ff @(posedge clk_div4) begin
    drain_data <= {ram_rdata[3], ram_rdata[2], ram_rdata[1], ram_rdata[0]};
  end

  always @(posedge clk_div4) begin
    if (rst_div4_n) begin
      assert (!(write_valid && read_valid));
      assert (!(record_done && stat_stream_busy));
      assert (!(tie_valid && stat_stream_busy));
      assert (!(stream_done && !drain_active));
    end
  end

endmodule
