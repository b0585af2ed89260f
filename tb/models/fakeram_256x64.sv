module fakeram_256x64 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [63:0]  wd_in,
  output logic [63:0]  rd_out
);

  logic [63:0] mem [0:255];

  // an unknown write enable or address corrupts the whole array, as in the macro's own model
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (((^addr_in) === 1'bx) || ((^we_in) === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          mem[row] <= 'x;
        end
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
