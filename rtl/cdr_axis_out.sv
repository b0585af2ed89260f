module cdr_axis_out (
  input  logic         clk_in,
  input  logic         rst_in_n,

  input  logic [255:0] drain_data,
  input  logic [7:0]   drain_tag,
  input  logic         drain_tag_valid,
  input  logic         drain_active,
  input  logic [12:0]  drain_count,
  input  logic [1:0]   drain_cause,
  input  logic         drain_dropped,
  output logic [8:0]   want_word,
  output logic         row_room,
  output logic         done_toggle,

  output logic [63:0]  tie_tdata,
  output logic [7:0]   tie_tkeep,
  output logic         tie_tvalid,
  output logic         tie_tlast,
  input  logic         tie_tready
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    TRAILER,
    SENT,
    WAIT
  } state_t;

  state_t       state;
  logic [255:0] buffer;
  logic         buffer_valid;
  logic [1:0]   beat;
  logic [10:0]  beat_index;

  logic [10:0]  beat_total;
  logic [8:0]   word_total;

  assign beat_total = 11'((drain_count + 13'd3) >> 2);
  assign word_total = 9'((drain_count + 13'd15) >> 4);

  // next beat
  logic         skid_valid;
  logic         source_valid;
  logic         push;
  logic         beat_final;
  logic         buffer_final;
  logic         buffer_free;
  logic         take;
  logic [63:0]  source_data;
  logic [7:0]   source_keep;
  logic         source_last;

  assign beat_final = beat_index == beat_total - 11'd1;
  assign buffer_final = (beat == 2'd3) || beat_final;
  assign source_valid = (state == DATA && buffer_valid) || state == TRAILER;
  assign push = source_valid && !skid_valid;
  assign buffer_free = !buffer_valid || (push && state == DATA && buffer_final);
  assign take = (state == DATA) && buffer_free && drain_tag_valid && ({1'b0, drain_tag} == want_word) && (want_word < word_total);
  assign row_room = (state == DATA) && buffer_free;

  always_comb begin
    if (state == TRAILER) begin
      source_data = {48'd0, drain_dropped, drain_cause, drain_count};
      source_keep = 8'hFF;
      source_last = 1'b1;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        source_keep[2*lane +: 2] = ({beat_index, lane[1:0]} < drain_count) ? 2'b11 : 2'b00;
        source_data[16*lane +: 16] = source_keep[2*lane] ? buffer[64*beat+16*lane +: 16] : 16'd0;
      end
      source_last = 1'b0;
    end
  end

  // packet control
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      state <= IDLE;
      buffer_valid <= 1'b0;
      want_word <= '0;
      done_toggle <= 1'b0;
      beat <= '0;
      beat_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          want_word <= '0;
          beat <= '0;
          beat_index <= '0;
          buffer_valid <= 1'b0;
          if (drain_active && drain_count == 13'd0) begin
            state <= TRAILER;
          end else if (drain_active) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (take) begin
            buffer_valid <= 1'b1;
            want_word <= want_word + 9'd1;
            beat <= '0;
          end else if (push && buffer_final) begin
            buffer_valid <= 1'b0;
          end else if (push) begin
            beat <= beat + 2'd1;
          end
          if (push) begin
            beat_index <= beat_index + 11'd1;
            if (beat_final) begin
              state <= TRAILER;
            end
          end
        end
        TRAILER: begin
          if (push) begin
            state <= SENT;
          end
        end
        SENT: begin
          if (tie_tvalid && tie_tready && tie_tlast) begin
            done_toggle <= ~done_toggle;
            state <= WAIT;
          end
        end
        default: begin
          if (!drain_active) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_in) begin
    if (take) begin
      buffer <= drain_data;
    end
  end

  // output register with a skid register behind it, so the ready input only steers registers
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_last;
  logic        output_load;

  assign output_load = !tie_tvalid || tie_tready;

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      tie_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      tie_tvalid <= skid_valid || push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      tie_tdata <= '0;
      tie_tkeep <= '0;
      tie_tlast <= 1'b0;
    end else if (output_load) begin
      if (skid_valid) begin
        tie_tdata <= skid_data;
        tie_tkeep <= skid_keep;
        tie_tlast <= skid_last;
      end else begin
        tie_tdata <= source_data;
        tie_tkeep <= source_keep;
        tie_tlast <= source_last;
      end
    end
  end

  always_ff @(posedge clk_in) begin
    if (!output_load && push) begin
      skid_data <= source_data;
      skid_keep <= source_keep;
      skid_last <= source_last;
    end
  end

  always @(posedge clk_in) begin
    if (rst_in_n) begin
      assert (!(skid_valid && push));
      assert (!(state == DATA && !drain_active));
    end
  end

endmodule
