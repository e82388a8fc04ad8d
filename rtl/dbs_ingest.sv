// Input stream and framing

module dbs_ingest (
  input  logic        clk,
  input  logic        rst_n,

  // Input stream
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  // Control
  input  logic        cfg_enable,
  output logic [15:0] frame_errors,
  output logic        frame_error_toggle,

  // Dwell fill
  input  logic        fill_ready,
  output logic        fill_start,
  output logic        fill_valid,
  output logic [31:0] fill_sample,
  output logic [4:0]  fill_pulse,
  output logic [5:0]  fill_range,
  output logic        fill_done,
  output logic        fill_abort
);

  // Boundary and skid registers
  logic        ready_q;
  logic        sample_valid_q;
  logic [31:0] sample_data_q;
  logic        sample_last_q;
  logic        sample_user_q;
  logic        skid_valid_q;
  logic [31:0] skid_data_q;
  logic        skid_last_q;
  logic        skid_user_q;

  // Framing state
  logic        hunting_q;
  logic        restart_q;
  logic        active_q;
  logic [4:0]  pulse_q;
  logic [5:0]  range_q;

  logic        accept;
  logic        start_allowed;
  logic        waiting;
  logic        consume;
  logic        last_range;
  logic        last_sample;
  logic        opening;
  logic        user_error;
  logic        last_error;
  logic        framing_error;
  logic        counted_error;
  logic        begin_subpatch;
  logic        write_sample;
  logic        sample_valid_next;
  logic        skid_valid_next;
  logic        active_next;
  logic [10:0] position_q;
  logic [11:0] position_next;
  logic [11:0] remaining_next;
  logic [1:0]  held_next;
  logic        room_next;
  logic        error_event;
  logic        error_flip;
  logic        error_pending_q;
  logic        error_flipped_q;

  assign accept = s_axis_tvalid & ready_q;
  assign s_axis_tready = ready_q;

  // Judge the sample in the framing stage
  // A sample restarting after a misplaced start marker was accepted inside
  // the subpatch, so it needs a free set but not ENABLE.
  assign start_allowed = (cfg_enable | restart_q) & fill_ready;
  assign waiting = sample_valid_q & ~active_q & ~start_allowed;
  assign last_range = range_q == 6'd63;
  assign last_sample = last_range & (pulse_q == 5'd31);
  assign opening = ~active_q & (sample_user_q | ~hunting_q);

  // Keep a misplaced start marker here to start the next subpatch
  assign user_error = sample_valid_q & active_q & sample_user_q;
  assign last_error = sample_valid_q & ~user_error & ~waiting
                    & ((active_q & (sample_last_q != last_range))
                       | (opening & sample_last_q));
  assign framing_error = user_error | last_error;
  assign consume = sample_valid_q & ~waiting & ~user_error;

  assign begin_subpatch = consume & opening & ~sample_last_q;
  assign write_sample = begin_subpatch | (consume & active_q & ~last_error);

  always_comb begin
    active_next = active_q;
    if (framing_error) begin
      active_next = 1'b0;
    end else if (begin_subpatch) begin
      active_next = 1'b1;
    end else if (write_sample & last_sample) begin
      active_next = 1'b0;
    end
  end

  // Move samples through the boundary, skid and framing registers
  always_comb begin
    sample_valid_next = sample_valid_q & ~consume;
    skid_valid_next = skid_valid_q;
    if (!sample_valid_next) begin
      sample_valid_next = skid_valid_q | accept;
      skid_valid_next = 1'b0;
    end else if (accept) begin
      skid_valid_next = 1'b1;
    end
  end

  // Count the samples still owed to the open subpatch
  // The port must not take the first sample of the next subpatch while the
  // samples already held complete this one, since the start of the next one
  // still depends on ENABLE and a free set.
  assign position_q = {pulse_q, range_q};
  assign position_next = active_next ? ({1'b0, position_q} + {11'd0, write_sample}) : 12'd0;
  assign remaining_next = active_next ? (12'd2048 - position_next) : 12'd0;
  assign held_next = {1'b0, sample_valid_next} + {1'b0, skid_valid_next};
  assign room_next = active_next & ({10'd0, held_next} < remaining_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      sample_valid_q <= 1'b0;
      sample_data_q <= '0;
      sample_last_q <= 1'b0;
      sample_user_q <= 1'b0;
      skid_valid_q <= 1'b0;
      skid_data_q <= '0;
      skid_last_q <= 1'b0;
      skid_user_q <= 1'b0;
    end else begin
      // Load the framing stage from the skid first, then from the port
      if (!(sample_valid_q & ~consume)) begin
        if (skid_valid_q) begin
          sample_data_q <= skid_data_q;
          sample_last_q <= skid_last_q;
          sample_user_q <= skid_user_q;
        end else if (accept) begin
          sample_data_q <= s_axis_tdata;
          sample_last_q <= s_axis_tlast;
          sample_user_q <= s_axis_tuser;
        end
      end

      // Catch a sample that arrives while the framing stage waits
      if (accept & sample_valid_q & ~consume) begin
        skid_data_q <= s_axis_tdata;
        skid_last_q <= s_axis_tlast;
        skid_user_q <= s_axis_tuser;
      end

      sample_valid_q <= sample_valid_next;
      skid_valid_q <= skid_valid_next;

      // Drop ready while a start cannot be taken or the skid is full
      ready_q <= ~skid_valid_next & (room_next | (~active_next & cfg_enable & fill_ready));
    end
  end

  // Count the position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting_q <= 1'b1;
      restart_q <= 1'b0;
      active_q <= 1'b0;
      pulse_q <= '0;
      range_q <= '0;
    end else begin
      if (last_error) begin
        hunting_q <= 1'b1;
      end else if (begin_subpatch) begin
        hunting_q <= 1'b0;
      end
      if (user_error) begin
        restart_q <= 1'b1;
      end else if (consume) begin
        restart_q <= 1'b0;
      end
      active_q <= active_next;
      if (!active_next) begin
        pulse_q <= '0;
        range_q <= '0;
      end else if (write_sample) begin
        range_q <= range_q + 6'd1;
        if (last_range) begin
          pulse_q <= pulse_q + 5'd1;
        end
      end
    end
  end

  // Register the dwell writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_start <= 1'b0;
      fill_valid <= 1'b0;
      fill_sample <= '0;
      fill_pulse <= '0;
      fill_range <= '0;
      fill_done <= 1'b0;
      fill_abort <= 1'b0;
    end else begin
      fill_start <= begin_subpatch;
      fill_valid <= write_sample;
      fill_done <= write_sample & active_q & last_sample;
      fill_abort <= framing_error & active_q;
      if (write_sample) begin
        fill_sample <= sample_data_q;
        fill_pulse <= pulse_q;
        fill_range <= range_q;
      end
    end
  end

  // Count framing errors
  // A restarting sample with a bad tlast is one error, already counted.
  assign counted_error = user_error | (last_error & ~restart_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_errors <= '0;
    end else if (counted_error) begin
      if (frame_errors != 16'hFFFF) begin
        frame_errors <= frame_errors + 16'd1;
      end
    end
  end

  // Flip the event toggle at most every second cycle
  // The control clock samples the toggle on every second core edge, so two
  // flips in a row would cancel. Errors in between are merged into one event.
  assign error_event = counted_error | error_pending_q;
  assign error_flip = error_event & ~error_flipped_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error_toggle <= 1'b0;
      error_pending_q <= 1'b0;
      error_flipped_q <= 1'b0;
    end else begin
      frame_error_toggle <= frame_error_toggle ^ error_flip;
      error_pending_q <= error_event & error_flipped_q;
      error_flipped_q <= error_flip;
    end
  end

endmodule
