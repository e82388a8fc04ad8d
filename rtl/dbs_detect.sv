// Magnitude detection

module dbs_detect (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               fft_valid,
  input  logic signed [16:0] fft_re,
  input  logic signed [16:0] fft_im,
  input  logic [4:0]         fft_bin,
  input  logic [5:0]         fft_range,
  input  logic               fft_first,
  input  logic               fft_last,
  output logic               det_valid,
  output logic [17:0]        det_mag,
  output logic [4:0]         det_bin,
  output logic [5:0]         det_range,
  output logic               det_first,
  output logic               det_last
);

  logic        re_negative;
  logic        im_negative;
  logic [16:0] re_folded;
  logic [16:0] im_folded;
  logic [16:0] re_magnitude;
  logic [16:0] im_magnitude;
  logic [18:0] re_scaled;
  logic [18:0] im_scaled;
  logic        abs_valid_q;
  logic [4:0]  abs_bin_q;
  logic [5:0]  abs_range_q;
  logic        abs_first_q;
  logic        abs_last_q;
  logic [16:0] re_magnitude_q;
  logic [16:0] im_magnitude_q;
  logic [15:0] re_fraction_q;
  logic [15:0] im_fraction_q;
  logic [17:0] re_major_sum;
  logic [17:0] im_major_sum;
  logic        re_major;

  // Fold negative values to their ones' complement
  assign re_negative = fft_re[16];
  assign im_negative = fft_im[16];
  assign re_folded = fft_re ^ {17{re_negative}};
  assign im_folded = fft_im ^ {17{im_negative}};

  // Complete the absolute values
  // The absolute value is unsigned, so abs(-65536) = 65536 still fits 17 bits.
  assign re_magnitude = re_folded + 17'(re_negative);
  assign im_magnitude = im_folded + 17'(im_negative);

  // Form 3 |x| + 4 from the folded value in one add
  // 3 (f + n) + 4 = f + 2 f + 3 n + 4 for the folded value f and sign n.
  assign re_scaled = 19'(re_folded) + {1'b0, re_folded, 1'b0} + (re_negative ? 19'd7 : 19'd4);
  assign im_scaled = 19'(im_folded) + {1'b0, im_folded, 1'b0} + (im_negative ? 19'd7 : 19'd4);

  // Register the absolute values and the 3/8 terms
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abs_valid_q <= 1'b0;
      abs_bin_q <= '0;
      abs_range_q <= '0;
      abs_first_q <= 1'b0;
      abs_last_q <= 1'b0;
      re_magnitude_q <= '0;
      im_magnitude_q <= '0;
      re_fraction_q <= '0;
      im_fraction_q <= '0;
    end else if (!stall) begin
      abs_valid_q <= fft_valid;
      abs_bin_q <= fft_bin;
      abs_range_q <= fft_range;
      abs_first_q <= fft_first;
      abs_last_q <= fft_last;
      re_magnitude_q <= re_magnitude;
      im_magnitude_q <= im_magnitude;
      re_fraction_q <= re_scaled[18:3];
      im_fraction_q <= im_scaled[18:3];
    end
  end

  // Add both ways and pick the larger component
  assign re_major = (re_magnitude_q >= im_magnitude_q);
  assign re_major_sum = 18'(re_magnitude_q) + 18'(im_fraction_q);
  assign im_major_sum = 18'(im_magnitude_q) + 18'(re_fraction_q);

  // Register the magnitude
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_valid <= 1'b0;
      det_mag <= '0;
      det_bin <= '0;
      det_range <= '0;
      det_first <= 1'b0;
      det_last <= 1'b0;
    end else if (!stall) begin
      det_valid <= abs_valid_q;
      det_mag <= re_major ? re_major_sum : im_major_sum;
      det_bin <= abs_bin_q;
      det_range <= abs_range_q;
      det_first <= abs_first_q;
      det_last <= abs_last_q;
    end
  end

endmodule
