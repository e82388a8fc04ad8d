// FFT butterfly stage

module dbs_fft_butterfly #(
  parameter int DEPTH = 16,
  parameter bit ROTATE = 1'b0,
  parameter int START = 0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               shift,
  input  logic               restart,
  input  logic signed [16:0] in_re,
  input  logic signed [16:0] in_im,
  output logic signed [16:0] out_re,
  output logic signed [16:0] out_im
);

  localparam int PHASE_BIT = $clog2(DEPTH);
  localparam int COUNT_WIDTH = ROTATE ? PHASE_BIT + 2 : PHASE_BIT + 1;
  localparam logic [COUNT_WIDTH-1:0] COUNT_START = COUNT_WIDTH'(START);

  logic               stage_clk;
  logic [COUNT_WIDTH-1:0] position_q;
  logic               combine;
  logic               rotate;
  logic signed [16:0] early_re;
  logic signed [16:0] early_im;
  logic signed [16:0] late_re;
  logic signed [16:0] late_im;
  logic signed [17:0] plus_re;
  logic signed [17:0] minus_re;
  logic signed [17:0] plus_im;
  logic signed [17:0] minus_im;
  logic signed [17:0] sum_re;
  logic signed [17:0] sum_im;
  logic signed [17:0] difference_re;
  logic signed [17:0] difference_im;
  logic signed [16:0] line_in_re;
  logic signed [16:0] line_in_im;
  logic signed [16:0] line_re [DEPTH];
  logic signed [16:0] line_im [DEPTH];

  // Gate the delay line and output register
  dbs_clock_gate u_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(shift),
    .test_mode(test_mode),
    .gated_clk(stage_clk)
  );

  // Count the position of the entering sample
  // Each stage keeps its own count, so that its selects come straight from
  // flip-flops. START is the position at reset and after a restart.
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= COUNT_START;
    end else if (restart) begin
      position_q <= COUNT_START;
    end else begin
      position_q <= position_q + 1'b1;
    end
  end

  // Decode the position
  // The second half of each block meets the first half in the delay line, and
  // the second half of a 4*DEPTH group is multiplied by -j on the way in.
  assign combine = position_q[PHASE_BIT];

  if (ROTATE) begin : g_rotate
    assign rotate = position_q[PHASE_BIT+1];
  end else begin : g_plain
    assign rotate = 1'b0;
  end

  // Select the late operand, rotated by -j
  assign early_re = line_re[DEPTH-1];
  assign early_im = line_im[DEPTH-1];
  assign late_re = rotate ? in_im : in_re;
  assign late_im = rotate ? in_re : in_im;

  // Add and subtract with half an LSB
  assign plus_re = early_re + late_re + 18'sd1;
  assign minus_re = early_re - late_re + 18'sd1;
  assign plus_im = early_im + late_im + 18'sd1;
  assign minus_im = early_im - late_im + 18'sd1;

  // Swap the imaginary results under rotation
  // Multiplying by -j maps (re, im) to (im, -re), so the imaginary sum becomes
  // a difference and the difference a sum.
  assign sum_re = plus_re;
  assign difference_re = minus_re;
  assign sum_im = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // Feed the delay line
  assign line_in_re = combine ? difference_re[17:1] : in_re;
  assign line_in_im = combine ? difference_im[17:1] : in_im;

  // Shift the delay line
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        line_re[i] <= '0;
        line_im[i] <= '0;
      end
    end else begin
      line_re[0] <= line_in_re;
      line_im[0] <= line_in_im;
      for (int i = 1; i < DEPTH; i++) begin
        line_re[i] <= line_re[i-1];
        line_im[i] <= line_im[i-1];
      end
    end
  end

  // Register the stage output
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else if (combine) begin
      out_re <= sum_re[17:1];
      out_im <= sum_im[17:1];
    end else begin
      out_re <= early_re;
      out_im <= early_im;
    end
  end

endmodule
