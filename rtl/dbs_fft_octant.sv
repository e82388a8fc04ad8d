// FFT eighth-turn twiddle

module dbs_fft_octant (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               shift,
  input  logic [4:0]         position,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  // Products keep only the bits that reach the result
  localparam int PRODUCT_WIDTH = 31;
  localparam logic signed [PRODUCT_WIDTH-1:0] DIAGONAL = PRODUCT_WIDTH'(11585);
  localparam logic signed [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(8192);

  logic                            octant_clk;
  logic [1:0]                      turn;
  logic [1:0]                      turn_q;
  logic                            real_first_keep_q;
  logic                            real_first_invert_q;
  logic                            real_second_keep_q;
  logic                            imag_first_keep_q;
  logic                            imag_second_keep_q;
  logic                            imag_second_invert_q;
  logic signed [PRODUCT_WIDTH-1:0] scaled_re;
  logic signed [PRODUCT_WIDTH-1:0] scaled_im;
  logic signed [PRODUCT_WIDTH-1:0] product_re_q;
  logic signed [PRODUCT_WIDTH-1:0] product_im_q;
  logic signed [PRODUCT_WIDTH-1:0] real_first;
  logic signed [PRODUCT_WIDTH-1:0] real_second;
  logic signed [PRODUCT_WIDTH-1:0] real_round;
  logic signed [PRODUCT_WIDTH-1:0] imag_first;
  logic signed [PRODUCT_WIDTH-1:0] imag_second;
  logic signed [PRODUCT_WIDTH-1:0] imag_round;
  logic signed [PRODUCT_WIDTH-1:0] result_re;
  logic signed [PRODUCT_WIDTH-1:0] result_im;

  // Gate the turn and product registers
  dbs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift),
    .test_mode(test_mode),
    .gated_clk(octant_clk)
  );

  // Form the turn of the entering sample
  // Position 4 q1 + 2 q2 + m3 takes the exponent 4 m3 (q1 + 2 q2), so the
  // turn counts eighths of a full turn: 0, W^4, W^8 = -j or W^12.
  assign turn = position[0] ? {position[1], position[2]} : 2'd0;

  // Load the turn with its sample
  always_ff @(posedge octant_clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      turn_q <= turn;
    end
  end

  // Scale by cos(pi/4) or by one
  // W^4 and W^12 have |c| = |s| = 11585, while W^0 and W^8 have one term of
  // 16384 and one of zero, so each component needs one product only.
  assign scaled_re = turn_q[0] ? in_re * DIAGONAL : PRODUCT_WIDTH'(in_re) <<< 14;
  assign scaled_im = turn_q[0] ? in_im * DIAGONAL : PRODUCT_WIDTH'(in_im) <<< 14;

  // Register the products and decode the turn
  // W^0 = (A, B), W^4 = (A + B, B - A), W^8 = (B, -A) and W^12 = (B - A, -A - B)
  // for the scaled real part A and imaginary part B. Each select is decoded
  // here so that it leaves a flip-flop.
  always_ff @(posedge octant_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_re_q <= '0;
      product_im_q <= '0;
      real_first_keep_q <= 1'b0;
      real_first_invert_q <= 1'b0;
      real_second_keep_q <= 1'b0;
      imag_first_keep_q <= 1'b0;
      imag_second_keep_q <= 1'b0;
      imag_second_invert_q <= 1'b0;
    end else begin
      product_re_q <= scaled_re;
      product_im_q <= scaled_im;
      real_first_keep_q <= (turn_q != 2'd2);
      real_first_invert_q <= (turn_q == 2'd3);
      real_second_keep_q <= (turn_q != 2'd0);
      imag_first_keep_q <= (turn_q != 2'd0);
      imag_second_keep_q <= (turn_q != 2'd2);
      imag_second_invert_q <= (turn_q == 2'd3);
    end
  end

  // Select the terms
  // A negated term is inverted here and its one is added with the rounding.
  assign real_first = (product_re_q & {PRODUCT_WIDTH{real_first_keep_q}}) ^ {PRODUCT_WIDTH{real_first_invert_q}};
  assign real_second = product_im_q & {PRODUCT_WIDTH{real_second_keep_q}};
  assign real_round = HALF + PRODUCT_WIDTH'(real_first_invert_q);
  assign imag_first = ~product_re_q & {PRODUCT_WIDTH{imag_first_keep_q}};
  assign imag_second = (product_im_q & {PRODUCT_WIDTH{imag_second_keep_q}}) ^ {PRODUCT_WIDTH{imag_second_invert_q}};
  assign imag_round = HALF + PRODUCT_WIDTH'(imag_first_keep_q) + PRODUCT_WIDTH'(imag_second_invert_q);

  // Combine and round half up
  assign result_re = real_first + real_second + real_round;
  assign result_im = imag_first + imag_second + imag_round;

  // Register the result
  always_ff @(posedge octant_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= result_re[30:14];
      out_im <= result_im[30:14];
    end
  end

endmodule
