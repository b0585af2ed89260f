module cdr_packer #(
  parameter int CROSSINGS_PER_WORD = 8
) (
  input  logic                              clk_in,
  input  logic                              rst_in_n,
  input  logic                              clk_div2,
  input  logic                              rst_div2_n,

  input  logic [3:0]                        word_count,
  input  logic [32*CROSSINGS_PER_WORD-1:0]  word_entries,
  input  logic                              word_begin,
  input  logic                              word_half,
  input  logic                              word_end,
  input  logic [1:0]                        word_end_cause,
  input  logic                              word_end_dropped,

  output logic                              row_write,
  output logic [3:0]                        row_macro_write,
  output logic                              row_half,
  output logic [7:0]                        row_address,
  output logic [511:0]                      row_data,

  output logic [1:0]                        full_toggle,
  output logic [25:0]                       desc_count,
  output logic [3:0]                        desc_cause,
  output logic [1:0]                        desc_dropped
);

  localparam int N = CROSSINGS_PER_WORD;
  localparam int SLOTS = 16;

  // bits 28:25 of an entry are always zero, so they are not carried
  localparam logic [31:0] ENTRY_BITS = 32'hE1FF_FFFF;

  // staging of the earlier word of a pair
  logic [3:0]      stage_count;
  logic [32*N-1:0] stage_entries;
  logic            stage_begin;
  logic            stage_half;
  logic            stage_end;
  logic [1:0]      stage_cause;
  logic            stage_dropped;

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      stage_count <= '0;
      stage_begin <= 1'b0;
      stage_end <= 1'b0;
    end else begin
      stage_count <= word_count;
      stage_begin <= word_begin;
      stage_end <= word_end;
    end
  end

  always_ff @(posedge clk_in) begin
    for (int lane = 0; lane < N; lane++) begin
      stage_entries[32*lane +: 32] <= word_entries[32*lane +: 32] & ENTRY_BITS;
    end
    stage_half <= word_half;
    stage_cause <= word_end_cause;
    stage_dropped <= word_end_dropped;
  end

  // pair register
  logic [3:0]      first_count;
  logic [3:0]      second_count;
  logic [32*N-1:0] first_entries;
  logic [32*N-1:0] second_entries;
  logic            first_begin;
  logic            second_begin;
  logic            first_half;
  logic            second_half;
  logic            first_end;
  logic            second_end;
  logic [1:0]      first_cause;
  logic [1:0]      second_cause;
  logic            first_dropped;
  logic            second_dropped;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      first_count <= '0;
      second_count <= '0;
      first_begin <= 1'b0;
      second_begin <= 1'b0;
      first_end <= 1'b0;
      second_end <= 1'b0;
    end else begin
      first_count <= stage_count;
      second_count <= word_count;
      first_begin <= stage_begin;
      second_begin <= word_begin;
      first_end <= stage_end;
      second_end <= word_end;
    end
  end

  always_ff @(posedge clk_div2) begin
    first_entries <= stage_entries;
    for (int lane = 0; lane < N; lane++) begin
      second_entries[32*lane +: 32] <= word_entries[32*lane +: 32] & ENTRY_BITS;
    end
    first_half <= stage_half;
    second_half <= word_half;
    first_cause <= stage_cause;
    second_cause <= word_end_cause;
    first_dropped <= stage_dropped;
    second_dropped <= word_end_dropped;
  end

  // pair summary
  logic [4:0] new_count;
  logic       pair_begin;
  logic       pair_half;
  logic       pair_end;
  logic [1:0] pair_cause;
  logic       pair_dropped;

  assign new_count = {1'b0, first_count} + {1'b0, second_count};
  assign pair_begin = first_begin | second_begin;
  assign pair_half = first_begin ? first_half : second_half;
  assign pair_end = first_end | second_end;
  assign pair_cause = first_end ? first_cause : second_cause;
  assign pair_dropped = first_end ? first_dropped : second_dropped;

  // merge of the pair into one run of entries
  logic [32*SLOTS-1:0] first_wide;
  logic [32*SLOTS-1:0] second_wide;
  logic [32*SLOTS-1:0] merged;

  assign first_wide = {{(32*(SLOTS-N)){1'b0}}, first_entries};
  assign second_wide = {{(32*(SLOTS-N)){1'b0}}, second_entries};
  logic [32*SLOTS-1:0] shift_stage [5];

  always_comb begin
    shift_stage[0] = second_wide;
    for (int step = 0; step < 4; step++) begin
      if (first_count[step]) begin
        shift_stage[step+1] = shift_stage[step] << (32 * (1 << step));
      end else begin
        shift_stage[step+1] = shift_stage[step];
      end
    end
  end

  assign merged = first_wide | shift_stage[4];

  // row state
  logic [12:0]         fill;
  logic [32*SLOTS-1:0] row;
  logic                carry_pending;
  logic                flush_pending;
  logic                record_half;
  logic [1:0]          record_cause;
  logic                record_dropped;

  logic [3:0]          held;
  logic [32*SLOTS-1:0] rotated;
  logic [32*SLOTS-1:0] combined;
  logic [32*SLOTS-1:0] carried;
  logic [5:0]          total;
  logic                row_full;
  logic                carry_next;
  logic [12:0]         fill_next;
  logic                write_now;
  logic                declare_now;
  logic                half_now;
  logic [3:0]          macro_write_now;

  assign held = fill[3:0];
  assign total = {2'b00, held} + {1'b0, new_count};
  assign row_full = total >= 6'd16;
  assign carry_next = total > 6'd16;
  assign fill_next = fill + {8'd0, new_count};

  // rotate towards higher slots by the held count, in four lane-granular stages
  logic [32*SLOTS-1:0] rotate_stage [5];

  always_comb begin
    rotate_stage[0] = merged;
    for (int step = 0; step < 4; step++) begin
      if (held[step]) begin
        rotate_stage[step+1] = (rotate_stage[step] << (32 * (1 << step))) | (rotate_stage[step] >> (32 * (SLOTS - (1 << step))));
      end else begin
        rotate_stage[step+1] = rotate_stage[step];
      end
    end
    rotated = rotate_stage[4];
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot < int'(held)) begin
        combined[32*slot +: 32] = row[32*slot +: 32];
        carried[32*slot +: 32] = rotated[32*slot +: 32];
      end else begin
        combined[32*slot +: 32] = rotated[32*slot +: 32];
        carried[32*slot +: 32] = '0;
      end
    end
  end

  // a macro is written only when its four slots gain an entry
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_write_now[macro] = (total > 6'(4 * macro)) && (carry_pending || (4 * macro + 3 >= int'(held)));
    end
  end

  assign write_now = (new_count != 5'd0) || carry_pending;
  assign declare_now = (pair_end && !carry_next) || flush_pending;
  assign half_now = pair_begin ? pair_half : record_half;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      fill <= '0;
      carry_pending <= 1'b0;
      flush_pending <= 1'b0;
      record_half <= 1'b0;
      record_cause <= '0;
      record_dropped <= 1'b0;
    end else begin
      fill <= declare_now ? 13'd0 : fill_next;
      carry_pending <= carry_next;
      flush_pending <= pair_end && carry_next;
      record_half <= half_now;
      if (pair_end) begin
        record_cause <= pair_cause;
        record_dropped <= pair_dropped;
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    row <= row_full ? carried : combined;
  end

  // write register
  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      row_write <= 1'b0;
      row_macro_write <= '0;
    end else begin
      row_write <= write_now;
      row_macro_write <= write_now ? macro_write_now : 4'd0;
    end
  end

  always_ff @(posedge clk_div2) begin
    row_half <= half_now;
    row_address <= fill[11:4];
    row_data <= combined;
  end

  // declaration one cycle after the last row write is issued, with the macro write
  logic        declare;
  logic        declare_half;
  logic [12:0] declare_count;
  logic [1:0]  declare_cause;
  logic        declare_dropped;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      declare <= 1'b0;
    end else begin
      declare <= declare_now;
    end
  end

  always_ff @(posedge clk_div2) begin
    declare_half <= half_now;
    declare_count <= fill_next;
    declare_cause <= pair_end ? pair_cause : record_cause;
    declare_dropped <= pair_end ? pair_dropped : record_dropped;
  end

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      full_toggle <= '0;
    end else if (declare) begin
      full_toggle[declare_half] <= ~full_toggle[declare_half];
    end
  end

  always_ff @(posedge clk_div2) begin
    // one constant slice per half: Yosys reads a part-select write at a variable offset as a write of the first slice
    for (int half = 0; half < 2; half++) begin
      if (declare && declare_half == 1'(half)) begin
        desc_count[13*half +: 13] <= declare_count;
        desc_cause[2*half +: 2] <= declare_cause;
        desc_dropped[half] <= declare_dropped;
      end
    end
  end

  // checks of the word stream and of the row
  logic record_open;

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      record_open <= 1'b0;
    end else if (pair_end) begin
      record_open <= 1'b0;
    end else if (pair_begin) begin
      record_open <= 1'b1;
    end
  end

  always @(posedge clk_div2) begin
    if (rst_div2_n) begin
      for (int lane = 0; lane < N; lane++) begin
        assert ((first_entries[32*lane +: 32] == '0) == (lane >= int'(first_count)));
        assert ((second_entries[32*lane +: 32] == '0) == (lane >= int'(second_count)));
      end
      assert (first_count <= 4'(N) && second_count <= 4'(N));
      assert (!(first_end && (second_begin || second_count != 4'd0)));
      assert (!(first_begin && second_begin));
      assert (!(pair_begin && (record_open || flush_pending)));
      assert (!(flush_pending && (new_count != 5'd0 || pair_end)));
      assert (!(first_count != 4'd0 && !record_open && !first_begin));
      assert (!(second_count != 4'd0 && !record_open && !pair_begin));
      assert (!(second_begin && first_count != 4'd0));
      assert ({1'b0, fill_next} <= 14'd4096);
      assert (!(pair_begin && fill != 13'd0));
    end
  end

  // latency check, every entry is in the store by the third edge after the one that sampled it
  logic [31:0] check_received;
  logic [31:0] check_received_late [2];
  logic [31:0] check_written;
  logic [12:0] check_level;
  logic [15:0] check_record;
  logic [15:0] row_record;
  logic [15:0] check_written_record;
  logic [4:0]  row_valid_count;
  logic [12:0] row_level;
  logic        row_prefix;

  always_comb begin
    row_valid_count = '0;
    row_prefix = 1'b1;
    for (int slot = 0; slot < SLOTS; slot++) begin
      row_valid_count = row_valid_count + {4'd0, row_data[32*slot+31]};
      if (slot > 0 && row_data[32*slot+31] && !row_data[32*slot-1]) begin
        row_prefix = 1'b0;
      end
    end
  end

  assign row_level = {1'b0, row_address, 4'd0} + {8'd0, row_valid_count};

  always_ff @(posedge clk_div2) begin
    if (!rst_div2_n) begin
      check_received <= '0;
      check_received_late[0] <= '0;
      check_received_late[1] <= '0;
      check_written <= '0;
      check_level <= '0;
      check_record <= '0;
      row_record <= '0;
      check_written_record <= '0;
    end else begin
      check_received <= check_received + {27'd0, new_count};
      check_received_late[0] <= check_received;
      check_received_late[1] <= check_received_late[0];
      check_record <= check_record + {15'd0, pair_begin};
      row_record <= check_record + {15'd0, pair_begin};
      if (row_write) begin
        check_written_record <= row_record;
        if (row_record != check_written_record) begin
          check_written <= check_written + {19'd0, row_level};
          check_level <= row_level;
        end else begin
          check_written <= check_written + {19'd0, row_level - check_level};
          check_level <= row_level;
        end
      end
    end
  end

  always @(posedge clk_div2) begin
    if (rst_div2_n) begin
      assert (check_written >= check_received_late[1]);
      assert (!row_write || row_prefix);
      assert (!(row_write && row_record == check_written_record && row_level < check_level));
    end
  end

endmodule
