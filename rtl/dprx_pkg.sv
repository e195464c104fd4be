// Link constants and GF(2^10) arithmetic shared by the units

package dprx_pkg;

  localparam int NUM_LANES = 4;

  // Sync headers as {h3, h2, h1, h0}
  localparam logic [3:0] SYNC_DATA = 4'b0101;
  localparam logic [3:0] SYNC_CTRL = 4'b1010;

  localparam logic [22:0] LANE_SEED [NUM_LANES] = '{
    23'h1DBFBC,
    23'h0607BB,
    23'h1EC760,
    23'h18C0DB
  };

  // GF(2^10), polynomial x^10 + x^3 + 1
  localparam logic [9:0] GF_POLY = 10'b00_0000_1001;

  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int i = 18; i >= 10; i--) begin
      if (product[i]) begin
        product = product ^ (19'(GF_POLY) << (i - 10)) ^ (19'd1 << i);
      end
    end
    return product[9:0];
  endfunction

  function automatic logic [9:0] gf_sq(input logic [9:0] a);
    return gf_mul(a, a);
  endfunction

  function automatic logic [9:0] gf_alpha_pow(input int power);
    logic [9:0] value;
    value = 10'd1;
    for (int i = 0; i < power % 1023; i++) begin
      value = gf_mul(value, 10'd2);
    end
    return value;
  endfunction

  // Multiplies by alpha^power. Give power as a constant so that only the XOR matrix is built.
  function automatic logic [9:0] gf_mul_const(input logic [9:0] a, input int power);
    return gf_mul(a, gf_alpha_pow(power));
  endfunction

endpackage
