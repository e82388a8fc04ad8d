// Map tiles and drain

module dbs_map_tiles (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_mode,

  // Configuration copy
  input  logic [7:0]             ctx_tile_subpatches,

  // Deposits from scan conversion
  input  logic                   cell_valid,
  input  logic                   cell_first,
  input  logic                   cell_last,
  input  logic [1:0]             dep_valid,
  input  logic [1:0][8:0]        dep_addr,
  input  logic [1:0][17:0]       dep_amp,
  input  logic [1:0][7:0]        dep_weight,
  output logic                   stall,

  // Map stream
  output logic [63:0]            m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,

  // BIST hand-over
  input  logic [1:0]             bist_tile_req,
  output logic [1:0]             bist_tile_gnt,

  // BIST pins, macro order tile0_even, tile0_odd, tile1_even, tile1_odd
  input  logic [3:0]             map_bist_en,
  input  logic [3:0]             map_bist_a_men,
  input  logic [3:0]             map_bist_a_wen,
  input  logic [3:0]             map_bist_a_ren,
  input  logic [3:0]             map_bist_b_men,
  input  logic [3:0]             map_bist_b_wen,
  input  logic [3:0]             map_bist_b_ren,
  input  logic [8:0]             map_bist_addr,
  input  logic [31:0]            map_bist_din,
  input  logic [31:0]            map_bist_bm,
  output logic [3:0][31:0]       map_a_dout,
  output logic [3:0][31:0]       map_b_dout,

  // Status and events
  output logic                   status_core_ready,
  output logic                   status_fill_tile,
  output logic                   status_draining,
  output logic                   tile_done_toggle,
  output logic [15:0]            tile_count
);

  localparam int LANES = dbs_pkg::BLEND_LANES;
  localparam logic [8:0] LAST_WORD = 9'd511;

  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_FLUSH,
    TILE_DRAIN,
    TILE_WIPE,
    TILE_BIST
  } tile_state_t;

  // Macro ports
  logic [3:0]       a_men;
  logic [3:0][8:0]  a_addr;
  logic [3:0][31:0] a_dout_q;
  logic [3:0]       b_men;
  logic [3:0][8:0]  b_addr;
  logic [3:0][31:0] b_din;
  logic [3:0][31:0] b_dout_q;

  // Lane access per macro
  logic [3:0]       lane_read;
  logic [3:0][8:0]  lane_read_addr;
  logic [3:0]       lane_write;
  logic [3:0][8:0]  lane_write_addr;
  logic [3:0][31:0] lane_write_data;
  logic [1:0]       lane_pending;
  logic             deposit_take;

  // Tile control
  tile_state_t      tile_state [2];
  logic [1:0]       tile_busy;
  logic [1:0]       tile_dirty_q;
  logic [1:0][8:0]  wipe_addr_q;
  logic [1:0]       wipe_write;
  logic             run_q;
  logic             entry_tile_q;
  logic             entry_busy;
  logic             cell_take;
  logic [7:0]       subpatch_count_q;
  logic [7:0]       subpatch_target_q;
  logic [8:0]       subpatch_next;
  logic             final_cell;
  logic             core_ready_q;

  // Drain control
  logic             drain_active_q;
  logic             drain_tile_q;
  logic [9:0]       read_addr_q;
  logic             read_issue;
  logic             read1_q;
  logic             read1_last_q;
  logic             read2_q;
  logic             read2_last_q;
  logic [1:0]       credit_q;
  logic [63:0]      read_word;
  logic             out_valid_q;
  logic             out_last_q;
  logic [63:0]      out_data_q;
  logic [1:0][63:0] skid_data_q;
  logic [1:0]       skid_last_q;
  logic             skid_write_q;
  logic             skid_read_q;
  logic [1:0]       skid_count_q;
  logic             skid_push;
  logic             skid_pop;
  logic             out_load;
  logic             beat_accept;
  logic             clear_valid_q;
  logic [8:0]       clear_addr_q;
  logic [8:0]       beat_q;
  logic             drain_done;
  logic [1:0]       drain_start;
  logic [1:0]       drain_here;
  logic             tile_done_toggle_q;
  logic [15:0]      tile_count_q;
  logic             tile_end_q;

  // Macros
  dbs_sram_map u_tile0_even (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(a_men[0]),
    .a_addr(a_addr[0]),
    .a_dout_q(a_dout_q[0]),
    .b_men(b_men[0]),
    .b_addr(b_addr[0]),
    .b_din(b_din[0]),
    .b_dout_q(b_dout_q[0]),
    .bist_en(map_bist_en[0]),
    .a_bist_men(map_bist_a_men[0]),
    .a_bist_wen(map_bist_a_wen[0]),
    .a_bist_ren(map_bist_a_ren[0]),
    .a_bist_addr(map_bist_addr),
    .a_bist_din(map_bist_din),
    .a_bist_bm(map_bist_bm),
    .b_bist_men(map_bist_b_men[0]),
    .b_bist_wen(map_bist_b_wen[0]),
    .b_bist_ren(map_bist_b_ren[0]),
    .b_bist_addr(map_bist_addr),
    .b_bist_din(map_bist_din),
    .b_bist_bm(map_bist_bm)
  );

  dbs_sram_map u_tile0_odd (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(a_men[1]),
    .a_addr(a_addr[1]),
    .a_dout_q(a_dout_q[1]),
    .b_men(b_men[1]),
    .b_addr(b_addr[1]),
    .b_din(b_din[1]),
    .b_dout_q(b_dout_q[1]),
    .bist_en(map_bist_en[1]),
    .a_bist_men(map_bist_a_men[1]),
    .a_bist_wen(map_bist_a_wen[1]),
    .a_bist_ren(map_bist_a_ren[1]),
    .a_bist_addr(map_bist_addr),
    .a_bist_din(map_bist_din),
    .a_bist_bm(map_bist_bm),
    .b_bist_men(map_bist_b_men[1]),
    .b_bist_wen(map_bist_b_wen[1]),
    .b_bist_ren(map_bist_b_ren[1]),
    .b_bist_addr(map_bist_addr),
    .b_bist_din(map_bist_din),
    .b_bist_bm(map_bist_bm)
  );

  dbs_sram_map u_tile1_even (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(a_men[2]),
    .a_addr(a_addr[2]),
    .a_dout_q(a_dout_q[2]),
    .b_men(b_men[2]),
    .b_addr(b_addr[2]),
    .b_din(b_din[2]),
    .b_dout_q(b_dout_q[2]),
    .bist_en(map_bist_en[2]),
    .a_bist_men(map_bist_a_men[2]),
    .a_bist_wen(map_bist_a_wen[2]),
    .a_bist_ren(map_bist_a_ren[2]),
    .a_bist_addr(map_bist_addr),
    .a_bist_din(map_bist_din),
    .a_bist_bm(map_bist_bm),
    .b_bist_men(map_bist_b_men[2]),
    .b_bist_wen(map_bist_b_wen[2]),
    .b_bist_ren(map_bist_b_ren[2]),
    .b_bist_addr(map_bist_addr),
    .b_bist_din(map_bist_din),
    .b_bist_bm(map_bist_bm)
  );

  dbs_sram_map u_tile1_odd (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .a_men(a_men[3]),
    .a_addr(a_addr[3]),
    .a_dout_q(a_dout_q[3]),
    .b_men(b_men[3]),
    .b_addr(b_addr[3]),
    .b_din(b_din[3]),
    .b_dout_q(b_dout_q[3]),
    .bist_en(map_bist_en[3]),
    .a_bist_men(map_bist_a_men[3]),
    .a_bist_wen(map_bist_a_wen[3]),
    .a_bist_ren(map_bist_a_ren[3]),
    .a_bist_addr(map_bist_addr),
    .a_bist_din(map_bist_din),
    .a_bist_bm(map_bist_bm),
    .b_bist_men(map_bist_b_men[3]),
    .b_bist_wen(map_bist_b_wen[3]),
    .b_bist_ren(map_bist_b_ren[3]),
    .b_bist_addr(map_bist_addr),
    .b_bist_din(map_bist_din),
    .b_bist_bm(map_bist_bm)
  );

  assign map_a_dout = a_dout_q;
  assign map_b_dout = b_dout_q;

  // Hold deposits while the entry tile is busy
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      tile_busy[t] = tile_state[t] != TILE_IDLE;
    end
  end

  assign entry_busy = tile_busy[entry_tile_q];

  // Blend lanes
  generate
    if (LANES == 2) begin : g_lanes
      logic [1:0]      in_valid;
      logic [1:0]      rd_valid;
      logic [1:0]      rd_source;
      logic [1:0][8:0] rd_addr;
      logic [1:0]      wr_valid;
      logic [1:0]      wr_source;
      logic [1:0][8:0] wr_addr;
      logic [1:0][31:0] wr_data;
      logic [1:0][1:0] pending;

      assign stall = entry_busy;
      assign cell_take = cell_valid & ~entry_busy;
      assign in_valid = dep_valid & {2{cell_take}};

      dbs_blend_lane #(
        .SOURCES(2)
      ) u_lane0 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid[0]),
        .in_source(entry_tile_q),
        .in_addr(dep_addr[0]),
        .in_amp(dep_amp[0]),
        .in_weight(dep_weight[0]),
        .rd_valid(rd_valid[0]),
        .rd_source(rd_source[0]),
        .rd_addr(rd_addr[0]),
        .rd_data({a_dout_q[2], a_dout_q[0]}),
        .wr_valid(wr_valid[0]),
        .wr_source(wr_source[0]),
        .wr_addr(wr_addr[0]),
        .wr_data(wr_data[0]),
        .pending(pending[0])
      );

      dbs_blend_lane #(
        .SOURCES(2)
      ) u_lane1 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid[1]),
        .in_source(entry_tile_q),
        .in_addr(dep_addr[1]),
        .in_amp(dep_amp[1]),
        .in_weight(dep_weight[1]),
        .rd_valid(rd_valid[1]),
        .rd_source(rd_source[1]),
        .rd_addr(rd_addr[1]),
        .rd_data({a_dout_q[3], a_dout_q[1]}),
        .wr_valid(wr_valid[1]),
        .wr_source(wr_source[1]),
        .wr_addr(wr_addr[1]),
        .wr_data(wr_data[1]),
        .pending(pending[1])
      );

      // Route each lane to its bank in both tiles
      always_comb begin
        for (int m = 0; m < 4; m++) begin
          lane_read[m] = rd_valid[m % 2] & (rd_source[m % 2] == m / 2);
          lane_read_addr[m] = rd_addr[m % 2];
          lane_write[m] = wr_valid[m % 2] & (wr_source[m % 2] == m / 2);
          lane_write_addr[m] = wr_addr[m % 2];
          lane_write_data[m] = wr_data[m % 2];
        end
      end

      assign lane_pending = pending[0] | pending[1];
      assign deposit_take = |in_valid;
    end else begin : g_lanes
      logic            in_valid;
      logic [1:0]      in_source;
      logic            rd_valid;
      logic [1:0]      rd_source;
      logic [8:0]      rd_addr;
      logic            wr_valid;
      logic [1:0]      wr_source;
      logic [8:0]      wr_addr;
      logic [31:0]     wr_data;
      logic            bank;
      logic            phase;

      // Take the even deposit first and the odd one on the next cycle
      // The stalled region moves only on a cycle with phase low, so every
      // cell is first seen with phase high.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          phase <= 1'b1;
        end else if (!entry_busy) begin
          phase <= ~phase;
        end
      end

      assign bank = ~phase;
      assign stall = entry_busy | phase;
      assign cell_take = cell_valid & ~entry_busy & ~phase;
      assign in_valid = cell_valid & ~entry_busy & dep_valid[bank];
      assign in_source = {entry_tile_q, bank};

      dbs_blend_lane #(
        .SOURCES(4)
      ) u_lane0 (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_source(in_source),
        .in_addr(dep_addr[bank]),
        .in_amp(dep_amp[bank]),
        .in_weight(dep_weight[bank]),
        .rd_valid(rd_valid),
        .rd_source(rd_source),
        .rd_addr(rd_addr),
        .rd_data(a_dout_q),
        .wr_valid(wr_valid),
        .wr_source(wr_source),
        .wr_addr(wr_addr),
        .wr_data(wr_data),
        .pending(lane_pending)
      );

      // Route the lane to all four macros
      always_comb begin
        for (int m = 0; m < 4; m++) begin
          lane_read[m] = rd_valid & (rd_source == m);
          lane_read_addr[m] = rd_addr;
          lane_write[m] = wr_valid & (wr_source == m);
          lane_write_addr[m] = wr_addr;
          lane_write_data[m] = wr_data;
        end
      end

      assign deposit_take = in_valid;
    end
  endgenerate

  // Count subpatches of the entry tile
  assign subpatch_next = {1'b0, subpatch_count_q} + 9'd1;
  assign final_cell = cell_take & cell_last & (subpatch_next >= {1'b0, subpatch_target_q});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subpatch_count_q <= '0;
      subpatch_target_q <= 8'd1;
      entry_tile_q <= 1'b0;
    end else if (cell_take) begin
      if (cell_first && subpatch_count_q == 8'd0) begin
        subpatch_target_q <= (ctx_tile_subpatches == 8'd0) ? 8'd1 : ctx_tile_subpatches;
      end
      if (final_cell) begin
        subpatch_count_q <= '0;
        entry_tile_q <= ~entry_tile_q;
      end else if (cell_last) begin
        subpatch_count_q <= subpatch_next[7:0];
      end
    end
  end

  // Start draining a complete tile once its deposits are written back
  always_comb begin
    drain_start[0] = tile_state[0] == TILE_FLUSH && !lane_pending[0] && !drain_active_q;
    drain_start[1] = tile_state[1] == TILE_FLUSH && !lane_pending[1] && !drain_active_q && !drain_start[0];
  end

  // Write zeros while a tile is wiped
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      wipe_write[t] = tile_state[t] == TILE_WIPE && run_q;
    end
  end

  // Step the tile states
  // A wipe follows every reset release and every BIST release, so a tile
  // never takes a deposit onto unknown or tested contents.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      core_ready_q <= 1'b0;
      for (int t = 0; t < 2; t++) begin
        tile_state[t] <= TILE_WIPE;
        tile_dirty_q[t] <= 1'b0;
        wipe_addr_q[t] <= '0;
      end
    end else begin
      run_q <= 1'b1;
      if (wipe_write[0] && wipe_write[1] && wipe_addr_q[0] == LAST_WORD) begin
        core_ready_q <= 1'b1;
      end
      for (int t = 0; t < 2; t++) begin
        if (wipe_write[t]) begin
          wipe_addr_q[t] <= wipe_addr_q[t] + 9'd1;
        end
        if (deposit_take && entry_tile_q == t) begin
          tile_dirty_q[t] <= 1'b1;
        end
        case (tile_state[t])
          TILE_IDLE: begin
            if (final_cell && entry_tile_q == t) begin
              tile_state[t] <= TILE_FLUSH;
              tile_dirty_q[t] <= 1'b0;
            end else if (bist_tile_req[t] && !(entry_tile_q == t && (tile_dirty_q[t] || deposit_take || cell_take))) begin
              tile_state[t] <= TILE_BIST;
            end
          end
          TILE_FLUSH: begin
            if (drain_start[t]) begin
              tile_state[t] <= TILE_DRAIN;
            end
          end
          TILE_DRAIN: begin
            if (drain_done && drain_tile_q == t) begin
              tile_state[t] <= TILE_IDLE;
            end
          end
          TILE_WIPE: begin
            if (wipe_write[t] && wipe_addr_q[t] == LAST_WORD) begin
              tile_state[t] <= TILE_IDLE;
            end
          end
          TILE_BIST: begin
            if (!bist_tile_req[t]) begin
              tile_state[t] <= TILE_WIPE;
            end
          end
        endcase
      end
    end
  end

  // Grant BIST
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      bist_tile_gnt[t] = tile_state[t] == TILE_BIST;
    end
  end

  // Issue drain reads into the free output slots
  // The output register and the two skid entries give three slots, and a
  // slot is held from the read until its beat is accepted.
  assign read_issue = drain_active_q & ~read_addr_q[9] & (credit_q != 2'd3);
  assign beat_accept = out_valid_q & m_axis_tready;
  assign out_load = ~out_valid_q | m_axis_tready;
  assign drain_done = clear_valid_q & (clear_addr_q == LAST_WORD);
  assign read_word = drain_tile_q ? {a_dout_q[3], a_dout_q[2]} : {a_dout_q[1], a_dout_q[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_active_q <= 1'b0;
      drain_tile_q <= 1'b0;
      read_addr_q <= '0;
      read1_q <= 1'b0;
      read1_last_q <= 1'b0;
      read2_q <= 1'b0;
      read2_last_q <= 1'b0;
      credit_q <= '0;
      beat_q <= '0;
      clear_valid_q <= 1'b0;
      clear_addr_q <= '0;
      tile_done_toggle_q <= 1'b0;
      tile_count_q <= '0;
      tile_end_q <= 1'b0;
    end else begin
      if (drain_start[0] || drain_start[1]) begin
        drain_active_q <= 1'b1;
        drain_tile_q <= drain_start[1];
        read_addr_q <= '0;
        beat_q <= '0;
      end else if (drain_done) begin
        drain_active_q <= 1'b0;
      end
      if (read_issue) begin
        read_addr_q <= read_addr_q + 10'd1;
      end
      read1_q <= read_issue;
      read1_last_q <= read_addr_q[8:0] == LAST_WORD;
      read2_q <= read1_q;
      read2_last_q <= read1_last_q;
      credit_q <= credit_q + {1'b0, read_issue} - {1'b0, beat_accept};
      clear_valid_q <= beat_accept;
      if (beat_accept) begin
        clear_addr_q <= beat_q;
        beat_q <= beat_q + 9'd1;
      end
      // Count the tile one cycle after its last beat
      // This keeps the 16-bit count off the path from the raw tready port.
      tile_end_q <= beat_accept & out_last_q;
      if (tile_end_q) begin
        tile_done_toggle_q <= ~tile_done_toggle_q;
        tile_count_q <= tile_count_q + 16'd1;
      end
    end
  end

  // Move read words to the output
  // Every arriving word is written into the free skid entry, and only the
  // pointers and the output register load depend on the raw tready.
  assign skid_pop = out_load & (skid_count_q != 2'd0);
  assign skid_push = read2_q & ~(out_load & (skid_count_q == 2'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        skid_data_q[e] <= '0;
        skid_last_q[e] <= 1'b0;
      end
      skid_write_q <= 1'b0;
      skid_read_q <= 1'b0;
      skid_count_q <= '0;
    end else begin
      if (read2_q) begin
        skid_data_q[skid_write_q] <= read_word;
        skid_last_q[skid_write_q] <= read2_last_q;
      end
      if (skid_push) begin
        skid_write_q <= ~skid_write_q;
      end
      if (skid_pop) begin
        skid_read_q <= ~skid_read_q;
      end
      skid_count_q <= skid_count_q + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  // Load the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
      out_data_q <= '0;
    end else if (out_load) begin
      if (skid_count_q != 2'd0) begin
        out_valid_q <= 1'b1;
        out_data_q <= skid_data_q[skid_read_q];
        out_last_q <= skid_last_q[skid_read_q];
      end else begin
        out_valid_q <= read2_q;
        out_data_q <= read_word;
        out_last_q <= read2_last_q;
      end
    end
  end

  assign m_axis_tdata = out_data_q;
  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tlast = out_last_q;

  // Drive the macro ports
  // The clear of a drained word trails its accepted beat, and reads only
  // move ahead of it, so both ports never meet on one word.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      drain_here[t] = drain_active_q && drain_tile_q == t;
    end
    for (int m = 0; m < 4; m++) begin
      a_men[m] = lane_read[m] | (drain_here[m / 2] & read_issue);
      a_addr[m] = drain_here[m / 2] ? read_addr_q[8:0] : lane_read_addr[m];
      b_men[m] = lane_write[m] | wipe_write[m / 2] | (drain_here[m / 2] & clear_valid_q);
      if (lane_write[m]) begin
        b_addr[m] = lane_write_addr[m];
      end else if (wipe_write[m / 2]) begin
        b_addr[m] = wipe_addr_q[m / 2];
      end else begin
        b_addr[m] = clear_addr_q;
      end
      b_din[m] = lane_write[m] ? lane_write_data[m] : 32'd0;
    end
  end

  // Report status and events
  assign status_core_ready = core_ready_q;
  assign status_fill_tile = entry_tile_q;
  assign status_draining = drain_active_q;
  assign tile_done_toggle = tile_done_toggle_q;
  assign tile_count = tile_count_q;

endmodule
