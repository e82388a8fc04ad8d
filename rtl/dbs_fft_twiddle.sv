// FFT twiddle multiplier

module dbs_fft_twiddle (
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
  localparam logic [PRODUCT_WIDTH-1:0] HALF = PRODUCT_WIDTH'(8192);

  logic                     twiddle_clk;
  logic [4:0]               exponent;
  logic signed [15:0]       cosine;
  logic signed [15:0]       sine;
  logic                     cosine_negative_q;
  logic                     sine_negative_q;
  logic [14:0]              cosine_magnitude_q;
  logic [14:0]              sine_magnitude_q;
  logic [14:0]              cosine_negated_q;
  logic [14:0]              sine_negated_q;
  logic [PRODUCT_WIDTH-1:0] re_cosine_sign;
  logic [PRODUCT_WIDTH-1:0] im_sine_sign;
  logic [PRODUCT_WIDTH-1:0] im_cosine_sign;
  logic [PRODUCT_WIDTH-1:0] re_sine_sign;
  logic [PRODUCT_WIDTH-1:0] re_cosine_q;
  logic [PRODUCT_WIDTH-1:0] im_sine_q;
  logic [PRODUCT_WIDTH-1:0] im_cosine_q;
  logic [PRODUCT_WIDTH-1:0] re_sine_q;
  logic                     re_cosine_negative_q;
  logic                     im_sine_negative_q;
  logic                     im_cosine_negative_q;
  logic                     re_sine_subtract_q;
  logic [PRODUCT_WIDTH-1:0] re_cosine_term;
  logic [PRODUCT_WIDTH-1:0] im_sine_term;
  logic [PRODUCT_WIDTH-1:0] im_cosine_term;
  logic [PRODUCT_WIDTH-1:0] re_sine_term;
  logic [PRODUCT_WIDTH-1:0] real_round;
  logic [PRODUCT_WIDTH-1:0] imag_round;
  logic [PRODUCT_WIDTH-1:0] result_re;
  logic [PRODUCT_WIDTH-1:0] result_im;

  // Twiddle cosine
  function automatic logic signed [15:0] twiddle_cosine(input logic [4:0] index);
    case (index)
      5'd0: twiddle_cosine = 16'sd16384;
      5'd1: twiddle_cosine = 16'sd16069;
      5'd2: twiddle_cosine = 16'sd15137;
      5'd3: twiddle_cosine = 16'sd13623;
      5'd4: twiddle_cosine = 16'sd11585;
      5'd5: twiddle_cosine = 16'sd9102;
      5'd6: twiddle_cosine = 16'sd6270;
      5'd7: twiddle_cosine = 16'sd3196;
      5'd8: twiddle_cosine = 16'sd0;
      5'd9: twiddle_cosine = -16'sd3196;
      5'd10: twiddle_cosine = -16'sd6270;
      5'd11: twiddle_cosine = -16'sd9102;
      5'd12: twiddle_cosine = -16'sd11585;
      5'd13: twiddle_cosine = -16'sd13623;
      5'd14: twiddle_cosine = -16'sd15137;
      5'd15: twiddle_cosine = -16'sd16069;
      5'd16: twiddle_cosine = -16'sd16384;
      5'd17: twiddle_cosine = -16'sd16069;
      5'd18: twiddle_cosine = -16'sd15137;
      5'd19: twiddle_cosine = -16'sd13623;
      5'd20: twiddle_cosine = -16'sd11585;
      5'd21: twiddle_cosine = -16'sd9102;
      5'd22: twiddle_cosine = -16'sd6270;
      5'd23: twiddle_cosine = -16'sd3196;
      5'd24: twiddle_cosine = 16'sd0;
      5'd25: twiddle_cosine = 16'sd3196;
      5'd26: twiddle_cosine = 16'sd6270;
      5'd27: twiddle_cosine = 16'sd9102;
      5'd28: twiddle_cosine = 16'sd11585;
      5'd29: twiddle_cosine = 16'sd13623;
      5'd30: twiddle_cosine = 16'sd15137;
      5'd31: twiddle_cosine = 16'sd16069;
    endcase
  endfunction

  // Twiddle sine
  function automatic logic signed [15:0] twiddle_sine(input logic [4:0] index);
    case (index)
      5'd0: twiddle_sine = 16'sd0;
      5'd1: twiddle_sine = 16'sd3196;
      5'd2: twiddle_sine = 16'sd6270;
      5'd3: twiddle_sine = 16'sd9102;
      5'd4: twiddle_sine = 16'sd11585;
      5'd5: twiddle_sine = 16'sd13623;
      5'd6: twiddle_sine = 16'sd15137;
      5'd7: twiddle_sine = 16'sd16069;
      5'd8: twiddle_sine = 16'sd16384;
      5'd9: twiddle_sine = 16'sd16069;
      5'd10: twiddle_sine = 16'sd15137;
      5'd11: twiddle_sine = 16'sd13623;
      5'd12: twiddle_sine = 16'sd11585;
      5'd13: twiddle_sine = 16'sd9102;
      5'd14: twiddle_sine = 16'sd6270;
      5'd15: twiddle_sine = 16'sd3196;
      5'd16: twiddle_sine = 16'sd0;
      5'd17: twiddle_sine = -16'sd3196;
      5'd18: twiddle_sine = -16'sd6270;
      5'd19: twiddle_sine = -16'sd9102;
      5'd20: twiddle_sine = -16'sd11585;
      5'd21: twiddle_sine = -16'sd13623;
      5'd22: twiddle_sine = -16'sd15137;
      5'd23: twiddle_sine = -16'sd16069;
      5'd24: twiddle_sine = -16'sd16384;
      5'd25: twiddle_sine = -16'sd16069;
      5'd26: twiddle_sine = -16'sd15137;
      5'd27: twiddle_sine = -16'sd13623;
      5'd28: twiddle_sine = -16'sd11585;
      5'd29: twiddle_sine = -16'sd9102;
      5'd30: twiddle_sine = -16'sd6270;
      5'd31: twiddle_sine = -16'sd3196;
    endcase
  endfunction

  // Gate the coefficient and product registers
  dbs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift),
    .test_mode(test_mode),
    .gated_clk(twiddle_clk)
  );

  // Form the exponent of the entering sample
  // Position 16 k1 + 8 k2 + n3 takes the exponent n3 (k1 + 2 k2).
  assign exponent = position[2:0] * {position[3], position[4]};

  // Split the coefficient into sign and magnitude
  assign cosine = twiddle_cosine(exponent);
  assign sine = twiddle_sine(exponent);

  // Load the coefficient with its sample
  // The negated magnitude is kept too, for the sign row of the data.
  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_negative_q <= 1'b0;
      sine_negative_q <= 1'b0;
      cosine_magnitude_q <= '0;
      sine_magnitude_q <= '0;
      cosine_negated_q <= '0;
      sine_negated_q <= '0;
    end else begin
      cosine_negative_q <= cosine[15];
      sine_negative_q <= sine[15];
      cosine_magnitude_q <= cosine[15] ? 15'(-cosine) : cosine[14:0];
      sine_magnitude_q <= sine[15] ? 15'(-sine) : sine[14:0];
      cosine_negated_q <= cosine[15] ? cosine[14:0] : 15'(-cosine);
      sine_negated_q <= sine[15] ? sine[14:0] : 15'(-sine);
    end
  end

  // Form the sign rows of the data
  // A sample x = x[15:0] - 2^16 x[16] times the magnitude m needs the row
  // -m 2^16 when x is negative, which leaves both multiplier operands unsigned.
  assign re_cosine_sign = in_re[16] ? {cosine_negated_q, 16'd0} : '0;
  assign im_sine_sign = in_im[16] ? {sine_negated_q, 16'd0} : '0;
  assign im_cosine_sign = in_im[16] ? {cosine_negated_q, 16'd0} : '0;
  assign re_sine_sign = in_re[16] ? {sine_negated_q, 16'd0} : '0;

  // Multiply by the magnitudes
  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      re_cosine_q <= '0;
      im_sine_q <= '0;
      im_cosine_q <= '0;
      re_sine_q <= '0;
      re_cosine_negative_q <= 1'b0;
      im_sine_negative_q <= 1'b0;
      im_cosine_negative_q <= 1'b0;
      re_sine_subtract_q <= 1'b0;
    end else begin
      re_cosine_q <= in_re[15:0] * cosine_magnitude_q + re_cosine_sign;
      im_sine_q <= in_im[15:0] * sine_magnitude_q + im_sine_sign;
      im_cosine_q <= in_im[15:0] * cosine_magnitude_q + im_cosine_sign;
      re_sine_q <= in_re[15:0] * sine_magnitude_q + re_sine_sign;
      re_cosine_negative_q <= cosine_negative_q;
      im_sine_negative_q <= sine_negative_q;
      im_cosine_negative_q <= cosine_negative_q;
      re_sine_subtract_q <= !sine_negative_q;
    end
  end

  // Apply the signs as inversions
  // The ones that complete each negation join the rounding constant.
  assign re_cosine_term = re_cosine_q ^ {PRODUCT_WIDTH{re_cosine_negative_q}};
  assign im_sine_term = im_sine_q ^ {PRODUCT_WIDTH{im_sine_negative_q}};
  assign im_cosine_term = im_cosine_q ^ {PRODUCT_WIDTH{im_cosine_negative_q}};
  assign re_sine_term = re_sine_q ^ {PRODUCT_WIDTH{re_sine_subtract_q}};
  assign real_round = HALF + PRODUCT_WIDTH'(re_cosine_negative_q) + PRODUCT_WIDTH'(im_sine_negative_q);
  assign imag_round = HALF + PRODUCT_WIDTH'(im_cosine_negative_q) + PRODUCT_WIDTH'(re_sine_subtract_q);

  // Combine and round half up
  assign result_re = re_cosine_term + im_sine_term + real_round;
  assign result_im = im_cosine_term + re_sine_term + imag_round;

  // Register the result
  always_ff @(posedge twiddle_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= result_re[30:14];
      out_im <= result_im[30:14];
    end
  end

endmodule
