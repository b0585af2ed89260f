module cdr_apb_regs #(
  parameter int CROSSINGS_PER_WORD = 8
) (
  input  logic        pclk,
  input  logic        rst_p_n,
  input  logic        clk_in,
  input  logic        rst_in_n,
  input  logic        rst_n,

  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cmd_valid,
  output logic        cmd_arm,
  output logic        cmd_abort,
  output logic [7:0]  cfg_lower,
  output logic [7:0]  cfg_mid,
  output logic [7:0]  cfg_upper,
  output logic [7:0]  cfg_kp,
  output logic [7:0]  cfg_ki,
  output logic [23:0] cfg_ui,
  output logic [26:0] cfg_recip,

  input  logic        stat_armed,
  input  logic        stat_capturing,
  input  logic        stat_loop_busy,
  input  logic        stat_stream_busy,
  input  logic [15:0] count_ignored,
  input  logic [15:0] count_records,
  input  logic [15:0] count_dropped_words
);

  localparam logic [9:0] ADDR_CONTROL        = 10'h000;
  localparam logic [9:0] ADDR_STATUS         = 10'h001;
  localparam logic [9:0] ADDR_LEVELS         = 10'h002;
  localparam logic [9:0] ADDR_GAINS          = 10'h003;
  localparam logic [9:0] ADDR_NOMINAL_UI     = 10'h004;
  localparam logic [9:0] ADDR_RECIPROCAL     = 10'h005;
  localparam logic [9:0] ADDR_IGNORED_STARTS = 10'h006;
  localparam logic [9:0] ADDR_RECORDS        = 10'h007;
  localparam logic [9:0] ADDR_DROPPED_WORDS  = 10'h008;
  localparam logic [9:0] ADDR_PARAMETERS     = 10'h009;

  localparam logic [23:0] LEVELS_RESET = 24'hA08060;
  localparam logic [15:0] GAINS_RESET  = 16'h1020;
  localparam logic [23:0] UI_MIN       = 24'd16384;
  localparam int          SNAP_WIDTH   = 52;

  // pclk registers
  logic [31:0] prdata_q;
  logic        pready_q;
  logic        pslverr_q;
  logic        decoded_q;
  logic [23:0] levels_q;
  logic [15:0] gains_q;
  logic [23:0] ui_q;
  logic [26:0] recip_q;
  logic [23:0] remainder_q;
  logic [4:0]  step_q;
  logic        divider_busy_q;
  logic        lost_q;
  logic        wait_q;
  logic        wait_abort_q;
  logic        req_q;
  logic        req_abort_q;
  logic        settled_q;
  logic        ack_low_seen_q;
  logic        snap_req_q;
  logic        snap_ack_low_seen_q;
  logic [SNAP_WIDTH-1:0] snap_copy_q;

  // configuration hold register, loaded only by an accepted arm
  logic [7:0]  hold_lower_q;
  logic [7:0]  hold_mid_q;
  logic [7:0]  hold_upper_q;
  logic [7:0]  hold_kp_q;
  logic [7:0]  hold_ki_q;
  logic [23:0] hold_ui_q;
  logic [26:0] hold_recip_q;

  // clk_in registers
  logic        ack_q;
  logic        req_low_seen_q;
  logic        cmd_valid_q;
  logic        cmd_arm_q;
  logic        cmd_abort_q;
  logic        snap_ack_q;
  logic        snap_req_low_seen_q;
  logic [SNAP_WIDTH-1:0] snap_q;

  // synchronised lines
  logic core_ok;
  logic ack_sync;
  logic snap_ack_sync;
  logic req_sync;
  logic snap_req_sync;

  // the pclk view of the clk_in reset asserts with the raw rst_n, so a pulse of any width is seen
  cdr_sync u_sync_core_ok (
    .clk     (pclk),
    .clear_n (rst_n),
    .d       (rst_in_n),
    .q       (core_ok)
  );

  // handshake lines are not cleared by either reset, so a line seen low after a reset is a true sample
  cdr_sync u_sync_ack (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (ack_q),
    .q       (ack_sync)
  );

  cdr_sync u_sync_snap_ack (
    .clk     (pclk),
    .clear_n (1'b1),
    .d       (snap_ack_q),
    .q       (snap_ack_sync)
  );

  cdr_sync u_sync_req (
    .clk     (clk_in),
    .clear_n (1'b1),
    .d       (req_q),
    .q       (req_sync)
  );

  cdr_sync u_sync_snap_req (
    .clk     (clk_in),
    .clear_n (1'b1),
    .d       (snap_req_q),
    .q       (snap_req_sync)
  );

  // ignored address and data bits
  logic unused_bits;

  assign unused_bits = ^{apb_paddr[1:0], apb_pwdata[31:24]};

  // transfer decode, normally in the setup phase, never in a cycle that completes a transfer
  logic       decode;
  logic [9:0] word_addr;
  logic       write_decode;
  logic       read_decode;
  logic       control_write;
  logic       both_commands;
  logic       command_new;

  assign decode        = apb_psel & ~decoded_q & ~(apb_penable & pready_q);
  assign word_addr     = apb_paddr[11:2];
  assign write_decode  = decode & apb_pwrite;
  assign read_decode   = decode & ~apb_pwrite;
  assign control_write = write_decode & (word_addr == ADDR_CONTROL);
  assign both_commands = control_write & apb_pwdata[0] & apb_pwdata[1];
  assign command_new   = control_write & (apb_pwdata[0] ^ apb_pwdata[1]);

  // access errors: an offset outside the map, or a write to a read-only register
  logic unmapped;
  logic read_only;
  logic access_error;

  assign unmapped     = (word_addr > ADDR_PARAMETERS);
  assign read_only    = (word_addr >= ADDR_RECIPROCAL) & (word_addr <= ADDR_PARAMETERS);
  assign access_error = decode & (unmapped | (apb_pwrite & read_only));

  // command outcome
  logic command_pending;
  logic command_abort;
  logic in_flight;
  logic levels_ok;
  logic config_ok;
  logic command_blocked;
  logic command_error;
  logic command_accept;

  assign command_pending = command_new | wait_q;
  assign command_abort   = wait_q ? wait_abort_q : apb_pwdata[1];
  assign in_flight       = req_q | ack_sync | ~ack_low_seen_q;
  assign levels_ok       = (levels_q[7:0] < levels_q[15:8]) & (levels_q[15:8] <= levels_q[23:16]);
  assign config_ok       = (ui_q >= UI_MIN) & levels_ok;
  assign command_blocked = in_flight | (~command_abort & divider_busy_q);
  assign command_error   = ~core_ok | (~command_blocked & ~command_abort & ~config_ok);
  assign command_accept  = command_pending & ~command_error & ~command_blocked;

  // read data
  logic [31:0] read_data;
  logic [7:0]  status;

  assign status = {snap_copy_q[51:48], ~core_ok, lost_q, in_flight, divider_busy_q};

  always_comb begin
    case (word_addr)
      ADDR_STATUS:         read_data = {24'd0, status};
      ADDR_LEVELS:         read_data = {8'd0, levels_q};
      ADDR_GAINS:          read_data = {16'd0, gains_q};
      ADDR_NOMINAL_UI:     read_data = {8'd0, ui_q};
      ADDR_RECIPROCAL:     read_data = {5'd0, recip_q};
      ADDR_IGNORED_STARTS: read_data = {16'd0, snap_copy_q[47:32]};
      ADDR_RECORDS:        read_data = {16'd0, snap_copy_q[31:16]};
      ADDR_DROPPED_WORDS:  read_data = {16'd0, snap_copy_q[15:0]};
      ADDR_PARAMETERS:     read_data = 32'(CROSSINGS_PER_WORD);
      default:             read_data = 32'd0;
    endcase
  end

  // apb response
  // pready is low during reset, so a transfer that meets the reset release waits and is decoded
  // in its access phase instead of completing unseen
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      prdata_q     <= 32'd0;
      pready_q     <= 1'b0;
      pslverr_q    <= 1'b0;
      decoded_q    <= 1'b0;
      wait_q       <= 1'b0;
      wait_abort_q <= 1'b0;
    end else begin
      if (decode) begin
        decoded_q <= 1'b1;
      end else if (!apb_psel || (apb_penable && pready_q)) begin
        decoded_q <= 1'b0;
      end
      prdata_q  <= read_decode ? read_data : 32'd0;
      pready_q  <= 1'b1;
      pslverr_q <= both_commands | access_error;
      wait_q    <= 1'b0;
      if (command_pending) begin
        if (command_error) begin
          pslverr_q <= 1'b1;
        end else if (command_blocked) begin
          pready_q     <= 1'b0;
          wait_q       <= 1'b1;
          wait_abort_q <= command_abort;
        end
      end
    end
  end

  // settings
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      levels_q <= LEVELS_RESET;
      gains_q  <= GAINS_RESET;
      ui_q     <= 24'd0;
    end else begin
      if (write_decode && (word_addr == ADDR_LEVELS)) begin
        levels_q <= apb_pwdata[23:0];
      end
      if (write_decode && (word_addr == ADDR_GAINS)) begin
        gains_q <= apb_pwdata[15:0];
      end
      if (write_decode && (word_addr == ADDR_NOMINAL_UI)) begin
        ui_q <= apb_pwdata[23:0];
      end
    end
  end

  // reciprocal divider
  logic       ui_write;
  logic [24:0] shifted;
  logic       quotient_bit;

  assign ui_write     = write_decode & (word_addr == ADDR_NOMINAL_UI);
  assign shifted      = {remainder_q, 1'b0};
  assign quotient_bit = (shifted >= {1'b0, ui_q});

  // 2^40 / ui fits 27 bits once ui exceeds 2^13, so the first remainder is 2^40 >> 27
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      divider_busy_q <= 1'b0;
      step_q         <= 5'd0;
      remainder_q    <= 24'd0;
      recip_q        <= 27'd0;
    end else if (ui_write) begin
      divider_busy_q <= 1'b1;
      step_q         <= 5'd26;
      remainder_q    <= 24'd8192;
      recip_q        <= 27'd0;
    end else if (divider_busy_q) begin
      remainder_q <= quotient_bit ? 24'(shifted - {1'b0, ui_q}) : shifted[23:0];
      recip_q     <= {recip_q[25:0], quotient_bit};
      step_q      <= step_q - 5'd1;
      if (step_q == 5'd0) begin
        divider_busy_q <= 1'b0;
      end
    end
  end

  // command request, pclk side
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      req_q          <= 1'b0;
      lost_q         <= 1'b0;
      settled_q      <= 1'b0;
      ack_low_seen_q <= 1'b0;
    end else begin
      // an acknowledge counts as low only from the second cycle after reset, because the answer
      // to a request that the reset withdrew may still be in the synchroniser
      settled_q <= 1'b1;
      if (settled_q && !ack_sync) begin
        ack_low_seen_q <= 1'b1;
      end
      if (write_decode && (word_addr == ADDR_STATUS) && apb_pwdata[2]) begin
        lost_q <= 1'b0;
      end
      if (!core_ok) begin
        req_q <= 1'b0;
        if (req_q || ack_sync) begin
          lost_q <= 1'b1;
        end
      end else if (command_accept) begin
        req_q <= 1'b1;
      end else if (ack_sync) begin
        req_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (command_accept) begin
      req_abort_q <= command_abort;
    end
    if (command_accept && !command_abort) begin
      hold_lower_q <= levels_q[7:0];
      hold_mid_q   <= levels_q[15:8];
      hold_upper_q <= levels_q[23:16];
      hold_kp_q    <= gains_q[7:0];
      hold_ki_q    <= gains_q[15:8];
      hold_ui_q    <= ui_q;
      hold_recip_q <= recip_q;
    end
  end

  // command request, clk_in side
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      ack_q          <= 1'b0;
      req_low_seen_q <= 1'b0;
      cmd_valid_q    <= 1'b0;
      cmd_arm_q      <= 1'b0;
      cmd_abort_q    <= 1'b0;
    end else begin
      cmd_valid_q <= 1'b0;
      cmd_arm_q   <= 1'b0;
      cmd_abort_q <= 1'b0;
      if (!req_sync) begin
        req_low_seen_q <= 1'b1;
        ack_q          <= 1'b0;
      end else if (req_low_seen_q && !ack_q) begin
        ack_q       <= 1'b1;
        cmd_valid_q <= 1'b1;
        cmd_arm_q   <= ~req_abort_q;
        cmd_abort_q <= req_abort_q;
      end
    end
  end

  // status snapshot, pclk side
  always_ff @(posedge pclk) begin
    if (!rst_p_n) begin
      snap_req_q          <= 1'b0;
      snap_ack_low_seen_q <= 1'b0;
      snap_copy_q         <= '0;
    end else begin
      if (settled_q && !snap_ack_sync) begin
        snap_ack_low_seen_q <= 1'b1;
      end
      if (!core_ok) begin
        snap_req_q  <= 1'b0;
        snap_copy_q <= '0;
      end else if (snap_req_q && snap_ack_sync) begin
        snap_req_q  <= 1'b0;
        snap_copy_q <= snap_q;
      end else if (!snap_req_q && !snap_ack_sync && snap_ack_low_seen_q) begin
        snap_req_q <= 1'b1;
      end
    end
  end

  // status snapshot, clk_in side
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      snap_ack_q          <= 1'b0;
      snap_req_low_seen_q <= 1'b0;
    end else begin
      if (!snap_req_sync) begin
        snap_req_low_seen_q <= 1'b1;
        snap_ack_q          <= 1'b0;
      end else if (snap_req_low_seen_q && !snap_ack_q) begin
        snap_ack_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_in) begin
    if (snap_req_sync && snap_req_low_seen_q && !snap_ack_q) begin
      snap_q <= {stat_stream_busy, stat_loop_busy, stat_capturing, stat_armed,
                 count_ignored, count_records, count_dropped_words};
    end
  end

  // outputs
  assign apb_prdata  = prdata_q;
  assign apb_pready  = pready_q;
  assign apb_pslverr = pslverr_q;

  assign cmd_valid = cmd_valid_q;
  assign cmd_arm   = cmd_arm_q;
  assign cmd_abort = cmd_abort_q;
  assign cfg_lower = hold_lower_q;
  assign cfg_mid   = hold_mid_q;
  assign cfg_upper = hold_upper_q;
  assign cfg_kp    = hold_kp_q;
  assign cfg_ki    = hold_ki_q;
  assign cfg_ui    = hold_ui_q;
  assign cfg_recip = hold_recip_q;

endmodule
