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
  input  logic         row_room,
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
  // The macro outputs do not hold, so a row that the drain register cannot take yet is read again at
  // the same address. The drain register holds its row until the stream has taken it, and the stream's
  // room for a row is seen in the same clk_in cycle, so the next row moves up at the very next clk_div4
  // edge. While the register holds a row, the stream wants either that row or the one after it, so the
  // low bits of the two row numbers tell whether the row has been taken.
  logic [8:0] row_total;
  logic [8:0] next_row;
  logic       issue_open;
  logic       next_fits;
  logic       read_valid;
  logic [7:0] read_tag;
  logic       drain_free;
  logic       read_free;
  logic       read_enable;
  logic [7:0] read_address;
  logic       done_seen;
  logic       stream_done;

  assign row_total = 9'((drain_count + 13'd15) >> 4);
  assign stream_done = done_toggle != done_seen;
  assign issue_open = drain_active && !stream_done;
  assign next_fits = next_row < row_total;

  assign drain_free = !drain_tag_valid || (drain_tag[0] != want_word[0]) || row_room;
  assign read_free = !read_valid || drain_free;
  assign read_enable = issue_open && (read_valid || next_fits);
  assign read_address = read_free ? next_row[7:0] : read_tag;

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
    if (!rst_div4_n || record_done) begin
      next_row <= '0;
      read_valid <= 1'b0;
      drain_tag_valid <= 1'b0;
    end else begin
      if (read_free) begin
        read_valid <= issue_open && next_fits;
        if (issue_open && next_fits) begin
          next_row <= next_row + 9'd1;
        end
      end
      if (drain_free) begin
        drain_tag_valid <= read_valid;
      end
    end
  end

  always_ff @(posedge clk_div4) begin
    if (read_free) begin
      read_tag <= next_row[7:0];
    end
    if (drain_free) begin
      drain_tag <= read_tag;
    end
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
      ram_ce[macro] = ram_we[macro] || read_enable;
    end
  end

  assign ram_address = write_valid ? write_address : read_address;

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

  // drain register, held until the stream takes its row
  always_ff @(posedge clk_div4) begin
    if (drain_free) begin
      drain_data <= {ram_rdata[3], ram_rdata[2], ram_rdata[1], ram_rdata[0]};
    end
  end

  always @(posedge clk_div4) begin
    if (rst_div4_n) begin
      assert (!(write_valid && read_enable));
      assert (!drain_tag_valid || want_word == {1'b0, drain_tag} || want_word == {1'b0, drain_tag} + 9'd1);
      assert (!(record_done && stat_stream_busy));
      assert (!(tie_valid && stat_stream_busy));
      assert (!(stream_done && !drain_active));
    end
  end

endmodule
