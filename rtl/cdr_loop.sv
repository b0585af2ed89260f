module cdr_loop (
  input  logic         clk_div4,
  input  logic         rst_div4_n,

  input  logic [1:0]   full_toggle,
  input  logic [25:0]  desc_count,
  input  logic [3:0]   desc_cause,
  input  logic [1:0]   desc_dropped,
  input  logic [47:0]  param_ui,
  input  logic [53:0]  param_recip,
  input  logic [15:0]  param_kp,
  input  logic [15:0]  param_ki,
  output logic [1:0]   release_toggle,

  output logic         read_toggle,
  output logic         read_half,
  output logic [9:0]   read_word,
  input  logic [127:0] read_data,

  input  logic         store_busy,
  output logic         tie_valid,
  output logic         tie_last,
  output logic [15:0]  tie_value,
  output logic         record_done,
  output logic [12:0]  record_count,
  output logic [1:0]   record_cause,
  output logic         record_dropped,

  output logic         stat_loop_busy
);

  localparam logic [24:0] G_ONE = 25'h100_0000;
  localparam logic [24:0] G_MIN = 25'h080_0000;
  localparam logic [24:0] G_MAX = 25'h180_0000;

  typedef enum logic [2:0] {
    IDLE,
    PRIME,
    FEED,
    FLUSH,
    DONE
  } state_t;

  state_t      state;
  logic        half_next;
  logic [12:0] feed_index;
  logic [127:0] word_buffer;
  logic        prime_wait;
  logic [23:0] ui;
  logic [26:0] recip;
  logic [7:0]  kp;
  logic [7:0]  ki;

  logic        half_waiting;
  logic        take;
  logic [12:0] take_count;
  logic        feed;
  logic        feed_last;
  logic        request_next;
  logic        pipeline_busy;

  assign half_waiting = full_toggle[half_next] != release_toggle[half_next];
  assign take = (state == IDLE) && half_waiting && !store_busy;
  assign take_count = desc_count[13*half_next +: 13];
  assign feed = state == FEED;
  assign feed_last = feed_index == record_count - 13'd1;
  assign request_next = feed && (feed_index[1:0] == 2'd1) && ({feed_index[12:2] + 11'd1, 2'b00} < record_count);

  // record control
  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      state <= IDLE;
      half_next <= 1'b0;
      release_toggle <= '0;
      read_toggle <= 1'b0;
      record_done <= 1'b0;
      stat_loop_busy <= 1'b0;
      prime_wait <= 1'b0;
      feed_index <= '0;
    end else begin
      record_done <= 1'b0;
      case (state)
        IDLE: begin
          if (take) begin
            half_next <= ~half_next;
            feed_index <= '0;
            stat_loop_busy <= 1'b1;
            if (take_count == 13'd0) begin
              release_toggle[half_next] <= ~release_toggle[half_next];
              state <= FLUSH;
            end else begin
              read_toggle <= ~read_toggle;
              prime_wait <= 1'b1;
              state <= PRIME;
            end
          end
        end
        PRIME: begin
          prime_wait <= 1'b0;
          if (!prime_wait) begin
            state <= FEED;
          end
        end
        FEED: begin
          feed_index <= feed_index + 13'd1;
          if (request_next) begin
            read_toggle <= ~read_toggle;
          end
          if (feed_last) begin
            release_toggle[read_half] <= ~release_toggle[read_half];
            state <= FLUSH;
          end
        end
        FLUSH: begin
          if (!pipeline_busy) begin
            record_done <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          stat_loop_busy <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_div4) begin
    if (take) begin
      read_half <= half_next;
      read_word <= '0;
      record_count <= take_count;
      record_cause <= desc_cause[2*half_next +: 2];
      record_dropped <= desc_dropped[half_next];
      ui <= param_ui[24*half_next +: 24];
      recip <= param_recip[27*half_next +: 27];
      kp <= param_kp[8*half_next +: 8];
      ki <= param_ki[8*half_next +: 8];
    end else if (request_next) begin
      read_word <= feed_index[11:2] + 10'd1;
    end
  end

  // word 0 after the prime wait, each later word with the last entry of the word before
  always_ff @(posedge clk_div4) begin
    if ((state == PRIME && !prime_wait) || (feed && feed_index[1:0] == 2'd3)) begin
      word_buffer <= read_data;
    end
  end

  // entry and step
  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic [24:0] entry_time;
  logic [24:0] previous_time;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= feed;
    end
  end

  always_ff @(posedge clk_div4) begin
    entry_first <= feed_index == 13'd0;
    entry_last <= feed_last;
    entry_time <= word_buffer[32*feed_index[1:0] +: 25];
  end

  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic [24:0] step;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= entry_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (entry_valid) begin
      previous_time <= entry_time;
    end
    step_first <= entry_first;
    step_last <= entry_last;
    step <= entry_time - previous_time;
  end

  // step in nominal UI, saturated to 32 bits
  logic        scaled_valid;
  logic        scaled_first;
  logic        scaled_last;
  logic [31:0] scaled;
  logic [35:0] step_scaled;

  assign step_scaled = 36'(({27'd0, step} * {25'd0, recip}) >> 16);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      scaled_valid <= 1'b0;
    end else begin
      scaled_valid <= step_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    scaled_first <= step_first;
    scaled_last <= step_last;
    scaled <= (step_scaled[35:32] != 4'd0) ? 32'hFFFF_FFFF : step_scaled[31:0];
  end

  // recurrence, one edge per cycle
  logic [19:0] phase;
  logic [24:0] gain;
  logic [19:0] error;
  logic [19:0] error_kp;
  logic [15:0] error_ki;
  logic [19:0] phase_next;
  logic [26:0] gain_sum;
  logic [24:0] gain_next;

  // only bits 39:20 of the product matter, and the phase is added in the same sum
  assign error = 20'((({8'd0, scaled} * {15'd0, gain}) + {phase, 20'd0}) >> 20);
  assign error_kp = 20'((28'($signed(error)) * 28'($signed({1'b0, kp}))) >>> 8);
  assign error_ki = 16'((28'($signed(error)) * 28'($signed({1'b0, ki}))) >>> 12);
  assign phase_next = error - error_kp;
  assign gain_sum = {2'b00, gain} - {{11{error_ki[15]}}, error_ki};

  always_comb begin
    if ($signed(gain_sum) < $signed({2'b00, G_MIN})) begin
      gain_next = G_MIN;
    end else if ($signed(gain_sum) > $signed({2'b00, G_MAX})) begin
      gain_next = G_MAX;
    end else begin
      gain_next = gain_sum[24:0];
    end
  end

  logic        error_valid;
  logic        error_last;
  logic [19:0] error_held;
  logic [24:0] gain_used;

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      error_valid <= 1'b0;
    end else begin
      error_valid <= scaled_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (scaled_valid) begin
      if (scaled_first) begin
        phase <= '0;
        gain <= G_ONE;
        error_held <= '0;
      end else begin
        phase <= phase_next;
        gain <= gain_next;
        error_held <= error;
      end
    end
    gain_used <= gain;
    error_last <= scaled_last;
  end

  // error to time with the recovered UI
  logic        unit_valid;
  logic        unit_last;
  logic [21:0] unit_error;
  logic [21:0] unit_next;
  logic [24:0] gain_complement;

  assign gain_complement = 25'(26'h200_0000 - {1'b0, gain_used});
  assign unit_next = 22'((46'($signed(error_held)) * 46'($signed({1'b0, gain_complement}))) >>> 24);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      unit_valid <= 1'b0;
    end else begin
      unit_valid <= error_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    unit_last <= error_last;
    unit_error <= unit_next;
  end

  logic [18:0] tie_wide;

  assign tie_wide = 19'((47'($signed(unit_error)) * 47'($signed({1'b0, ui}))) >>> 28);

  always_ff @(posedge clk_div4) begin
    if (!rst_div4_n) begin
      tie_valid <= 1'b0;
    end else begin
      tie_valid <= unit_valid;
    end
  end

  always_ff @(posedge clk_div4) begin
    tie_last <= unit_last;
    if ($signed(tie_wide) > 19'sd32767) begin
      tie_value <= 16'h7FFF;
    end else if ($signed(tie_wide) < -19'sd32768) begin
      tie_value <= 16'h8000;
    end else begin
      tie_value <= tie_wide[15:0];
    end
  end

  assign pipeline_busy = entry_valid | step_valid | scaled_valid | error_valid | unit_valid | tie_valid;

  always @(posedge clk_div4) begin
    if (rst_div4_n) begin
      assert (!(entry_valid && !entry_first && entry_time < previous_time));
      assert (!(record_done && pipeline_busy));
    end
  end

endmodule
