// Azimuth FFT

module dbs_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               stall,
  input  logic               comp_valid,
  input  logic signed [16:0] comp_re,
  input  logic signed [16:0] comp_im,
  input  logic [5:0]         comp_range,
  input  logic               comp_first,
  input  logic               comp_last,
  output logic               fft_ready,
  output logic               fft_valid,
  output logic signed [16:0] fft_re,
  output logic signed [16:0] fft_im,
  output logic [4:0]         fft_bin,
  output logic [5:0]         fft_range,
  output logic               fft_first,
  output logic               fft_last
);

  // Pipeline offsets in shifts
  // Each stage sees its input DEPTH + 1 shifts after the stage before, and
  // each twiddle multiplier adds two. A stage starts from its offset negated
  // modulo 32. The output register holds index t after the shift at position
  // t + 7 (39 modulo 32).
  localparam int STAGE2_START = 32 - 17;
  localparam int STAGE3_START = 32 - 28;
  localparam int STAGE4_START = 64 - 33;
  localparam int STAGE5_START = 64 - 38;
  localparam logic [4:0] TWIDDLE_OFFSET = 5'd25;
  localparam logic [4:0] OCTANT_OFFSET = 5'd3;
  localparam logic [4:0] OUTPUT_START = 5'd7;
  localparam logic [4:0] OUTPUT_END = 5'd6;
  localparam logic [5:0] DRAIN_SHIFTS = 6'd39;

  logic               shift;
  logic               accept;
  logic               draining_q;
  logic [5:0]         drain_count_q;
  logic               drain_done;
  logic               restart;
  logic [4:0]         position_q;
  logic [4:0]         output_index;
  logic               frame_start;
  logic               frame_end;
  logic               output_start;
  logic               output_end;
  logic               entry_valid_q;
  logic               entry_first_q;
  logic               entry_last_q;
  logic [5:0]         entry_range_q;
  logic               middle_valid_q;
  logic               middle_first_q;
  logic               middle_last_q;
  logic [5:0]         middle_range_q;
  logic               exit_valid_q;
  logic               exit_last_q;
  logic               output_valid;
  logic signed [16:0] stage1_re;
  logic signed [16:0] stage1_im;
  logic signed [16:0] stage2_re;
  logic signed [16:0] stage2_im;
  logic signed [16:0] twiddle_re;
  logic signed [16:0] twiddle_im;
  logic signed [16:0] stage3_re;
  logic signed [16:0] stage3_im;
  logic signed [16:0] stage4_re;
  logic signed [16:0] stage4_im;
  logic signed [16:0] octant_re;
  logic signed [16:0] octant_im;

  // Shift on a valid input, or on every cycle of the drain
  // A stall wins over both.
  assign shift = !stall && (comp_valid || draining_q);
  assign accept = shift && !draining_q;
  assign fft_ready = !draining_q;

  // Decode the frame positions
  assign frame_start = (position_q == 5'd0);
  assign frame_end = (position_q == 5'd31);
  assign output_start = (position_q == OUTPUT_START);
  assign output_end = (position_q == OUTPUT_END);
  assign drain_done = (drain_count_q == 6'd1);
  assign restart = draining_q && drain_done;

  // Count idle shifts after the last frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      draining_q <= 1'b0;
      drain_count_q <= '0;
    end else if (accept && comp_last) begin
      draining_q <= 1'b1;
      drain_count_q <= DRAIN_SHIFTS;
    end else if (shift && draining_q) begin
      draining_q <= !drain_done;
      drain_count_q <= drain_count_q - 6'd1;
    end
  end

  // Count shifts within the frame
  // The count restarts once the last frame has left, so the next subpatch
  // enters an empty pipeline at position 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_q <= '0;
    end else if (shift) begin
      if (restart) begin
        position_q <= '0;
      end else begin
        position_q <= position_q + 5'd1;
      end
    end
  end

  // Take the frame tags at the input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid_q <= 1'b0;
      entry_first_q <= 1'b0;
      entry_range_q <= '0;
    end else if (shift && frame_start) begin
      entry_valid_q <= accept;
      entry_first_q <= accept && comp_first;
      entry_range_q <= comp_range;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_last_q <= 1'b0;
    end else if (shift && frame_end) begin
      entry_last_q <= accept && comp_last;
    end
  end

  // Hold the tags of the frame in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid_q <= 1'b0;
      middle_first_q <= 1'b0;
      middle_last_q <= 1'b0;
      middle_range_q <= '0;
    end else if (shift && frame_start) begin
      middle_valid_q <= entry_valid_q;
      middle_first_q <= entry_first_q;
      middle_last_q <= entry_last_q;
      middle_range_q <= entry_range_q;
    end
  end

  // Move the tags to the output with index 0
  // The position restarts after the drain, so the leaving frame is dropped
  // then, before the position passes its output range again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exit_valid_q <= 1'b0;
      exit_last_q <= 1'b0;
      fft_range <= '0;
    end else if (shift && output_start) begin
      exit_valid_q <= middle_valid_q;
      exit_last_q <= middle_last_q;
      fft_range <= middle_range_q;
    end else if (shift && restart) begin
      exit_valid_q <= 1'b0;
    end
  end

  // Mark the outputs that belong to a frame
  assign output_valid = output_start ? middle_valid_q : exit_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_valid <= 1'b0;
      fft_first <= 1'b0;
      fft_last <= 1'b0;
    end else if (!stall) begin
      fft_valid <= shift && output_valid;
      fft_first <= shift && output_start && middle_valid_q && middle_first_q;
      fft_last <= shift && output_end && exit_valid_q && exit_last_q;
    end
  end

  // Number the output bin
  // Output index t holds bin bitrev5(t).
  assign output_index = position_q - OUTPUT_START;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fft_bin <= '0;
    end else if (shift) begin
      fft_bin <= {output_index[0], output_index[1], output_index[2], output_index[3], output_index[4]};
    end
  end

  // Radix-2 stage 1, distance 16
  dbs_fft_butterfly #(
    .DEPTH(16),
    .ROTATE(1'b0),
    .START(0)
  ) u_stage1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .restart(restart),
    .in_re(comp_re),
    .in_im(comp_im),
    .out_re(stage1_re),
    .out_im(stage1_im)
  );

  // Radix-2 stage 2, distance 8, with -j
  dbs_fft_butterfly #(
    .DEPTH(8),
    .ROTATE(1'b1),
    .START(STAGE2_START)
  ) u_stage2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .restart(restart),
    .in_re(stage1_re),
    .in_im(stage1_im),
    .out_re(stage2_re),
    .out_im(stage2_im)
  );

  // Twiddle W^(n3 (k1 + 2 k2))
  dbs_fft_twiddle u_twiddle (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .position(position_q - TWIDDLE_OFFSET),
    .in_re(stage2_re),
    .in_im(stage2_im),
    .out_re(twiddle_re),
    .out_im(twiddle_im)
  );

  // Radix-2 stage 3, distance 4
  dbs_fft_butterfly #(
    .DEPTH(4),
    .ROTATE(1'b0),
    .START(STAGE3_START)
  ) u_stage3 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .restart(restart),
    .in_re(twiddle_re),
    .in_im(twiddle_im),
    .out_re(stage3_re),
    .out_im(stage3_im)
  );

  // Radix-2 stage 4, distance 2, with -j
  dbs_fft_butterfly #(
    .DEPTH(2),
    .ROTATE(1'b1),
    .START(STAGE4_START)
  ) u_stage4 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .restart(restart),
    .in_re(stage3_re),
    .in_im(stage3_im),
    .out_re(stage4_re),
    .out_im(stage4_im)
  );

  // Twiddle W^(4 m3 (q1 + 2 q2))
  dbs_fft_octant u_octant (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .position(position_q - OCTANT_OFFSET),
    .in_re(stage4_re),
    .in_im(stage4_im),
    .out_re(octant_re),
    .out_im(octant_im)
  );

  // Radix-2 stage 5, distance 1
  dbs_fft_butterfly #(
    .DEPTH(1),
    .ROTATE(1'b0),
    .START(STAGE5_START)
  ) u_stage5 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .shift(shift),
    .restart(restart),
    .in_re(octant_re),
    .in_im(octant_im),
    .out_re(fft_re),
    .out_im(fft_im)
  );

  // Frames arrive whole
  frame_first_at_start : assert property (@(posedge clk) disable iff (!rst_n) !(accept && comp_first) || frame_start);
  frame_last_at_end : assert property (@(posedge clk) disable iff (!rst_n) !(accept && comp_last) || frame_end);

endmodule
