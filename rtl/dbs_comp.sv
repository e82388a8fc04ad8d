// Phase compensation

module dbs_comp (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               stall,

  // Read stream from the dwell buffers
  output logic               comp_ready,
  input  logic               dwell_valid,
  input  logic [31:0]        dwell_sample,
  input  logic [4:0]         dwell_pulse,
  input  logic [5:0]         dwell_range,
  input  logic               dwell_first,
  input  logic               dwell_last,

  // Configuration copy of the subpatch being read
  input  logic [15:0]        ctx_accel,
  input  logic [15:0]        ctx_doppler_init,
  input  logic [2:0]         ctx_loop_gain,
  input  logic               ctx_lock_en,

  // Clutter lock
  input  logic               centroid_valid,
  input  logic signed [12:0] centroid,
  output logic               centroid_take,
  output logic [15:0]        doppler_est,
  output logic               subpatch_done_toggle,
  output logic [15:0]        subpatch_count,

  // Stream to the FFT
  input  logic               fft_ready,
  output logic               comp_valid,
  output logic signed [16:0] comp_re,
  output logic signed [16:0] comp_im,
  output logic [5:0]         comp_range,
  output logic               comp_first,
  output logic               comp_last
);

  // Phase accumulators, offset by half a table step
  logic [15:0]        phase_q;
  logic [15:0]        step_q;
  logic [15:0]        phase_start_q;
  logic [15:0]        step_start_q;
  logic [15:0]        accel_q;

  // Loop state
  logic [15:0]        offset_q;
  logic               first_q;
  logic               loop_pending_q;
  logic               centroid_held_q;
  logic signed [12:0] centroid_q;
  logic               update_delta_q;
  logic               update_offset_q;
  logic               use_init_q;
  logic signed [15:0] delta_q;
  logic               accumulators_ready_q;

  // Table stage
  logic               table_valid_q;
  logic               table_first_q;
  logic               table_last_q;
  logic [5:0]         table_range_q;
  logic signed [15:0] table_i_q;
  logic signed [15:0] table_q_q;
  logic signed [12:0] table_cos_q;
  logic signed [12:0] table_sin_q;

  // Product stage, each product split at coefficient bit 6
  logic               product_valid_q;
  logic               product_first_q;
  logic               product_last_q;
  logic [5:0]         product_range_q;
  logic signed [22:0] high_ic_q;
  logic signed [22:0] high_qs_q;
  logic signed [22:0] high_qc_q;
  logic signed [22:0] high_is_q;
  logic signed [22:0] low_ic_q;
  logic signed [22:0] low_qs_q;
  logic signed [22:0] low_qc_q;
  logic signed [22:0] low_is_q;
  logic signed [6:0]  cos_high;
  logic signed [6:0]  sin_high;
  logic signed [6:0]  cos_low;
  logic signed [6:0]  sin_low;

  logic               advance;
  logic               hold_first;
  logic               table_clk;
  logic               pipe_clk;
  logic               phase_clk;
  logic               load_accumulators;
  logic               enter;
  logic [7:0]         table_index;
  logic signed [12:0] table_cos;
  logic signed [12:0] table_sin;
  logic               take;
  logic               fire_delta;
  logic signed [12:0] delta_source;
  logic signed [16:0] scaled_centroid;
  logic signed [16:0] rounding;
  logic signed [16:0] rounded_centroid;
  logic signed [29:0] sum_re;
  logic signed [29:0] sum_im;

  // Hold the first sample at the multiplier until the accumulators are loaded
  assign advance = ~stall & fft_ready;
  assign hold_first = table_valid_q & table_first_q & ~accumulators_ready_q;
  assign comp_ready = advance & ~hold_first;
  assign enter = dwell_valid & comp_ready;

  // Gate the pipeline stages
  dbs_clock_gate u_table_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(comp_ready),
    .test_mode(test_mode),
    .gated_clk(table_clk)
  );

  dbs_clock_gate u_pipe_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(advance),
    .test_mode(test_mode),
    .gated_clk(pipe_clk)
  );

  // Look up the phase of the entering sample
  assign table_index = phase_q[15:8];

  dbs_sincos u_sincos (
    .index(table_index),
    .cosine(table_cos),
    .sine(table_sin)
  );

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_valid_q <= 1'b0;
      table_first_q <= 1'b0;
      table_last_q <= 1'b0;
      table_range_q <= '0;
      table_i_q <= '0;
      table_q_q <= '0;
      table_cos_q <= '0;
      table_sin_q <= '0;
    end else begin
      table_valid_q <= enter;
      table_first_q <= dwell_first;
      table_last_q <= dwell_last;
      table_range_q <= dwell_range;
      table_i_q <= dwell_sample[15:0];
      table_q_q <= dwell_sample[31:16];
      table_cos_q <= table_cos;
      table_sin_q <= table_sin;
    end
  end

  // Multiply by the coefficient halves
  // Splitting the coefficient shortens the multiplier, and the sum stage
  // adds the four partial products in one carry-save tree.
  assign cos_high = table_cos_q[12:6];
  assign sin_high = table_sin_q[12:6];
  assign cos_low = {1'b0, table_cos_q[5:0]};
  assign sin_low = {1'b0, table_sin_q[5:0]};

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q <= 1'b0;
      product_range_q <= '0;
      high_ic_q <= '0;
      high_qs_q <= '0;
      high_qc_q <= '0;
      high_is_q <= '0;
      low_ic_q <= '0;
      low_qs_q <= '0;
      low_qc_q <= '0;
      low_is_q <= '0;
    end else begin
      product_valid_q <= table_valid_q & ~hold_first;
      product_first_q <= table_first_q;
      product_last_q <= table_last_q;
      product_range_q <= table_range_q;
      high_ic_q <= table_i_q * cos_high;
      high_qs_q <= table_q_q * sin_high;
      high_qc_q <= table_q_q * cos_high;
      high_is_q <= table_i_q * sin_high;
      low_ic_q <= table_i_q * cos_low;
      low_qs_q <= table_q_q * sin_low;
      low_qc_q <= table_q_q * cos_low;
      low_is_q <= table_i_q * sin_low;
    end
  end

  // Add, round half up and register the output
  assign sum_re = (30'(high_ic_q) <<< 6) + 30'(low_ic_q) + (30'(high_qs_q) <<< 6) + 30'(low_qs_q) + 30'sd2048;
  assign sum_im = (30'(high_qc_q) <<< 6) + 30'(low_qc_q) - (30'(high_is_q) <<< 6) - 30'(low_is_q) + 30'sd2048;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      comp_valid <= 1'b0;
      comp_first <= 1'b0;
      comp_last <= 1'b0;
      comp_range <= '0;
      comp_re <= '0;
      comp_im <= '0;
    end else begin
      comp_valid <= product_valid_q;
      comp_first <= product_first_q;
      comp_last <= product_last_q;
      comp_range <= product_range_q;
      comp_re <= sum_re[28:12];
      comp_im <= sum_im[28:12];
    end
  end

  // Step the phase accumulators
  assign load_accumulators = update_offset_q & ~stall;

  dbs_clock_gate u_phase_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(load_accumulators | enter),
    .test_mode(test_mode),
    .gated_clk(phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 16'd128;
      step_q <= '0;
      phase_start_q <= '0;
      step_start_q <= '0;
      accel_q <= '0;
      accumulators_ready_q <= 1'b0;
    end else if (load_accumulators) begin
      phase_q <= offset_q + 16'd128;
      step_q <= offset_q + accel_q;
      phase_start_q <= offset_q + 16'd128;
      step_start_q <= offset_q + accel_q;
      accumulators_ready_q <= 1'b1;
    end else if (dwell_first) begin
      accel_q <= ctx_accel;
      accumulators_ready_q <= 1'b0;
    end else if (dwell_pulse == 5'd31) begin
      // Pulse 0 has phase 0 and needs no offset, so it can enter before the loop update.
      phase_q <= 16'd128;
    end else if (dwell_pulse == 5'd0) begin
      phase_q <= phase_start_q;
      step_q <= step_start_q;
    end else begin
      phase_q <= phase_q + step_q;
      step_q <= step_q + accel_q;
    end
  end

  // Take each centroid as soon as it is offered
  assign take = centroid_valid & ~centroid_held_q & ~stall;
  assign centroid_take = take;

  // Start the loop update once the first sample waits and a centroid is at hand
  assign fire_delta = ~stall & loop_pending_q & (first_q | centroid_held_q | take);
  assign delta_source = centroid_held_q ? centroid_q : centroid;
  assign scaled_centroid = {delta_source[12], delta_source, 3'b000};
  assign rounding = (ctx_loop_gain == 3'd0) ? 17'sd0 : (17'sd1 <<< (ctx_loop_gain - 3'd1));
  assign rounded_centroid = scaled_centroid + rounding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_q <= 1'b1;
      loop_pending_q <= 1'b0;
      centroid_held_q <= 1'b0;
      centroid_q <= '0;
      update_delta_q <= 1'b0;
      update_offset_q <= 1'b0;
      use_init_q <= 1'b0;
      delta_q <= '0;
      offset_q <= '0;
      subpatch_done_toggle <= 1'b0;
      subpatch_count <= '0;
    end else begin
      if (enter & dwell_first) begin
        loop_pending_q <= 1'b1;
      end

      // Count every completed subpatch
      if (take) begin
        subpatch_done_toggle <= ~subpatch_done_toggle;
        subpatch_count <= subpatch_count + 16'd1;
        if (first_q | ~fire_delta) begin
          centroid_held_q <= 1'b1;
          centroid_q <= centroid;
        end
      end

      // Scale the centroid into a phase step
      if (fire_delta) begin
        loop_pending_q <= 1'b0;
        first_q <= 1'b0;
        use_init_q <= first_q | ~ctx_lock_en;
        delta_q <= 16'(rounded_centroid >>> ctx_loop_gain);
        update_delta_q <= 1'b1;
        if (!first_q & centroid_held_q) begin
          centroid_held_q <= 1'b0;
        end
      end

      // Form the offset of the new subpatch
      if (update_delta_q & ~stall) begin
        update_delta_q <= 1'b0;
        update_offset_q <= 1'b1;
        if (use_init_q) begin
          offset_q <= ctx_doppler_init;
        end else begin
          offset_q <= offset_q + delta_q;
        end
      end

      if (load_accumulators) begin
        update_offset_q <= 1'b0;
      end
    end
  end

  assign doppler_est = offset_q;

endmodule
