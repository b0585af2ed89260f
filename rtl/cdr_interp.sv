module cdr_interp #(
  parameter int CROSSINGS_PER_WORD = 8
) (
  input  logic                              clk_in,
  input  logic                              rst_in_n,

  input  logic                              pick_dropped,
  input  logic [CROSSINGS_PER_WORD-1:0]     pick_rising,
  input  logic [CROSSINGS_PER_WORD-1:0]     pick_full,
  input  logic [2*CROSSINGS_PER_WORD-1:0]   pick_quotient,
  input  logic [8*CROSSINGS_PER_WORD-1:0]   pick_remainder,
  input  logic [8*CROSSINGS_PER_WORD-1:0]   pick_den,
  input  logic [4*CROSSINGS_PER_WORD-1:0]   pick_index,
  input  logic [14:0]                       pick_first_word,
  input  logic                              in_valid,
  input  logic                              in_in_record,
  input  logic [14:0]                       in_word,

  output logic [32*CROSSINGS_PER_WORD-1:0]  entry_data,
  output logic                              out_valid,
  output logic                              out_in_record,
  output logic [14:0]                       out_word
);

  localparam int N = CROSSINGS_PER_WORD;

  // two restoring division steps at once, returns {quotient bits, remainder}
  // 4 r less 0, 1, 2 and 3 den side by side, whose signs give the quotient bits
  // this matches two single steps only for remainder <= den, which every kept crossing meets
  function automatic logic [9:0] divide_twice(input logic [7:0] remainder, input logic [7:0] den);
    logic [10:0]        four;
    logic signed [10:0] less_one;
    logic signed [10:0] less_two;
    logic signed [10:0] less_three;
    logic [9:0]         step;
    four = {1'b0, remainder, 2'b00};
    less_one = four - {3'b000, den};
    less_two = four - {2'b00, den, 1'b0};
    less_three = four - {2'b00, den, 1'b0} - {3'b000, den};
    if (less_two >= 11'sd0) begin
      step = (less_three >= 11'sd0) ? {2'd3, less_three[7:0]} : {2'd2, less_two[7:0]};
    end else begin
      step = (less_one >= 11'sd0) ? {2'd1, less_one[7:0]} : {2'd0, four[7:0]};
    end
    return step;
  endfunction

  // quotient bits 3 and 2; bits 5 and 4 arrive from compaction, and full marks q = 64
  logic [4*N-1:0] quotient5;
  logic [8*N-1:0] remainder5;
  logic [9:0]     step5;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      step5 = divide_twice(pick_remainder[8*e +: 8], pick_den[8*e +: 8]);
      quotient5[4*e +: 4] = {pick_quotient[2*e +: 2], step5[9:8]};
      remainder5[8*e +: 8] = step5[7:0];
    end
  end

  // stage 5
  logic [N-1:0]    full;
  logic [4*N-1:0]  quotient_high;
  logic [8*N-1:0]  remainder;
  logic [8*N-1:0]  den;
  logic [10*N-1:0] den_triple;
  logic [N-1:0]    rising;
  logic [4*N-1:0]  index;
  logic [14:0]     first_word;
  logic [14:0]     first_word_less;
  logic [14:0]     word;
  logic [14:0]     word_less;
  logic            dropped;
  logic            valid;
  logic            in_record;

  always_ff @(posedge clk_in) begin
    full <= pick_full;
    quotient_high <= quotient5;
    remainder <= remainder5;
    den <= pick_den;
    for (int e = 0; e < N; e++) begin
      den_triple[10*e +: 10] <= {1'b0, pick_den[8*e +: 8], 1'b0} + {2'b00, pick_den[8*e +: 8]};
    end
    rising <= pick_rising;
    index <= pick_index;
    first_word <= pick_first_word;
    first_word_less <= pick_first_word - 15'd1;
    word <= in_word;
    word_less <= in_word - 15'd1;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      dropped <= 1'b0;
      valid <= 1'b0;
      in_record <= 1'b0;
    end else begin
      dropped <= pick_dropped;
      valid <= in_valid;
      in_record <= in_in_record;
    end
  end

  // last quotient bits and the entry, T = 1024 w + 64 i - q with the borrow taken from w and i
  // two division steps at once: with a = 2 r, the second step compares 2 a with 3 den after a subtraction and
  // with den otherwise, so with 3 den registered the three compares run side by side from registers
  logic [32*N-1:0] entry6;
  logic [8:0]      twice;
  logic [5:0]      quotient_low;
  logic [5:0]      fraction;
  logic            borrow;
  logic [14:0]     entry_word;
  logic [14:0]     entry_word_less;
  logic [3:0]      entry_index;
  logic [18:0]     upper;

  always_comb begin
    for (int e = 0; e < N; e++) begin
      twice = {remainder[8*e +: 8], 1'b0};
      quotient_low[5:2] = quotient_high[4*e +: 4];
      quotient_low[1] = twice >= {1'b0, den[8*e +: 8]};
      if (quotient_low[1]) begin
        quotient_low[0] = {twice, 1'b0} >= den_triple[10*e +: 10];
      end else begin
        quotient_low[0] = {twice, 1'b0} >= {2'b00, den[8*e +: 8]};
      end
      if (full[e]) begin
        quotient_low = 6'd0;
      end
      fraction = 6'd0 - quotient_low;
      borrow = full[e] | (quotient_low != 6'd0);
      entry_word = (e == 0) ? first_word : word;
      entry_word_less = (e == 0) ? first_word_less : word_less;
      entry_index = index[4*e +: 4];
      if (!borrow) begin
        upper = {entry_word, entry_index};
      end else if (entry_index != 4'd0) begin
        upper = {entry_word, entry_index - 4'd1};
      end else begin
        upper = {entry_word_less, 4'hf};
      end
      entry6[32*e +: 32] = {1'b1, rising[e], dropped, 4'b0000, upper, fraction};
    end
  end

  // stage 6
  always_ff @(posedge clk_in) begin
    entry_data <= entry6;
    out_word <= word;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      out_valid <= 1'b0;
      out_in_record <= 1'b0;
    end else begin
      out_valid <= valid;
      out_in_record <= in_record;
    end
  end

endmodule
