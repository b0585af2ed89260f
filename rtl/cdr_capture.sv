module cdr_capture #(
  parameter int CROSSINGS_PER_WORD = 8
) (
  input  logic                              clk_in,
  input  logic                              rst_in_n,

  input  logic                              in_valid,
  input  logic                              in_start,
  output logic [7:0]                        level_lower,
  output logic [7:0]                        level_mid,
  output logic [7:0]                        level_upper,
  output logic                              tag_in_record,
  output logic [14:0]                       tag_word,

  input  logic                              cmd_valid,
  input  logic                              cmd_arm,
  input  logic                              cmd_abort,
  input  logic [7:0]                        cfg_lower,
  input  logic [7:0]                        cfg_mid,
  input  logic [7:0]                        cfg_upper,
  input  logic [7:0]                        cfg_kp,
  input  logic [7:0]                        cfg_ki,
  input  logic [23:0]                       cfg_ui,
  input  logic [26:0]                       cfg_recip,

  input  logic [1:0]                        release_toggle,
  output logic [1:0]                        claim_toggle,
  output logic [47:0]                       param_ui,
  output logic [53:0]                       param_recip,
  output logic [15:0]                       param_kp,
  output logic [15:0]                       param_ki,

  input  logic [3:0]                        kept_count,
  input  logic                              kept_dropped,

  input  logic [32*CROSSINGS_PER_WORD-1:0]  entry_data,
  input  logic                              entry_valid,
  input  logic                              entry_in_record,
  input  logic [14:0]                       entry_word,

  output logic [3:0]                        word_count,
  output logic [32*CROSSINGS_PER_WORD-1:0]  word_entries,
  output logic                              word_begin,
  output logic                              word_half,
  output logic                              word_end,
  output logic [1:0]                        word_end_cause,
  output logic                              word_end_dropped,

  output logic                              stat_armed,
  output logic                              stat_capturing,
  output logic [15:0]                       count_ignored,
  output logic [15:0]                       count_records,
  output logic [15:0]                       count_dropped_words
);

  localparam int N = CROSSINGS_PER_WORD;
  localparam int HEAD = 3;
  localparam int TAIL = 3;
  localparam logic [1:0] CAUSE_EDGES = 2'd0;
  localparam logic [1:0] CAUSE_WORDS = 2'd1;
  localparam logic [1:0] CAUSE_ABORT = 2'd2;

  // pending set and shadow levels; the levels in use are registered ahead of the compares
  logic [7:0]  pending_lower;
  logic [7:0]  pending_mid;
  logic [7:0]  pending_upper;
  logic [7:0]  pending_kp;
  logic [7:0]  pending_ki;
  logic [23:0] pending_ui;
  logic [26:0] pending_recip;
  logic [7:0]  shadow_lower;
  logic [7:0]  shadow_mid;
  logic [7:0]  shadow_upper;

  // record control at the input register
  logic        armed;
  logic        capturing;
  logic        next_half;
  logic [14:0] word_index;
  logic [2:0]  recent;
  logic        arm_now;
  logic        abort_now;
  logic        half_free;
  logic        accept;
  logic        record_word;
  logic        limit_end;
  logic        abort_end;
  logic        stage_end;
  logic        edge_end;
  logic        capturing_next;

  always_comb begin
    arm_now = cmd_valid & cmd_arm;
    abort_now = cmd_valid & cmd_abort;
    half_free = claim_toggle[next_half] == release_toggle[next_half];
    accept = in_start & in_valid & armed & ~capturing & (recent == 3'd0) & half_free & ~abort_now;
    record_word = accept | capturing;
    tag_in_record = record_word;
    tag_word = accept ? 15'd0 : word_index;
    limit_end = record_word & in_valid & (tag_word == 15'h7fff);
    abort_end = capturing & abort_now;
    stage_end = limit_end | abort_end;

    // the edge limit of word c is known in cycle c + 3, just before a start may be accepted again
    capturing_next = accept | (capturing & ~stage_end & ~edge_end);
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      armed <= 1'b0;
      capturing <= 1'b0;
      next_half <= 1'b0;
      claim_toggle <= 2'b00;
      word_index <= 15'd0;
      recent <= 3'd0;
    end else begin
      if (abort_now) begin
        armed <= 1'b0;
      end else if (arm_now) begin
        armed <= 1'b1;
      end

      capturing <= capturing_next;

      if (accept) begin
        next_half <= ~next_half;
        claim_toggle[next_half] <= ~claim_toggle[next_half];
      end

      if (accept) begin
        word_index <= 15'd1;
      end else if (capturing && in_valid) begin
        word_index <= word_index + 15'd1;
      end

      // dead time follows the last word taken, or an abort that lands on a gap so that the end
      // marker also leads the next start by three cycles; words after an edge-limit end do not count
      if (edge_end) begin
        recent <= 3'd0;
      end else begin
        recent <= {recent[1:0], (record_word & in_valid) | abort_end};
      end
    end
  end

  // levels start from the LEVELS reset value so that the hysteresis state is defined before the first ARM
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      pending_lower <= 8'h60;
      pending_mid <= 8'h80;
      pending_upper <= 8'ha0;
      level_lower <= 8'h60;
      level_mid <= 8'h80;
      level_upper <= 8'ha0;
    end else begin
      if (arm_now) begin
        pending_lower <= cfg_lower;
        pending_mid <= cfg_mid;
        pending_upper <= cfg_upper;
      end
      if (capturing_next && !accept) begin
        level_lower <= shadow_lower;
        level_mid <= shadow_mid;
        level_upper <= shadow_upper;
      end else if (capturing_next || !arm_now) begin
        level_lower <= pending_lower;
        level_mid <= pending_mid;
        level_upper <= pending_upper;
      end else begin
        level_lower <= cfg_lower;
        level_mid <= cfg_mid;
        level_upper <= cfg_upper;
      end
    end
  end

  always_ff @(posedge clk_in) begin
    if (arm_now) begin
      pending_kp <= cfg_kp;
      pending_ki <= cfg_ki;
      pending_ui <= cfg_ui;
      pending_recip <= cfg_recip;
    end
    if (accept) begin
      shadow_lower <= pending_lower;
      shadow_mid <= pending_mid;
      shadow_upper <= pending_upper;
    end
    // one constant slice per half: Yosys reads a part-select write at a variable offset as a write of the first slice
    for (int half = 0; half < 2; half++) begin
      if (accept && next_half == 1'(half)) begin
        param_ui[24*half +: 24] <= pending_ui;
        param_recip[27*half +: 27] <= pending_recip;
        param_kp[8*half +: 8] <= pending_kp;
        param_ki[8*half +: 8] <= pending_ki;
      end
    end
  end

  // record tags beside the data path, up to the kept counts of compaction
  logic [HEAD-1:0] begin_head;
  logic [HEAD-1:0] half_head;
  logic [HEAD-1:0] end_head;
  logic [1:0]      cause_head [HEAD];

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      begin_head <= '0;
      half_head <= '0;
      end_head <= '0;
      for (int k = 0; k < HEAD; k++) begin
        cause_head[k] <= 2'd0;
      end
    end else begin
      begin_head <= {begin_head[HEAD-2:0], accept};
      half_head <= {half_head[HEAD-2:0], next_half};
      end_head <= {end_head[HEAD-2:0], stage_end};
      cause_head[0] <= limit_end ? CAUSE_WORDS : CAUSE_ABORT;
      for (int k = 1; k < HEAD; k++) begin
        cause_head[k] <= cause_head[k-1];
      end
    end
  end

  // edge limit, end markers and record flags
  logic        active;
  logic        record_dropped;
  logic [12:0] room;
  logic        begin_now;
  logic        active_now;
  logic [12:0] room_now;
  logic [3:0]  take;
  logic        end_now;
  logic [1:0]  cause_now;
  logic        word_dropped;
  logic        dropped_now;

  always_comb begin
    begin_now = begin_head[HEAD-1];
    active_now = begin_now | active;
    room_now = begin_now ? 13'd4096 : room;
    edge_end = active_now & ({9'd0, kept_count} >= room_now);
    if (!active_now) begin
      take = 4'd0;
    end else if (edge_end) begin
      take = room_now[3:0];
    end else begin
      take = kept_count;
    end
    end_now = active_now & (edge_end | end_head[HEAD-1]);
    cause_now = edge_end ? CAUSE_EDGES : cause_head[HEAD-1];
    word_dropped = active_now & kept_dropped;
    dropped_now = (begin_now ? 1'b0 : record_dropped) | word_dropped;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      active <= 1'b0;
      record_dropped <= 1'b0;
      room <= 13'd0;
    end else begin
      active <= active_now & ~end_now;
      record_dropped <= dropped_now;
      room <= room_now - {9'd0, take};
    end
  end

  // results wait for the entries of their word
  logic [3:0]      take_tail [TAIL];
  logic [TAIL-1:0] begin_tail;
  logic [TAIL-1:0] half_tail;
  logic [TAIL-1:0] end_tail;
  logic [1:0]      cause_tail [TAIL];
  logic [TAIL-1:0] dropped_tail;

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      for (int k = 0; k < TAIL; k++) begin
        take_tail[k] <= 4'd0;
        cause_tail[k] <= 2'd0;
      end
      begin_tail <= '0;
      half_tail <= '0;
      end_tail <= '0;
      dropped_tail <= '0;
    end else begin
      take_tail[0] <= take;
      cause_tail[0] <= cause_now;
      for (int k = 1; k < TAIL; k++) begin
        take_tail[k] <= take_tail[k-1];
        cause_tail[k] <= cause_tail[k-1];
      end
      begin_tail <= {begin_tail[TAIL-2:0], begin_now};
      half_tail <= {half_tail[TAIL-2:0], half_head[HEAD-1]};
      end_tail <= {end_tail[TAIL-2:0], end_now};
      dropped_tail <= {dropped_tail[TAIL-2:0], dropped_now};
    end
  end

  // word stream
  logic [3:0]      take_last;
  logic [32*N-1:0] entries_now;

  always_comb begin
    take_last = take_tail[TAIL-1];
    for (int m = 0; m < N; m++) begin
      entries_now[32*m +: 32] = (4'(m) < take_last) ? entry_data[32*m +: 32] : 32'd0;
    end
  end

  always_ff @(posedge clk_in) begin
    word_entries <= entries_now;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      word_count <= 4'd0;
      word_begin <= 1'b0;
      word_half <= 1'b0;
      word_end <= 1'b0;
      word_end_cause <= 2'd0;
      word_end_dropped <= 1'b0;
    end else begin
      word_count <= take_last;
      word_begin <= begin_tail[TAIL-1];
      word_half <= half_tail[TAIL-1];
      word_end <= end_tail[TAIL-1];
      word_end_cause <= cause_tail[TAIL-1];
      word_end_dropped <= dropped_tail[TAIL-1];
    end
  end

  // status and counters
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      stat_armed <= 1'b0;
      stat_capturing <= 1'b0;
      count_ignored <= 16'd0;
      count_records <= 16'd0;
      count_dropped_words <= 16'd0;
    end else begin
      stat_armed <= armed;
      stat_capturing <= capturing | active;
      if (in_start && !accept && count_ignored != 16'hffff) begin
        count_ignored <= count_ignored + 16'd1;
      end
      if (accept) begin
        count_records <= count_records + 16'd1;
      end
      if (word_dropped && count_dropped_words != 16'hffff) begin
        count_dropped_words <= count_dropped_words + 16'd1;
      end
    end
  end

  // the data path must deliver each word exactly seven cycles after the input register
  logic [16:0] check_line [7];
  logic [16:0] check_stream;
  logic [3:0]  check_age;

  always_ff @(posedge clk_in) begin
    check_line[0] <= {in_valid, record_word, tag_word};
    for (int k = 1; k < 7; k++) begin
      check_line[k] <= check_line[k-1];
    end
    check_stream <= {entry_valid, entry_in_record, entry_word};
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      check_age <= 4'd0;
    end else if (check_age != 4'd8) begin
      check_age <= check_age + 4'd1;
    end
  end

  always @(posedge clk_in) begin
    if (rst_in_n && check_age == 4'd8) begin
      assert (check_stream == check_line[6]);
    end
  end

endmodule
