// Closed-form decoder of one RS(198,194) codeword in five pipeline stages. With
// D = S0 S2 + S1^2, N1 = S0 S3 + S1 S2 and N2 = S1 S3 + S2^2 we have L1 = N1 / D and
// z^2 + z = c with c = N2 D / N1^2, so X1 = L1 z, X2 = L1 (z + 1), Y2 = S1 / L1 + S0 z
// and Y1 = Y2 + S0. A single error (D = 0) takes the same path with L1 = S1 / S0, c = 0
// and S0 in place of S1 / L1, so it comes out as X2 with value Y2 = S0. Every stage
// loads in every cycle, so the results settle five cycles after the syndromes and hold
// while they do.

module dprx_fec_solver
  import dprx_fec_pkg::*;
  import dprx_fec_tables_pkg::*;
#(
  parameter int CODEWORD = 0
)
(
  input  logic             clk,
  input  logic [3:0][9:0]  syndrome,
  output logic             corrected,
  output logic             failed,
  output error_t [1:0]     error
);

  // Inverse of a1 y + a0 in GF(2^5)[y]/(y^2 + y + 1): (a1 y + a0 + a1) / N with the
  // norm N = a0^2 + a0 a1 + a1^2; zero maps to zero
  function automatic logic [9:0] tower_inverse(input logic [9:0] value);
    logic [4:0] low;
    logic [4:0] high;
    logic [4:0] norm_inverse;
    low = value[4:0];
    high = value[9:5];
    norm_inverse = subfield_inverse(subfield_mul(low, low) ^ subfield_mul(low, high) ^ subfield_mul(high, high));
    return {subfield_mul(high, norm_inverse), subfield_mul(low ^ high, norm_inverse)};
  endfunction

  // Stage 1: products of syndromes
  // Inverses are taken in GF((2^5)^2), where they are far smaller than a table. The
  // first inverter takes S0 for a single error and D otherwise, so that L1 is one
  // product either way.

  logic [9:0] d;
  logic [9:0] n1;
  logic       d_zero;
  logic [9:0] s1_d;
  logic [9:0] s1_divisor_tower;
  logic [9:0] s1_n1_tower;
  logic [9:0] s1_n1;
  logic [9:0] s1_n2;
  logic [9:0] s1_s0;
  logic [9:0] s1_s1;
  logic       s1_all_zero;
  logic       s1_single;

  assign d = gf_mul(syndrome[0], syndrome[2]) ^ gf_square(syndrome[1]);
  assign n1 = gf_mul(syndrome[0], syndrome[3]) ^ gf_mul(syndrome[1], syndrome[2]);
  assign d_zero = (d == '0);

  always_ff @(posedge clk) begin
    s1_d <= d;
    s1_divisor_tower <= d_zero ? gf_linear(TOWER_FORWARD, syndrome[0]) : gf_linear(TOWER_FORWARD, d);
    s1_n1_tower <= gf_linear(TOWER_FORWARD, n1);
    s1_n1 <= n1;
    s1_n2 <= gf_mul(syndrome[1], syndrome[3]) ^ gf_square(syndrome[2]);
    s1_s0 <= syndrome[0];
    s1_s1 <= syndrome[1];
    s1_all_zero <= (syndrome == '0);
    s1_single <= d_zero;
  end

  // Stage 2: inverses, still in the tower basis

  logic [9:0] s2_divisor_inverse;
  logic [9:0] s2_n1_inverse;
  logic [9:0] s2_p;
  logic [9:0] s2_q;
  logic [9:0] s2_dividend;
  logic [9:0] s2_s0;
  logic       s2_all_zero;
  logic       s2_single;
  logic       s2_n1_zero;

  always_ff @(posedge clk) begin
    s2_divisor_inverse <= tower_inverse(s1_divisor_tower);
    s2_n1_inverse <= tower_inverse(s1_n1_tower);
    s2_p <= gf_mul(s1_n2, s1_d);
    s2_q <= gf_mul(s1_s1, s1_d);
    s2_dividend <= s1_single ? s1_s1 : s1_n1;
    s2_s0 <= s1_s0;
    s2_all_zero <= s1_all_zero;
    s2_single <= s1_single;
    s2_n1_zero <= (s1_n1 == '0);
  end

  // Stage 3: L1, c and S1 / L1

  logic [9:0] n1_inverse;
  logic [9:0] s3_l1;
  logic [9:0] s3_c;
  logic [9:0] s3_q;
  logic [9:0] s3_s0;
  logic       s3_all_zero;
  logic       s3_single;
  logic       s3_n1_zero;

  assign n1_inverse = gf_linear(TOWER_BACKWARD, s2_n1_inverse);

  always_ff @(posedge clk) begin
    s3_l1 <= gf_mul(s2_dividend, gf_linear(TOWER_BACKWARD, s2_divisor_inverse));
    s3_c <= s2_single ? 10'h000 : gf_mul(s2_p, gf_square(n1_inverse));
    s3_q <= s2_single ? s2_s0 : gf_mul(s2_q, n1_inverse);
    s3_s0 <= s2_s0;
    s3_all_zero <= s2_all_zero;
    s3_single <= s2_single;
    s3_n1_zero <= s2_n1_zero;
  end

  // Stage 4: root z, locators and values

  logic [9:0] z;
  logic [9:0] s4_x1;
  logic [9:0] s4_x2;
  logic [9:0] s4_y1;
  logic [9:0] s4_y2;
  logic       s4_trace;
  logic       s4_all_zero;
  logic       s4_single;
  logic       s4_n1_zero;

  assign z = gf_linear(QUADRATIC_SOLUTION, s3_c);

  always_ff @(posedge clk) begin
    s4_x1 <= gf_mul(s3_l1, z);
    s4_x2 <= gf_mul(s3_l1, z ^ 10'h001);
    s4_y1 <= s3_q ^ gf_mul(s3_s0, z) ^ s3_s0;
    s4_y2 <= s3_q ^ gf_mul(s3_s0, z);
    s4_trace <= ^(s3_c & TRACE_MASK);
    s4_all_zero <= s3_all_zero;
    s4_single <= s3_single;
    s4_n1_zero <= s3_n1_zero;
  end

  // Stage 5: symbol places and decision

  locator_t place_1;
  locator_t place_2;
  logic     accept;

  assign place_1 = (CODEWORD == 0) ? locator_place_a(s4_x1) : locator_place_b(s4_x1);
  assign place_2 = (CODEWORD == 0) ? locator_place_a(s4_x2) : locator_place_b(s4_x2);

  // Zero is no valid locator, so a zero S0 or S1 for a single error, a zero L1 for two
  // and a codeword without errors all fail on the locators alone.
  always_comb begin
    if (s4_single) begin
      accept = s4_n1_zero && place_2.valid;
    end else begin
      accept = !s4_trace && place_1.valid && place_2.valid;
    end
  end

  always_ff @(posedge clk) begin
    corrected <= accept;
    failed <= !s4_all_zero && !accept;
    error[0] <= {accept && !s4_single && place_1.stored, s4_y1, place_1.beat, place_1.slot, place_1.straddle};
    error[1] <= {accept && place_2.stored, s4_y2, place_2.beat, place_2.slot, place_2.straddle};
  end

endmodule
