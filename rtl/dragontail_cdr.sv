module dragontail_cdr #(
  parameter int CROSSINGS_PER_WORD = 6
) (
  input  logic         clk_in,
  input  logic         rst_n,
  input  logic [127:0] adc_data,
  input  logic         adc_valid,
  input  logic         record_start,
  output logic [63:0]  tie_tdata,
  output logic [7:0]   tie_tkeep,
  output logic         tie_tvalid,
  output logic         tie_tlast,
  input  logic         tie_tready,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int N = CROSSINGS_PER_WORD;

  // clocks and resets
  logic clk_div2;
  logic clk_div4;
  logic pclk_int;
  logic rst_in_n;
  logic rst_div2_n;
  logic rst_div4_n;
  logic rst_p_n;

  // commands and status
  logic        cmd_valid;
  logic        cmd_arm;
  logic        cmd_abort;
  logic [7:0]  cfg_lower;
  logic [7:0]  cfg_mid;
  logic [7:0]  cfg_upper;
  logic [7:0]  cfg_kp;
  logic [7:0]  cfg_ki;
  logic [23:0] cfg_ui;
  logic [26:0] cfg_recip;
  logic        stat_armed;
  logic        stat_capturing;
  logic        stat_loop_busy;
  logic        stat_stream_busy;
  logic [15:0] count_ignored;
  logic [15:0] count_records;
  logic [15:0] count_dropped_words;

  // front end
  logic         in_valid;
  logic         in_start;
  logic [7:0]   level_lower;
  logic [7:0]   level_mid;
  logic [7:0]   level_upper;
  logic         tag_in_record;
  logic [14:0]  tag_word;
  logic [15:0]  edge_keep;
  logic [15:0]  edge_rising;
  logic [127:0] edge_num;
  logic [127:0] edge_den;
  logic         carried_keep;
  logic         carried_rising;
  logic [7:0]   carried_num;
  logic [7:0]   carried_den;
  logic [3:0]   carried_index;
  logic [14:0]  carried_word;
  logic         front_valid;
  logic         front_in_record;
  logic [14:0]  front_word;

  // compaction
  logic [3:0]     kept_count;
  logic           kept_dropped;
  logic           pick_dropped;
  logic [N-1:0]   pick_rising;
  logic [N-1:0]   pick_full;
  logic [2*N-1:0] pick_quotient;
  logic [8*N-1:0] pick_remainder;
  logic [8*N-1:0] pick_den;
  logic [4*N-1:0] pick_index;
  logic [14:0]    pick_first_word;
  logic           pick_valid;
  logic           pick_in_record;
  logic [14:0]    pick_word;

  // interpolation
  logic [32*N-1:0] entry_data;
  logic            entry_valid;
  logic            entry_in_record;
  logic [14:0]     entry_word;

  // word stream and halves
  logic [3:0]      word_count;
  logic [32*N-1:0] word_entries;
  logic            word_begin;
  logic            word_half;
  logic            word_end;
  logic [1:0]      word_end_cause;
  logic            word_end_dropped;
  logic [1:0]      unused_claim_toggle;
  logic [1:0]      full_toggle;
  logic [1:0]      release_toggle;
  logic [25:0]     desc_count;
  logic [3:0]      desc_cause;
  logic [1:0]      desc_dropped;
  logic [47:0]     param_ui;
  logic [53:0]     param_recip;
  logic [15:0]     param_kp;
  logic [15:0]     param_ki;

  // edge store
  logic         row_write;
  logic [3:0]   row_macro_write;
  logic         row_half;
  logic [7:0]   row_address;
  logic [511:0] row_data;
  logic         read_toggle;
  logic         read_half;
  logic [9:0]   read_word;
  logic [127:0] read_data;

  // loop and tie store
  logic         tie_valid;
  logic         tie_last;
  logic [15:0]  tie_value;
  logic         record_done;
  logic [12:0]  record_count;
  logic [1:0]   record_cause;
  logic         record_dropped;
  logic [255:0] drain_data;
  logic [7:0]   drain_tag;
  logic         drain_tag_valid;
  logic         drain_active;
  logic [12:0]  drain_count;
  logic [1:0]   drain_cause;
  logic         drain_dropped;
  logic [8:0]   want_word;
  logic         row_room;
  logic         done_toggle;

  cdr_clkgen u_clkgen (
    .clk_in        (clk_in),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .clk_div2      (clk_div2),
    .clk_div4      (clk_div4),
    .pclk_int      (pclk_int),
    .rst_in_n      (rst_in_n),
    .rst_div2_n    (rst_div2_n),
    .rst_div4_n    (rst_div4_n),
    .rst_p_n       (rst_p_n)
  );

  cdr_apb_regs #(
    .CROSSINGS_PER_WORD (N)
  ) u_apb_regs (
    .pclk                (pclk_int),
    .rst_p_n             (rst_p_n),
    .clk_in              (clk_in),
    .rst_in_n            (rst_in_n),
    .rst_n               (rst_n),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .cmd_valid           (cmd_valid),
    .cmd_arm             (cmd_arm),
    .cmd_abort           (cmd_abort),
    .cfg_lower           (cfg_lower),
    .cfg_mid             (cfg_mid),
    .cfg_upper           (cfg_upper),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_ui              (cfg_ui),
    .cfg_recip           (cfg_recip),
    .stat_armed          (stat_armed),
    .stat_capturing      (stat_capturing),
    .stat_loop_busy      (stat_loop_busy),
    .stat_stream_busy    (stat_stream_busy),
    .count_ignored       (count_ignored),
    .count_records       (count_records),
    .count_dropped_words (count_dropped_words)
  );

  cdr_frontend u_frontend (
    .clk_in         (clk_in),
    .rst_in_n       (rst_in_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .record_start   (record_start),
    .in_valid       (in_valid),
    .in_start       (in_start),
    .level_lower    (level_lower),
    .level_mid      (level_mid),
    .level_upper    (level_upper),
    .tag_in_record  (tag_in_record),
    .tag_word       (tag_word),
    .edge_keep      (edge_keep),
    .edge_rising    (edge_rising),
    .edge_num       (edge_num),
    .edge_den       (edge_den),
    .carried_keep   (carried_keep),
    .carried_rising (carried_rising),
    .carried_num    (carried_num),
    .carried_den    (carried_den),
    .carried_index  (carried_index),
    .carried_word   (carried_word),
    .out_valid      (front_valid),
    .out_in_record  (front_in_record),
    .out_word       (front_word)
  );

  cdr_compact #(
    .CROSSINGS_PER_WORD (N)
  ) u_compact (
    .clk_in          (clk_in),
    .rst_in_n        (rst_in_n),
    .edge_keep       (edge_keep),
    .edge_rising     (edge_rising),
    .edge_num        (edge_num),
    .edge_den        (edge_den),
    .carried_keep    (carried_keep),
    .carried_rising  (carried_rising),
    .carried_num     (carried_num),
    .carried_den     (carried_den),
    .carried_index   (carried_index),
    .carried_word    (carried_word),
    .in_valid        (front_valid),
    .in_in_record    (front_in_record),
    .in_word         (front_word),
    .kept_count      (kept_count),
    .kept_dropped    (kept_dropped),
    .pick_dropped    (pick_dropped),
    .pick_rising     (pick_rising),
    .pick_full       (pick_full),
    .pick_quotient   (pick_quotient),
    .pick_remainder  (pick_remainder),
    .pick_den        (pick_den),
    .pick_index      (pick_index),
    .pick_first_word (pick_first_word),
    .out_valid       (pick_valid),
    .out_in_record   (pick_in_record),
    .out_word        (pick_word)
  );

  cdr_interp #(
    .CROSSINGS_PER_WORD (N)
  ) u_interp (
    .clk_in          (clk_in),
    .rst_in_n        (rst_in_n),
    .pick_dropped    (pick_dropped),
    .pick_rising     (pick_rising),
    .pick_full       (pick_full),
    .pick_quotient   (pick_quotient),
    .pick_remainder  (pick_remainder),
    .pick_den        (pick_den),
    .pick_index      (pick_index),
    .pick_first_word (pick_first_word),
    .in_valid        (pick_valid),
    .in_in_record    (pick_in_record),
    .in_word         (pick_word),
    .entry_data      (entry_data),
    .out_valid       (entry_valid),
    .out_in_record   (entry_in_record),
    .out_word        (entry_word)
  );

  cdr_capture #(
    .CROSSINGS_PER_WORD (N)
  ) u_capture (
    .clk_in              (clk_in),
    .rst_in_n            (rst_in_n),
    .in_valid            (in_valid),
    .in_start            (in_start),
    .level_lower         (level_lower),
    .level_mid           (level_mid),
    .level_upper         (level_upper),
    .tag_in_record       (tag_in_record),
    .tag_word            (tag_word),
    .cmd_valid           (cmd_valid),
    .cmd_arm             (cmd_arm),
    .cmd_abort           (cmd_abort),
    .cfg_lower           (cfg_lower),
    .cfg_mid             (cfg_mid),
    .cfg_upper           (cfg_upper),
    .cfg_kp              (cfg_kp),
    .cfg_ki              (cfg_ki),
    .cfg_ui              (cfg_ui),
    .cfg_recip           (cfg_recip),
    .release_toggle      (release_toggle),
    .claim_toggle        (unused_claim_toggle),
    .param_ui            (param_ui),
    .param_recip         (param_recip),
    .param_kp            (param_kp),
    .param_ki            (param_ki),
    .kept_count          (kept_count),
    .kept_dropped        (kept_dropped),
    .entry_data          (entry_data),
    .entry_valid         (entry_valid),
    .entry_in_record     (entry_in_record),
    .entry_word          (entry_word),
    .word_count          (word_count),
    .word_entries        (word_entries),
    .word_begin          (word_begin),
    .word_half           (word_half),
    .word_end            (word_end),
    .word_end_cause      (word_end_cause),
    .word_end_dropped    (word_end_dropped),
    .stat_armed          (stat_armed),
    .stat_capturing      (stat_capturing),
    .count_ignored       (count_ignored),
    .count_records       (count_records),
    .count_dropped_words (count_dropped_words)
  );

  cdr_packer #(
    .CROSSINGS_PER_WORD (N)
  ) u_packer (
    .clk_in           (clk_in),
    .rst_in_n         (rst_in_n),
    .clk_div2         (clk_div2),
    .rst_div2_n       (rst_div2_n),
    .word_count       (word_count),
    .word_entries     (word_entries),
    .word_begin       (word_begin),
    .word_half        (word_half),
    .word_end         (word_end),
    .word_end_cause   (word_end_cause),
    .word_end_dropped (word_end_dropped),
    .row_write        (row_write),
    .row_macro_write  (row_macro_write),
    .row_half         (row_half),
    .row_address      (row_address),
    .row_data         (row_data),
    .full_toggle      (full_toggle),
    .desc_count       (desc_count),
    .desc_cause       (desc_cause),
    .desc_dropped     (desc_dropped)
  );

  cdr_edge_store u_edge_store (
    .clk_div2        (clk_div2),
    .rst_div2_n      (rst_div2_n),
    .row_write       (row_write),
    .row_macro_write (row_macro_write),
    .row_half        (row_half),
    .row_address     (row_address),
    .row_data        (row_data),
    .read_toggle     (read_toggle),
    .read_half       (read_half),
    .read_word       (read_word),
    .read_data       (read_data)
  );

  cdr_loop u_loop (
    .clk_div4       (clk_div4),
    .rst_div4_n     (rst_div4_n),
    .full_toggle    (full_toggle),
    .desc_count     (desc_count),
    .desc_cause     (desc_cause),
    .desc_dropped   (desc_dropped),
    .param_ui       (param_ui),
    .param_recip    (param_recip),
    .param_kp       (param_kp),
    .param_ki       (param_ki),
    .release_toggle (release_toggle),
    .read_toggle    (read_toggle),
    .read_half      (read_half),
    .read_word      (read_word),
    .read_data      (read_data),
    .store_busy     (stat_stream_busy),
    .tie_valid      (tie_valid),
    .tie_last       (tie_last),
    .tie_value      (tie_value),
    .record_done    (record_done),
    .record_count   (record_count),
    .record_cause   (record_cause),
    .record_dropped (record_dropped),
    .stat_loop_busy (stat_loop_busy)
  );

  cdr_tie_store u_tie_store (
    .clk_div4         (clk_div4),
    .rst_div4_n       (rst_div4_n),
    .tie_valid        (tie_valid),
    .tie_last         (tie_last),
    .tie_value        (tie_value),
    .record_done      (record_done),
    .record_count     (record_count),
    .record_cause     (record_cause),
    .record_dropped   (record_dropped),
    .drain_data       (drain_data),
    .drain_tag        (drain_tag),
    .drain_tag_valid  (drain_tag_valid),
    .drain_active     (drain_active),
    .drain_count      (drain_count),
    .drain_cause      (drain_cause),
    .drain_dropped    (drain_dropped),
    .want_word        (want_word),
    .row_room        (row_room),
    .done_toggle      (done_toggle),
    .stat_stream_busy (stat_stream_busy)
  );

  cdr_axis_out u_axis_out (
    .clk_in          (clk_in),
    .rst_in_n        (rst_in_n),
    .drain_data      (drain_data),
    .drain_tag       (drain_tag),
    .drain_tag_valid (drain_tag_valid),
    .drain_active    (drain_active),
    .drain_count     (drain_count),
    .drain_cause     (drain_cause),
    .drain_dropped   (drain_dropped),
    .want_word       (want_word),
    .row_room       (row_room),
    .done_toggle     (done_toggle),
    .tie_tdata       (tie_tdata),
    .tie_tkeep       (tie_tkeep),
    .tie_tvalid      (tie_tvalid),
    .tie_tlast       (tie_tlast),
    .tie_tready      (tie_tready)
  );

  // scan chains are stitched after placement
  logic unused_scan;

  assign unused_scan = ^{scan_en, scan_in};
  assign scan_out    = 16'd0;

endmodule
