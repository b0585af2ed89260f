module cdr_frontend (
  input  logic         clk_in,
  input  logic         rst_in_n,

  input  logic [127:0] adc_data,
  input  logic         adc_valid,
  input  logic         record_start,

  output logic         in_valid,
  output logic         in_start,

  input  logic [7:0]   level_lower,
  input  logic [7:0]   level_mid,
  input  logic [7:0]   level_upper,
  input  logic         tag_in_record,
  input  logic [14:0]  tag_word,

  output logic [15:0]  edge_keep,
  output logic [15:0]  edge_rising,
  output logic [127:0] edge_num,
  output logic [127:0] edge_den,
  output logic         carried_keep,
  output logic         carried_rising,
  output logic [7:0]   carried_num,
  output logic [7:0]   carried_den,
  output logic [3:0]   carried_index,
  output logic [14:0]  carried_word,

  output logic         out_valid,
  output logic         out_in_record,
  output logic [14:0]  out_word
);

  // last decided value at or before each sample
  function automatic logic [31:0] decided_scan(input logic [15:0] decided, input logic [15:0] value);
    logic [15:0] any;
    logic [15:0] last;
    any = decided;
    last = value;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int j = 15; j >= step; j--) begin
        last[j] = any[j] ? last[j] : last[j - step];
        any[j] = any[j] | any[j - step];
      end
    end
    return {any, last};
  endfunction

  // found[k]: some sample from k on qualifies before the scan is stopped
  function automatic logic [15:0] qualify_scan(input logic [15:0] qualify, input logic [15:0] pass_in);
    logic [15:0] found;
    logic [15:0] pass;
    found = qualify;
    pass = pass_in;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int k = 0; k + step < 16; k++) begin
        found[k] = found[k] | (pass[k] & found[k + step]);
        pass[k] = pass[k] & pass[k + step];
      end
    end
    return found;
  endfunction

  // or of each bit and the bits above it
  function automatic logic [15:0] later_scan(input logic [15:0] bits);
    logic [15:0] later;
    later = bits;
    for (int step = 1; step < 16; step = step * 2) begin
      for (int k = 0; k + step < 16; k++) begin
        later[k] = later[k] | later[k + step];
      end
    end
    return later;
  endfunction

  // input register
  logic [127:0] sample0;

  always_ff @(posedge clk_in) begin
    sample0 <= adc_data;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      in_valid <= 1'b0;
      in_start <= 1'b0;
    end else begin
      in_valid <= adc_valid;
      in_start <= record_start;
    end
  end

  // level compares
  logic [15:0] above;
  logic [15:0] below;
  logic [15:0] high0;
  logic [31:0] decided0;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      above[j] = sample0[8*j +: 8] >= level_upper;
      below[j] = sample0[8*j +: 8] <= level_lower;
      high0[j] = sample0[8*j +: 8] >= level_mid;
    end
    decided0 = decided_scan(above | below, above);
  end

  // stage 1
  logic [127:0] sample1;
  logic [15:0]  high1;
  logic [15:0]  decided_any1;
  logic [15:0]  decided_last1;
  logic [7:0]   mid1;
  logic [14:0]  word1;
  logic         valid1;
  logic         in_record1;

  always_ff @(posedge clk_in) begin
    sample1 <= sample0;
    high1 <= high0;
    decided_any1 <= decided0[31:16];
    decided_last1 <= decided0[15:0];
    mid1 <= level_mid;
    word1 <= tag_word;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      valid1 <= 1'b0;
      in_record1 <= 1'b0;
    end else begin
      valid1 <= in_valid;
      in_record1 <= tag_in_record;
    end
  end

  // state carried across words
  // only the last crossing of either polarity is held: a qualifying sample already lies on the edge's side of
  // mid, so the last crossing before it always has the edge's polarity
  logic        hysteresis;
  logic        last_high;
  logic [7:0]  last_sample;
  logic        held_present;
  logic [15:0] held_age;
  logic        held_rising;
  logic [7:0]  held_num;
  logic [7:0]  held_den;
  logic [3:0]  held_index;

  // per-sample state, qualification and crossings
  logic [15:0] state_at;
  logic [15:0] state_before;
  logic [15:0] qualify;
  logic [15:0] high_before;
  logic [15:0] crossing;
  logic [15:0] qualified;
  logic [15:0] used;
  logic        held_used;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      state_at[j] = decided_any1[j] ? decided_last1[j] : hysteresis;
    end
    state_before = {state_at[14:0], hysteresis};
    qualify = state_at ^ state_before;
    high_before = {high1[14:0], last_high};
    crossing = high1 ^ high_before;
    qualified = qualify_scan(qualify, ~{1'b1, crossing[15:1]});
    used = crossing & qualified;

    // a qualification before the first crossing of the word is timed by the held crossing
    held_used = ~crossing[0] & qualified[0];
  end

  // crossing fractions, numerator and denominator
  logic [127:0] sample_before;
  logic [127:0] num1;
  logic [127:0] den1;

  always_comb begin
    sample_before = {sample1[119:0], last_sample};
    for (int k = 0; k < 16; k++) begin
      if (high1[k]) begin
        den1[8*k +: 8] = sample1[8*k +: 8] - sample_before[8*k +: 8];
        num1[8*k +: 8] = sample1[8*k +: 8] - mid1;
      end else begin
        den1[8*k +: 8] = sample_before[8*k +: 8] - sample1[8*k +: 8];
        num1[8*k +: 8] = mid1 - sample1[8*k +: 8];
      end
    end
  end

  // last crossing of the word
  logic [15:0] crossing_later;
  logic [15:0] crossing_last;
  logic        crossing_any;
  logic        last_rising;
  logic [7:0]  last_num;
  logic [7:0]  last_den;
  logic [3:0]  last_index;

  always_comb begin
    crossing_later = later_scan({1'b0, crossing[15:1]});
    crossing_last = crossing & ~crossing_later;
    crossing_any = |crossing;
    last_rising = 1'b0;
    last_num = 8'd0;
    last_den = 8'd0;
    last_index = 4'd0;
    for (int k = 0; k < 16; k++) begin
      last_rising = last_rising | (crossing_last[k] & high1[k]);
      last_num = last_num | ({8{crossing_last[k]}} & num1[8*k +: 8]);
      last_den = last_den | ({8{crossing_last[k]}} & den1[8*k +: 8]);
      last_index = last_index | ({4{crossing_last[k]}} & 4'(k));
    end
  end

  // recurrences: each closes as a hold-or-load mux
  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      hysteresis <= 1'b0;
      last_high <= 1'b0;
      held_present <= 1'b0;
      held_age <= 16'd0;
    end else if (valid1) begin
      hysteresis <= decided_any1[15] ? decided_last1[15] : hysteresis;
      last_high <= high1[15];
      if (crossing_any) begin
        held_present <= 1'b1;
        held_age <= 16'd1;
      end else if (!held_age[15]) begin
        held_age <= held_age + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_in) begin
    if (valid1) begin
      last_sample <= sample1[127:120];
    end
    if (valid1 && crossing_any) begin
      held_rising <= last_rising;
      held_num <= last_num;
      held_den <= last_den;
      held_index <= last_index;
    end
  end

  // drop edges whose crossing pair is not inside the record
  logic        take1;
  logic [15:0] keep1;
  logic [16:0] held_distance;
  logic        held_keep;

  always_comb begin
    take1 = valid1 & in_record1;
    keep1 = used & {16{take1}};
    keep1[0] = used[0] & take1 & (word1 != 15'd0);
    held_distance = {2'b00, word1} - {1'b0, held_age};
    held_keep = held_used & held_present & take1 & ~held_distance[16];
    if (held_distance[15:0] == 16'd0 && held_index == 4'd0) begin
      held_keep = 1'b0;
    end
  end

  // stage 2
  always_ff @(posedge clk_in) begin
    edge_rising <= high1;
    edge_num <= num1;
    edge_den <= den1;
    carried_rising <= held_rising;
    carried_num <= held_num;
    carried_den <= held_den;
    carried_index <= held_index;
    carried_word <= held_distance[14:0];
    out_word <= word1;
  end

  always_ff @(posedge clk_in) begin
    if (!rst_in_n) begin
      edge_keep <= 16'd0;
      carried_keep <= 1'b0;
      out_valid <= 1'b0;
      out_in_record <= 1'b0;
    end else begin
      edge_keep <= keep1;
      carried_keep <= held_keep;
      out_valid <= valid1;
      out_in_record <= in_record1;
    end
  end

endmodule
