// Control register file

module dbs_regs
  import dbs_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_rst_n,
  input  logic        core_rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  output logic        cfg_enable,
  output logic        cfg_lock_enable,
  output logic [6:0]  cfg_range_walk,
  output logic [15:0] cfg_accel,
  output logic [15:0] cfg_doppler_init,
  output logic [2:0]  cfg_loop_gain,
  output logic [15:0] cfg_range_start,
  output logic [11:0] cfg_range_step,
  output logic [15:0] cfg_angle_center,
  output logic [15:0] cfg_angle_step,
  output logic [17:0] cfg_tile_x0,
  output logic [17:0] cfg_tile_y0,
  output logic [7:0]  cfg_tile_subpatches,

  input  logic        core_ready,
  input  logic        fill_tile,
  input  logic        draining,
  input  logic        bist_active,
  input  logic [1:0]  dwell_full,
  input  logic [15:0] doppler_est,
  input  logic [15:0] subpatch_count,
  input  logic [15:0] frame_errors,
  input  logic [15:0] tile_count,
  input  logic        tile_done_toggle,
  input  logic        subpatch_done_toggle,
  input  logic        frame_error_toggle
);

  localparam int EVENTS = 3;

  // Write channel state
  logic        write_address_full;
  logic [5:0]  write_address;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_fire;
  logic        write_address_full_next;
  logic        write_data_full_next;
  logic        write_response_next;

  // Read channel state
  logic        read_address_full;
  logic [5:0]  read_address;
  logic        read_address_full_next;
  logic        read_data_valid_next;
  logic [31:0] read_value;

  // Register file
  logic [1:0]  ctrl_value;
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_status_next;
  logic [EVENTS-1:0] irq_enable_next;
  logic [EVENTS-1:0] irq_clear;

  // Core samples
  logic        cross_rst_n;
  logic [5:0]  status_sample;
  logic [15:0] doppler_est_sample;
  logic [15:0] subpatch_count_sample;
  logic [15:0] frame_errors_sample;
  logic [15:0] tile_count_sample;
  logic [EVENTS-1:0] toggle_in;
  logic [EVENTS-1:0] toggle_sample;
  logic [EVENTS-1:0] toggle_previous;
  logic        toggle_loaded;
  logic        event_armed;
  logic [EVENTS-1:0] event_seen;

  // Merge write data by byte strobe
  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [3:0]  strobe);
    for (int i = 0; i < 4; i++) begin
      merge[8*i +: 8] = strobe[i] ? new_value[8*i +: 8] : old_value[8*i +: 8];
    end
  endfunction

  // Match a word address to a register offset
  function automatic logic hit(input logic [5:0] address, input logic [7:0] offset);
    hit = address == offset[7:2];
  endfunction

  // Respond OKAY always
  assign s_axil_bresp = 2'b00;
  assign s_axil_rresp = 2'b00;

  // Perform a write once address and data are both held
  assign write_fire = write_address_full && write_data_full;

  // Compute the next handshake state
  always_comb begin
    write_address_full_next = write_address_full;
    write_data_full_next = write_data_full;
    write_response_next = s_axil_bvalid && !s_axil_bready;
    if (write_fire) begin
      write_address_full_next = 1'b0;
      write_data_full_next = 1'b0;
      write_response_next = 1'b1;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address_full_next = 1'b1;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data_full_next = 1'b1;
      end
    end
    read_address_full_next = s_axil_arvalid && s_axil_arready;
    read_data_valid_next = read_address_full || (s_axil_rvalid && !s_axil_rready);
  end

  // Write handshake
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
      s_axil_bvalid <= 1'b0;
    end else begin
      write_address_full <= write_address_full_next;
      write_data_full <= write_data_full_next;
      s_axil_awready <= !write_address_full_next && !write_response_next;
      s_axil_wready <= !write_data_full_next && !write_response_next;
      s_axil_bvalid <= write_response_next;
    end
  end

  // Capture write address and data
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      write_address <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      if (s_axil_awvalid && s_axil_awready) begin
        write_address <= s_axil_awaddr[7:2];
      end
      if (s_axil_wvalid && s_axil_wready) begin
        write_data <= s_axil_wdata;
        write_strobe <= s_axil_wstrb;
      end
    end
  end

  // Read handshake
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      read_address_full <= 1'b0;
      read_address <= '0;
      s_axil_arready <= 1'b0;
      s_axil_rvalid <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      read_address_full <= read_address_full_next;
      s_axil_arready <= !read_address_full_next && !read_data_valid_next;
      s_axil_rvalid <= read_data_valid_next;
      if (s_axil_arvalid && s_axil_arready) begin
        read_address <= s_axil_araddr[7:2];
      end
      if (read_address_full) begin
        s_axil_rdata <= read_value;
      end
    end
  end

  // Select read data
  always_comb begin
    read_value = '0;
    case (read_address)
      REG_CTRL[7:2]:            read_value[1:0] = ctrl_value;
      REG_STATUS[7:2]:          read_value[5:0] = status_sample;
      REG_IRQ_STATUS[7:2]:      read_value[EVENTS-1:0] = irq_status;
      REG_IRQ_ENABLE[7:2]:      read_value[EVENTS-1:0] = irq_enable;
      REG_RANGE_WALK[7:2]:      read_value[6:0] = cfg_range_walk;
      REG_ACCEL[7:2]:           read_value[15:0] = cfg_accel;
      REG_DOPPLER_INIT[7:2]:    read_value[15:0] = cfg_doppler_init;
      REG_LOOP_GAIN[7:2]:       read_value[2:0] = cfg_loop_gain;
      REG_RANGE_START[7:2]:     read_value[15:0] = cfg_range_start;
      REG_RANGE_STEP[7:2]:      read_value[11:0] = cfg_range_step;
      REG_ANGLE_CENTER[7:2]:    read_value[15:0] = cfg_angle_center;
      REG_ANGLE_STEP[7:2]:      read_value[15:0] = cfg_angle_step;
      REG_TILE_X0[7:2]:         read_value[17:0] = cfg_tile_x0;
      REG_TILE_Y0[7:2]:         read_value[17:0] = cfg_tile_y0;
      REG_TILE_SUBPATCHES[7:2]: read_value[7:0] = cfg_tile_subpatches;
      REG_DOPPLER_EST[7:2]:     read_value[15:0] = doppler_est_sample;
      REG_SUBPATCH_COUNT[7:2]:  read_value[15:0] = subpatch_count_sample;
      REG_FRAME_ERRORS[7:2]:    read_value[15:0] = frame_errors_sample;
      REG_TILE_COUNT[7:2]:      read_value[15:0] = tile_count_sample;
      REG_ID[7:2]:              read_value = BLOCK_ID;
      default:                  read_value = '0;
    endcase
  end

  // Write the configuration registers
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      ctrl_value <= '0;
      cfg_range_walk <= '0;
      cfg_accel <= '0;
      cfg_doppler_init <= '0;
      cfg_loop_gain <= '0;
      cfg_range_start <= '0;
      cfg_range_step <= '0;
      cfg_angle_center <= '0;
      cfg_angle_step <= '0;
      cfg_tile_x0 <= '0;
      cfg_tile_y0 <= '0;
      cfg_tile_subpatches <= 8'd1;
    end else if (write_fire) begin
      if (hit(write_address, REG_CTRL)) begin
        ctrl_value <= 2'(merge(32'(ctrl_value), write_data, write_strobe));
      end
      if (hit(write_address, REG_RANGE_WALK)) begin
        cfg_range_walk <= 7'(merge(32'(cfg_range_walk), write_data, write_strobe));
      end
      if (hit(write_address, REG_ACCEL)) begin
        cfg_accel <= 16'(merge(32'(cfg_accel), write_data, write_strobe));
      end
      if (hit(write_address, REG_DOPPLER_INIT)) begin
        cfg_doppler_init <= 16'(merge(32'(cfg_doppler_init), write_data, write_strobe));
      end
      if (hit(write_address, REG_LOOP_GAIN)) begin
        cfg_loop_gain <= 3'(merge(32'(cfg_loop_gain), write_data, write_strobe));
      end
      if (hit(write_address, REG_RANGE_START)) begin
        cfg_range_start <= 16'(merge(32'(cfg_range_start), write_data, write_strobe));
      end
      if (hit(write_address, REG_RANGE_STEP)) begin
        cfg_range_step <= 12'(merge(32'(cfg_range_step), write_data, write_strobe));
      end
      if (hit(write_address, REG_ANGLE_CENTER)) begin
        cfg_angle_center <= 16'(merge(32'(cfg_angle_center), write_data, write_strobe));
      end
      if (hit(write_address, REG_ANGLE_STEP)) begin
        cfg_angle_step <= 16'(merge(32'(cfg_angle_step), write_data, write_strobe));
      end
      if (hit(write_address, REG_TILE_X0)) begin
        cfg_tile_x0 <= 18'(merge(32'(cfg_tile_x0), write_data, write_strobe));
      end
      if (hit(write_address, REG_TILE_Y0)) begin
        cfg_tile_y0 <= 18'(merge(32'(cfg_tile_y0), write_data, write_strobe));
      end
      if (hit(write_address, REG_TILE_SUBPATCHES)) begin
        cfg_tile_subpatches <= 8'(merge(32'(cfg_tile_subpatches), write_data, write_strobe));
      end
    end
  end

  assign cfg_enable = ctrl_value[0];
  assign cfg_lock_enable = ctrl_value[1];

  // Clear a status bit on a written 1, but let a new event win
  always_comb begin
    irq_clear = '0;
    irq_enable_next = irq_enable;
    if (write_fire && write_strobe[0]) begin
      if (hit(write_address, REG_IRQ_STATUS)) begin
        irq_clear = write_data[EVENTS-1:0];
      end
      if (hit(write_address, REG_IRQ_ENABLE)) begin
        irq_enable_next = write_data[EVENTS-1:0];
      end
    end
    irq_status_next = (irq_status & ~irq_clear) | event_seen;
  end

  // Interrupt status and output
  always_ff @(posedge ctrl_clk or negedge ctrl_rst_n) begin
    if (!ctrl_rst_n) begin
      irq_status <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // Clear core samples with either reset
  assign cross_rst_n = ctrl_rst_n && core_rst_n;

  // Sample core status and counters
  always_ff @(posedge ctrl_clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      status_sample <= '0;
      doppler_est_sample <= '0;
      subpatch_count_sample <= '0;
      frame_errors_sample <= '0;
      tile_count_sample <= '0;
    end else begin
      status_sample <= {dwell_full, bist_active, draining, fill_tile, core_ready};
      doppler_est_sample <= doppler_est;
      subpatch_count_sample <= subpatch_count;
      frame_errors_sample <= frame_errors;
      tile_count_sample <= tile_count;
    end
  end

  assign toggle_in = {frame_error_toggle, subpatch_done_toggle, tile_done_toggle};

  // Sample event toggles
  // Detection is armed only once the previous value holds a sample taken
  // after both resets, so that a toggle cleared by a reset is never an event.
  always_ff @(posedge ctrl_clk or negedge cross_rst_n) begin
    if (!cross_rst_n) begin
      toggle_sample <= '0;
      toggle_previous <= '0;
      toggle_loaded <= 1'b0;
      event_armed <= 1'b0;
    end else begin
      toggle_sample <= toggle_in;
      toggle_previous <= toggle_sample;
      toggle_loaded <= 1'b1;
      event_armed <= toggle_loaded;
    end
  end

  // Detect a toggle change
  assign event_seen = event_armed ? (toggle_sample ^ toggle_previous) : '0;

endmodule
