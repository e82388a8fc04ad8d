// Dwell buffers

module dbs_dwell (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctrl_rst_n,
  input  logic        test_mode,
  input  logic        stall,

  // Fill from the input
  output logic        fill_ready,
  input  logic        fill_start,
  input  logic        fill_valid,
  input  logic [31:0] fill_sample,
  input  logic [4:0]  fill_pulse,
  input  logic [5:0]  fill_range,
  input  logic        fill_done,
  input  logic        fill_abort,

  // Configuration registers
  input  logic [6:0]  cfg_range_walk,
  input  logic [15:0] cfg_accel,
  input  logic [15:0] cfg_doppler_init,
  input  logic [2:0]  cfg_loop_gain,
  input  logic        cfg_lock_en,
  input  logic [15:0] cfg_range_start,
  input  logic [11:0] cfg_range_step,
  input  logic [15:0] cfg_angle_center,
  input  logic [15:0] cfg_angle_step,
  input  logic [17:0] cfg_tile_x0,
  input  logic [17:0] cfg_tile_y0,
  input  logic [7:0]  cfg_tile_subpatches,

  // Configuration copy of the subpatch being read
  output logic        read_start,
  output logic [6:0]  ctx_range_walk,
  output logic [15:0] ctx_accel,
  output logic [15:0] ctx_doppler_init,
  output logic [2:0]  ctx_loop_gain,
  output logic        ctx_lock_en,
  output logic [15:0] ctx_range_start,
  output logic [11:0] ctx_range_step,
  output logic [15:0] ctx_angle_center,
  output logic [15:0] ctx_angle_step,
  output logic [17:0] ctx_tile_x0,
  output logic [17:0] ctx_tile_y0,
  output logic [7:0]  ctx_tile_subpatches,

  // Read stream to the compensation
  input  logic        comp_ready,
  output logic        dwell_valid,
  output logic [31:0] dwell_sample,
  output logic [4:0]  dwell_pulse,
  output logic [5:0]  dwell_range,
  output logic        dwell_first,
  output logic        dwell_last,

  // Status
  output logic [1:0]  dwell_full,

  // BIST hand-over and macro pins
  input  logic [1:0]  bist_dwell_req,
  output logic [1:0]  bist_dwell_gnt,
  input  logic [3:0]  dwell_bist_en,
  input  logic        dwell_bist_men,
  input  logic        dwell_bist_wen,
  input  logic        dwell_bist_ren,
  input  logic [8:0]  dwell_bist_addr,
  input  logic [63:0] dwell_bist_din,
  input  logic [63:0] dwell_bist_bm,
  output logic [63:0] dwell_bist_dout
);

  typedef enum logic [1:0] {
    SET_EMPTY,
    SET_FILLING,
    SET_FULL,
    SET_READING
  } set_state_t;

  set_state_t  set_state_q [2];
  logic        fill_set_q;
  logic        read_set_next_q;

  // Read sequencer
  logic        read_active_q;
  logic        read_set_q;
  logic [5:0]  read_range_q;
  logic [4:0]  read_pulse_q;
  logic [7:0]  stored_range_q;

  // Read pipeline tags
  logic        tag1_valid_q;
  logic        tag1_first_q;
  logic        tag1_last_q;
  logic        tag1_zero_q;
  logic [1:0]  tag1_macro_q;
  logic [4:0]  tag1_pulse_q;
  logic [5:0]  tag1_range_q;
  logic        tag2_valid_q;
  logic        tag2_first_q;
  logic        tag2_last_q;
  logic        tag2_zero_q;
  logic [1:0]  tag2_macro_q;
  logic [4:0]  tag2_pulse_q;
  logic [5:0]  tag2_range_q;
  logic [31:0] odd_sample_q;

  // Staged configuration
  logic [6:0]  range_walk_q;
  logic [15:0] accel_q;
  logic [15:0] doppler_init_q;
  logic [2:0]  loop_gain_q;
  logic        lock_en_q;
  logic [15:0] range_start_q;
  logic [11:0] range_step_q;
  logic [15:0] angle_center_q;
  logic [15:0] angle_step_q;
  logic [17:0] tile_x0_q;
  logic [17:0] tile_y0_q;
  logic [7:0]  tile_subpatches_q;
  logic        config_rst_n;

  logic        run;
  logic        read_clk;
  logic        copy_clk;
  logic        odd_clk;
  logic        read_last;
  logic        read_in_range;
  logic        read_issue;
  logic        read_begin;
  logic [8:0]  write_address;
  logic [8:0]  read_address;
  logic [8:0]  address_a;
  logic [8:0]  address_b;
  logic [63:0] write_mask;
  logic [63:0] macro_dout [4];
  logic [63:0] bist_selected;
  logic [63:0] selected_dout;
  logic [3:0]  macro_read;
  logic [3:0]  macro_write;

  assign run = comp_ready & ~stall;

  // Gate the read pipeline
  dbs_clock_gate u_read_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(run),
    .test_mode(test_mode),
    .gated_clk(read_clk)
  );

  dbs_clock_gate u_odd_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(run & ~tag2_pulse_q[0]),
    .test_mode(test_mode),
    .gated_clk(odd_clk)
  );

  // Offer the next fill set when it is empty and BIST leaves it alone
  assign fill_ready = (set_state_q[fill_set_q] == SET_EMPTY)
                    & ~bist_dwell_req[fill_set_q]
                    & ~bist_dwell_gnt[fill_set_q]
                    & ~fill_start;

  // Start a read once the next set is full and the previous read is done
  assign read_last = read_active_q & (read_range_q == 6'd63) & (read_pulse_q == 5'd31);
  assign read_begin = run & (~read_active_q | read_last) & (set_state_q[read_set_next_q] == SET_FULL);

  // Track the set states
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_state_q[0] <= SET_EMPTY;
      set_state_q[1] <= SET_EMPTY;
      fill_set_q <= 1'b0;
      read_set_next_q <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (fill_set_q == s[0]) begin
          if (fill_start) begin
            set_state_q[s] <= SET_FILLING;
          end else if (fill_abort) begin
            set_state_q[s] <= SET_EMPTY;
          end else if (fill_done) begin
            set_state_q[s] <= SET_FULL;
          end
        end
        if (run & read_last & (read_set_q == s[0])) begin
          set_state_q[s] <= SET_EMPTY;
        end
        if (read_begin & (read_set_next_q == s[0])) begin
          set_state_q[s] <= SET_READING;
        end
      end
      if (fill_done) begin
        fill_set_q <= ~fill_set_q;
      end
      if (read_begin) begin
        read_set_next_q <= ~read_set_next_q;
      end
    end
  end

  // Grant BIST on an empty set
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dwell_gnt <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        bist_dwell_gnt[s] <= bist_dwell_req[s]
                           & (bist_dwell_gnt[s]
                              | ((set_state_q[s] == SET_EMPTY) & ~(fill_start & (fill_set_q == s[0]))));
      end
    end
  end

  assign dwell_full[0] = set_state_q[0][1];
  assign dwell_full[1] = set_state_q[1][1];

  // Stage the configuration every cycle
  // These registers sample the control domain, so they also clear with its reset.
  assign config_rst_n = rst_n & ctrl_rst_n;

  always_ff @(posedge clk or negedge config_rst_n) begin
    if (!config_rst_n) begin
      range_walk_q <= '0;
      accel_q <= '0;
      doppler_init_q <= '0;
      loop_gain_q <= '0;
      lock_en_q <= 1'b0;
      range_start_q <= '0;
      range_step_q <= '0;
      angle_center_q <= '0;
      angle_step_q <= '0;
      tile_x0_q <= '0;
      tile_y0_q <= '0;
      tile_subpatches_q <= 8'd1;
    end else begin
      range_walk_q <= cfg_range_walk;
      accel_q <= cfg_accel;
      doppler_init_q <= cfg_doppler_init;
      loop_gain_q <= cfg_loop_gain;
      lock_en_q <= cfg_lock_en;
      range_start_q <= cfg_range_start;
      range_step_q <= cfg_range_step;
      angle_center_q <= cfg_angle_center;
      angle_step_q <= cfg_angle_step;
      tile_x0_q <= cfg_tile_x0;
      tile_y0_q <= cfg_tile_y0;
      tile_subpatches_q <= cfg_tile_subpatches;
    end
  end

  // Copy the configuration when a read starts
  dbs_clock_gate u_copy_gate (
    .clk(clk),
    .rst_n(rst_n),
    .enable(read_begin),
    .test_mode(test_mode),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_start <= 1'b0;
    end else begin
      read_start <= read_begin;
    end
  end

  always_ff @(posedge copy_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_range_walk <= '0;
      ctx_accel <= '0;
      ctx_doppler_init <= '0;
      ctx_loop_gain <= '0;
      ctx_lock_en <= 1'b0;
      ctx_range_start <= '0;
      ctx_range_step <= '0;
      ctx_angle_center <= '0;
      ctx_angle_step <= '0;
      ctx_tile_x0 <= '0;
      ctx_tile_y0 <= '0;
      ctx_tile_subpatches <= 8'd1;
    end else begin
      ctx_range_walk <= range_walk_q;
      ctx_accel <= accel_q;
      ctx_doppler_init <= doppler_init_q;
      ctx_loop_gain <= loop_gain_q;
      ctx_lock_en <= lock_en_q;
      ctx_range_start <= range_start_q;
      ctx_range_step <= range_step_q;
      ctx_angle_center <= angle_center_q;
      ctx_angle_step <= angle_step_q;
      ctx_tile_x0 <= tile_x0_q;
      ctx_tile_y0 <= tile_y0_q;
      ctx_tile_subpatches <= tile_subpatches_q;
    end
  end

  // Walk the output range bins and pulses
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active_q <= 1'b0;
      read_set_q <= 1'b0;
      read_range_q <= '0;
      read_pulse_q <= '0;
      stored_range_q <= '0;
    end else begin
      if (read_begin) begin
        read_active_q <= 1'b1;
        read_set_q <= read_set_next_q;
        read_range_q <= '0;
        read_pulse_q <= '0;
        stored_range_q <= {range_walk_q[6], range_walk_q};
      end else if (read_last) begin
        read_active_q <= 1'b0;
      end else if (read_active_q) begin
        read_pulse_q <= read_pulse_q + 5'd1;
        if (read_pulse_q == 5'd31) begin
          read_range_q <= read_range_q + 6'd1;
          stored_range_q <= stored_range_q + 8'd1;
        end
      end
    end
  end

  // Read one word per pulse pair, only inside the stored range bins
  assign read_in_range = stored_range_q[7:6] == 2'b00;
  assign read_issue = run & read_active_q & read_in_range & ~read_pulse_q[0];
  assign read_address = {stored_range_q[4:0], read_pulse_q[4:1]};
  assign write_address = {fill_range[4:0], fill_pulse[4:1]};
  assign write_mask = fill_pulse[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
  assign address_a = (read_active_q & ~read_set_q) ? read_address : write_address;
  assign address_b = (read_active_q & read_set_q) ? read_address : write_address;

  // Select the macro of each access
  assign macro_read[0] = read_issue & ~read_set_q & ~stored_range_q[5];
  assign macro_read[1] = read_issue & ~read_set_q & stored_range_q[5];
  assign macro_read[2] = read_issue & read_set_q & ~stored_range_q[5];
  assign macro_read[3] = read_issue & read_set_q & stored_range_q[5];
  assign macro_write[0] = fill_valid & ~fill_set_q & ~fill_range[5];
  assign macro_write[1] = fill_valid & ~fill_set_q & fill_range[5];
  assign macro_write[2] = fill_valid & fill_set_q & ~fill_range[5];
  assign macro_write[3] = fill_valid & fill_set_q & fill_range[5];

  // Instantiate the four macros
  dbs_sram_dwell u_dwell_a0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(macro_read[0] | macro_write[0]),
    .wen(macro_write[0]),
    .ren(macro_read[0]),
    .addr(address_a),
    .din({fill_sample, fill_sample}),
    .bm(write_mask),
    .dout_q(macro_dout[0]),
    .bist_en(dwell_bist_en[0]),
    .bist_men(dwell_bist_men),
    .bist_wen(dwell_bist_wen),
    .bist_ren(dwell_bist_ren),
    .bist_addr(dwell_bist_addr),
    .bist_din(dwell_bist_din),
    .bist_bm(dwell_bist_bm)
  );

  dbs_sram_dwell u_dwell_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(macro_read[1] | macro_write[1]),
    .wen(macro_write[1]),
    .ren(macro_read[1]),
    .addr(address_a),
    .din({fill_sample, fill_sample}),
    .bm(write_mask),
    .dout_q(macro_dout[1]),
    .bist_en(dwell_bist_en[1]),
    .bist_men(dwell_bist_men),
    .bist_wen(dwell_bist_wen),
    .bist_ren(dwell_bist_ren),
    .bist_addr(dwell_bist_addr),
    .bist_din(dwell_bist_din),
    .bist_bm(dwell_bist_bm)
  );

  dbs_sram_dwell u_dwell_b0 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(macro_read[2] | macro_write[2]),
    .wen(macro_write[2]),
    .ren(macro_read[2]),
    .addr(address_b),
    .din({fill_sample, fill_sample}),
    .bm(write_mask),
    .dout_q(macro_dout[2]),
    .bist_en(dwell_bist_en[2]),
    .bist_men(dwell_bist_men),
    .bist_wen(dwell_bist_wen),
    .bist_ren(dwell_bist_ren),
    .bist_addr(dwell_bist_addr),
    .bist_din(dwell_bist_din),
    .bist_bm(dwell_bist_bm)
  );

  dbs_sram_dwell u_dwell_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .men(macro_read[3] | macro_write[3]),
    .wen(macro_write[3]),
    .ren(macro_read[3]),
    .addr(address_b),
    .din({fill_sample, fill_sample}),
    .bm(write_mask),
    .dout_q(macro_dout[3]),
    .bist_en(dwell_bist_en[3]),
    .bist_men(dwell_bist_men),
    .bist_wen(dwell_bist_wen),
    .bist_ren(dwell_bist_ren),
    .bist_addr(dwell_bist_addr),
    .bist_din(dwell_bist_din),
    .bist_bm(dwell_bist_bm)
  );

  // Return the data of the macro under test
  // A register beside the column splits the read-back, which crosses the die
  // from the capture flip-flops to the BIST registers at the south pins.
  always_comb begin
    bist_selected = '0;
    for (int m = 0; m < 4; m++) begin
      bist_selected = bist_selected | (macro_dout[m] & {64{dwell_bist_en[m]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bist_dout <= '0;
    end else begin
      dwell_bist_dout <= bist_selected;
    end
  end

  // Follow each position through the macro read
  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid_q <= 1'b0;
      tag1_first_q <= 1'b0;
      tag1_last_q <= 1'b0;
      tag1_zero_q <= 1'b0;
      tag1_macro_q <= '0;
      tag1_pulse_q <= '0;
      tag1_range_q <= '0;
      tag2_valid_q <= 1'b0;
      tag2_first_q <= 1'b0;
      tag2_last_q <= 1'b0;
      tag2_zero_q <= 1'b0;
      tag2_macro_q <= '0;
      tag2_pulse_q <= '0;
      tag2_range_q <= '0;
    end else begin
      tag1_valid_q <= read_active_q;
      tag1_first_q <= read_active_q & (read_range_q == 6'd0) & (read_pulse_q == 5'd0);
      tag1_last_q <= read_last;
      tag1_zero_q <= ~read_in_range;
      tag1_macro_q <= {read_set_q, stored_range_q[5]};
      tag1_pulse_q <= read_pulse_q;
      tag1_range_q <= read_range_q;
      tag2_valid_q <= tag1_valid_q;
      tag2_first_q <= tag1_first_q;
      tag2_last_q <= tag1_last_q;
      tag2_zero_q <= tag1_zero_q;
      tag2_macro_q <= tag1_macro_q;
      tag2_pulse_q <= tag1_pulse_q;
      tag2_range_q <= tag1_range_q;
    end
  end

  assign selected_dout = macro_dout[tag2_macro_q];

  // Register the output sample
  // The odd half is kept at the even sample, because a stall may let the
  // next read of the same macro overwrite the capture flops before it is sent.
  always_ff @(posedge odd_clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_sample_q <= '0;
    end else begin
      odd_sample_q <= selected_dout[63:32];
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_valid <= 1'b0;
      dwell_sample <= '0;
      dwell_pulse <= '0;
      dwell_range <= '0;
      dwell_first <= 1'b0;
      dwell_last <= 1'b0;
    end else begin
      dwell_valid <= tag2_valid_q;
      if (tag2_zero_q) begin
        dwell_sample <= '0;
      end else if (tag2_pulse_q[0]) begin
        dwell_sample <= odd_sample_q;
      end else begin
        dwell_sample <= selected_dout[31:0];
      end
      dwell_pulse <= tag2_pulse_q;
      dwell_range <= tag2_range_q;
      dwell_first <= tag2_first_q;
      dwell_last <= tag2_last_q;
    end
  end

endmodule
