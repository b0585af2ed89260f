module cdr_compact #(
  parameter int CROSSINGS_PER_WORD = 8
) (
  input  logic                              clk_in,
  input  logic                              rst_in_n,

  input  logic [15:0]                       edge_keep,
  input  logic [15:0]                       edge_rising,
  input  logic [127:0]                      edge_num,
  input  logic [127:0]                      edge_den,
  input  logic                              carried_keep,
  input  logic                              carried_rising,
  input  logic [7:0]                        carried_num,
  input  logic [7:0]                        carried_den,
  input  logic [3:0]                        carried_index,
  input  logic [14:0]                       carried_word,
  input  logic                              in_valid,
  input  logic                              in_in_record,
  input  logic [14:0]                       in_word,

  output logic [3:0]                        kept_count,
  output logic                              kept_dropped,

  output logic                              pick_dropped,
  output logic [CROSSINGS_PER_WORD-1:0]     pick_rising,
  output logic [CROSSINGS_PER_WORD-1:0]     pick_full,
  output logic [2*CROSSINGS_PER_WORD-1:0]   pick_quotient,
  output logic [8*CROSSINGS_PER_WORD-1:0]   pick_remainder,
  output logic [8*CROSSINGS_PER_WORD-1:0]   pick_den,
  output logic [4*CROSSINGS_PER_WORD-1:0]   pick_index,
  output logic [14:0]                       pick_first_word,
  output logic                              out_valid,
  output logic                              out_in_record,
  output logic [14:0]                       out_word
);

  localparam int N = CROSSINGS_PER_WORD;
  localparam int SLOTS = 17;

  // slot 0 is the carried crossing, slot k + 1 is the crossing at sample k
  logic [SLOTS-1:0] keep;

  assign keep = {edge_keep, carried_keep};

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

  // rank of each kept slot: kept slots of the earlier groups plus those before it in its group
  logic [2:0]   group_count [4];
  logic [4:0]   base [5];
  logic [N-1:0] base_is [5];
  logic [1:0]   local_count;
  logic [3:0]   local_is [SLOTS];
  logic [4:0]   total;
  logic [N-1:0] select2 [SLOTS];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_count[g] = 3'(keep[4*g]) + 3'(keep[4*g+1]) + 3'(keep[4*g+2]) + 3'(keep[4*g+3]);
    end
    base[0] = 5'd0;
    base[1] = 5'(group_count[0]);
    base[2] = 5'(group_count[0]) + 5'(group_count[1]);
    base[3] = base[2] + 5'(group_count[2]);
    base[4] = base[2] + (5'(group_count[2]) + 5'(group_count[3]));
    total = base[4] + 5'(keep[16]);
    for (int g = 0; g < 5; g++) begin
      for (int v = 0; v < N; v++) begin
        base_is[g][v] = base[g] == 5'(v);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      local_count = 2'd0;
      for (int t = 0; t < 3; t++) begin
        if (t < s % 4) begin
          local_count = local_count + 2'(keep[s - s % 4 + t]);
        end
      end
      for (int l = 0; l < 4; l++) begin
        local_is[s][l] = local_count == 2'(l);
      end
      for (int m = 0; m < N; m++) begin
        select2[s][m] = 1'b0;
        for (int l = 0; l < 4; l++) begin
          if (l <= m) begin
            select2[s][m] = select2[s][m] | (local_is[s][l] & base_is[s/4][m-l]);
          end
        end
        select2[s][m] = select2[s][m] & keep[s];
      end
    end
  end

  // quotient bits 5 and 4 of every slot, beside the ranking
  // the six-step division does not fit the two interpolation stages, and the slot payload only waits here;
  // num == den happens only for a falling crossing whose earlier sample equals mid, the one case of q = 64
  logic [SLOTS-1:0]   full2;
  logic [2*SLOTS-1:0] quotient2;
  logic [8*SLOTS-1:0] remainder2;
  logic [8*SLOTS-1:0] num_slot;
  logic [8*SLOTS-1:0] den_slot;
  logic [9:0]         step2;

  always_comb begin
    num_slot = {edge_num, carried_num};
    den_slot = {edge_den, carried_den};
    for (int s = 0; s < SLOTS; s++) begin
      full2[s] = num_slot[8*s +: 8] == den_slot[8*s +: 8];
      step2 = divide_twice(num_slot[8*s +: 8], den_slot[8*s +: 8]);
      quotient2[2*s +: 2] = step2[9:8];
      remainder2[8*s +: 8] = step2[7:0];
    end
  end

  // stage 3
  logic [N-1:0]       select3 [SLOTS];
  logic [SLOTS-1:0]   rising3;
  logic [SLOTS-1:0]   full3;
  logic [2*SLOTS-1:0] quotient3;
  logic [8*SLOTS-1:0] remainder3;
  logic [8*SLOTS-1:0] den3;
  logic [3:0]         carried_index3;
  logic [14:0]        carried_word3;
  logic [14:0]        word3;
  logic               valid3;
  logic               in_record3;

  always_ff @(posedge clk_in) begin
    rising3 <= {edge_rising, carried_rising};
    full3 <= full2;
    quotient3 <= quotient2;
    remainder3 <= remainder2;
    den3 <= den_slot;
    carried_index3 <= carried_index;
    carried_word3 <= carried_word;
    word3 <= in_word;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        select3[s] <= '0;
      end
      kept_count <= 4'd0;
      kept_dropped <= 1'b0;
      valid3 <= 1'b0;
      in_record3 <= 1'b0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        select3[s] <= select2[s];
      end
      kept_count <= (total > 5'(N)) ? 4'(N) : total[3:0];
      kept_dropped <= total > 5'(N);
      valid3 <= in_valid;
      in_record3 <= in_in_record;
    end
  end

  // gather the picked slots; pick m can only come from slot m or later
  logic [N-1:0]   rising4;
  logic [N-1:0]   full4;
  logic [2*N-1:0] quotient4;
  logic [8*N-1:0] remainder4;
  logic [8*N-1:0] den4;
  logic [4*N-1:0] index4;

  always_comb begin
    rising4 = '0;
    full4 = '0;
    quotient4 = '0;
    remainder4 = '0;
    den4 = '0;
    index4 = '0;
    for (int m = 0; m < N; m++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (s >= m) begin
          rising4[m] = rising4[m] | (select3[s][m] & rising3[s]);
          full4[m] = full4[m] | (select3[s][m] & full3[s]);
          quotient4[2*m +: 2] = quotient4[2*m +: 2] | ({2{select3[s][m]}} & quotient3[2*s +: 2]);
          remainder4[8*m +: 8] = remainder4[8*m +: 8] | ({8{select3[s][m]}} & remainder3[8*s +: 8]);
          den4[8*m +: 8] = den4[8*m +: 8] | ({8{select3[s][m]}} & den3[8*s +: 8]);
          if (s == 0) begin
            index4[4*m +: 4] = index4[4*m +: 4] | ({4{select3[s][m]}} & carried_index3);
          end else begin
            index4[4*m +: 4] = index4[4*m +: 4] | ({4{select3[s][m]}} & 4'(s - 1));
          end
        end
      end
    end
  end

  // stage 4
  always_ff @(posedge clk_in) begin
    pick_rising <= rising4;
    pick_full <= full4;
    pick_quotient <= quotient4;
    pick_remainder <= remainder4;
    pick_den <= den4;
    pick_index <= index4;
    pick_first_word <= select3[0][0] ? carried_word3 : word3;
    out_word <= word3;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      pick_dropped <= 1'b0;
      out_valid <= 1'b0;
      out_in_record <= 1'b0;
    end else begin
      pick_dropped <= kept_dropped;
      out_valid <= valid3;
      out_in_record <= in_record3;
    end
  end

endmodule
