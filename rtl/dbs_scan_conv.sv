// Scan conversion

module dbs_scan_conv (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               det_valid,
  input  logic [17:0]        det_mag,
  input  logic [4:0]         det_bin,
  input  logic [5:0]         det_range,
  input  logic               det_first,
  input  logic               det_last,
  input  logic [15:0]        ctx_range_start,
  input  logic [11:0]        ctx_range_step,
  input  logic [15:0]        ctx_angle_center,
  input  logic [15:0]        ctx_angle_step,
  input  logic [17:0]        ctx_tile_x0,
  input  logic [17:0]        ctx_tile_y0,
  output logic               cell_valid,
  output logic               cell_first,
  output logic               cell_last,
  output logic [1:0]         dep_valid,
  output logic [1:0][8:0]    dep_addr,
  output logic [1:0][17:0]   dep_amp,
  output logic [1:0][7:0]    dep_weight
);

  // Overlap taper by Doppler bin plus 16
  // Entry 0 is the leftmost byte, so the table is indexed from the top.
  localparam logic [255:0] TAPER = {
    8'd1, 8'd6, 8'd15, 8'd29, 8'd47, 8'd68, 8'd91, 8'd115,
    8'd141, 8'd165, 8'd188, 8'd209, 8'd227, 8'd241, 8'd250, 8'd255,
    8'd255, 8'd250, 8'd241, 8'd227, 8'd209, 8'd188, 8'd165, 8'd141,
    8'd115, 8'd91, 8'd68, 8'd47, 8'd29, 8'd15, 8'd6, 8'd1
  };

  // Subpatch configuration
  logic               configuration_load;
  logic [15:0]        range_start;
  logic [11:0]        range_step;
  logic [15:0]        angle_center;
  logic [15:0]        angle_step;
  logic signed [18:0] column_offset;
  logic signed [18:0] row_offset;

  // Input stage
  logic        input_valid;
  logic        input_first;
  logic        input_last;
  logic [17:0] input_mag;
  logic [4:0]  input_bin;
  logic [5:0]  input_range;

  // Polar stage
  logic [18:0] range_sum;
  logic [15:0] angle_sum;
  logic [4:0]  taper_index;
  logic        polar_valid;
  logic        polar_first;
  logic        polar_last;
  logic [15:0] polar_range;
  logic [8:0]  polar_angle;
  logic [7:0]  polar_taper;
  logic [17:0] polar_mag;

  // Trigonometry stage
  logic [7:0]         angle_index;
  logic signed [12:0] table_cosine;
  logic signed [12:0] table_sine;
  logic [25:0]        amplitude_product;
  logic               trig_valid;
  logic               trig_first;
  logic               trig_last;
  logic [15:0]        trig_range;
  logic signed [12:0] trig_cosine;
  logic signed [12:0] trig_sine;
  logic [17:0]        trig_amplitude;
  logic [7:0]         trig_taper;

  // Position stage
  logic               position_valid;
  logic               position_first;
  logic               position_last;
  logic signed [29:0] position_x;
  logic signed [29:0] position_y;
  logic [17:0]        position_amplitude;
  logic [7:0]         position_taper;

  // Tile stage
  logic signed [18:0] column_sum;
  logic signed [18:0] row_sum;
  logic               tile_valid;
  logic               tile_first;
  logic               tile_last;
  logic signed [10:0] tile_row;
  logic signed [10:0] tile_column;
  logic [8:0]         tile_fraction;
  logic [8:0]         tile_fraction_left;
  logic [17:0]        tile_amplitude;
  logic [7:0]         tile_taper;

  // Split stage
  logic [25:0]        left_amplitude;
  logic [25:0]        right_amplitude;
  logic [16:0]        left_weight;
  logic [16:0]        right_weight;
  logic signed [10:0] right_column;
  logic               split_valid;
  logic               split_first;
  logic               split_last;
  logic [18:0]        split_left_amplitude;
  logic [18:0]        split_right_amplitude;
  logic [5:0]         split_left_weight;
  logic [5:0]         split_right_weight;
  logic               split_left_inside;
  logic               split_right_inside;
  logic [8:0]         split_left_addr;
  logic [8:0]         split_right_addr;
  logic               split_left_odd;

  // Deposit stage
  logic [17:0]        left_rounded;
  logic [17:0]        right_rounded;
  logic [4:0]         left_weight_rounded;
  logic [4:0]         right_weight_rounded;
  logic [1:0]         bank_valid;
  logic [1:0][8:0]    bank_addr;
  logic [1:0][17:0]   bank_amp;
  logic [1:0][7:0]    bank_weight;

  // Register the cell and snapshot the configuration at its first cell
  // The tile offsets are stored negated with the row rounding folded in, so
  // that the tile stage needs one add.
  assign configuration_load = !stall && det_valid && det_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_start <= '0;
      range_step <= '0;
      angle_center <= '0;
      angle_step <= '0;
      column_offset <= '0;
      row_offset <= '0;
    end else if (configuration_load) begin
      range_start <= ctx_range_start;
      range_step <= ctx_range_step;
      angle_center <= ctx_angle_center;
      angle_step <= ctx_angle_step;
      column_offset <= -19'(signed'(ctx_tile_x0));
      row_offset <= 19'sd128 - 19'(signed'(ctx_tile_y0));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_last <= 1'b0;
      input_mag <= '0;
      input_bin <= '0;
      input_range <= '0;
    end else if (!stall) begin
      input_valid <= det_valid;
      input_first <= det_valid && det_first;
      input_last <= det_valid && det_last;
      if (det_valid) begin
        input_mag <= det_mag;
        input_bin <= det_bin;
        input_range <= det_range;
      end
    end
  end

  // Form range and angle
  assign range_sum = 19'(range_start) + 19'(input_range * range_step);
  assign angle_sum = angle_center + 16'($signed(input_bin) * $signed(angle_step));
  assign taper_index = {~input_bin[4], input_bin[3:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      polar_valid <= 1'b0;
      polar_first <= 1'b0;
      polar_last <= 1'b0;
      polar_range <= '0;
      polar_angle <= '0;
      polar_taper <= '0;
      polar_mag <= '0;
    end else if (!stall) begin
      polar_valid <= input_valid;
      polar_first <= input_first;
      polar_last <= input_last;
      if (input_valid) begin
        polar_range <= (range_sum[18:16] != 3'd0) ? 16'hFFFF : range_sum[15:0];
        polar_angle <= angle_sum[15:7];
        polar_taper <= TAPER[{~taper_index, 3'b000} +: 8];
        polar_mag <= input_mag;
      end
    end
  end

  // Look up cosine and sine
  assign angle_index = polar_angle[8:1] + 8'(polar_angle[0]);

  dbs_sincos u_sincos (
    .index(angle_index),
    .cosine(table_cosine),
    .sine(table_sine)
  );

  // Taper the magnitude
  assign amplitude_product = 26'(polar_mag * polar_taper) + 26'd128;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_valid <= 1'b0;
      trig_first <= 1'b0;
      trig_last <= 1'b0;
      trig_range <= '0;
      trig_cosine <= '0;
      trig_sine <= '0;
      trig_amplitude <= '0;
      trig_taper <= '0;
    end else if (!stall) begin
      trig_valid <= polar_valid;
      trig_first <= polar_first;
      trig_last <= polar_last;
      if (polar_valid) begin
        trig_range <= polar_range;
        trig_cosine <= table_cosine;
        trig_sine <= table_sine;
        trig_amplitude <= amplitude_product[25:8];
        trig_taper <= polar_taper;
      end
    end
  end

  // Multiply range by sine and cosine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position_valid <= 1'b0;
      position_first <= 1'b0;
      position_last <= 1'b0;
      position_x <= '0;
      position_y <= '0;
      position_amplitude <= '0;
      position_taper <= '0;
    end else if (!stall) begin
      position_valid <= trig_valid;
      position_first <= trig_first;
      position_last <= trig_last;
      if (trig_valid) begin
        position_x <= $signed({1'b0, trig_range}) * trig_sine;
        position_y <= $signed({1'b0, trig_range}) * trig_cosine;
        position_amplitude <= trig_amplitude;
        position_taper <= trig_taper;
      end
    end
  end

  // Round to pixels and move to the tile
  // Bit 11 of each product is its rounding carry.
  assign column_sum = $signed(position_x[29:12]) + $signed({18'd0, position_x[11]}) + column_offset;
  assign row_sum = $signed(position_y[29:12]) + $signed({18'd0, position_y[11]}) + row_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_valid <= 1'b0;
      tile_first <= 1'b0;
      tile_last <= 1'b0;
      tile_row <= '0;
      tile_column <= '0;
      tile_fraction <= '0;
      tile_fraction_left <= '0;
      tile_amplitude <= '0;
      tile_taper <= '0;
    end else if (!stall) begin
      tile_valid <= position_valid;
      tile_first <= position_first;
      tile_last <= position_last;
      if (position_valid) begin
        tile_row <= row_sum[18:8];
        tile_column <= column_sum[18:8];
        tile_fraction <= {1'b0, column_sum[7:0]};
        tile_fraction_left <= 9'd256 - {1'b0, column_sum[7:0]};
        tile_amplitude <= position_amplitude;
        tile_taper <= position_taper;
      end
    end
  end

  // Split between two columns
  assign left_amplitude = 26'(tile_amplitude * tile_fraction_left);
  assign right_amplitude = 26'(tile_amplitude * tile_fraction);
  assign left_weight = 17'(tile_taper * tile_fraction_left);
  assign right_weight = 17'(tile_taper * tile_fraction);

  // Drop deposits outside the tile
  // The right column is checked at full width, so that column 32 never wraps
  // to column 0.
  assign right_column = tile_column + 11'sd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
      split_first <= 1'b0;
      split_last <= 1'b0;
      split_left_amplitude <= '0;
      split_right_amplitude <= '0;
      split_left_weight <= '0;
      split_right_weight <= '0;
      split_left_inside <= 1'b0;
      split_right_inside <= 1'b0;
      split_left_addr <= '0;
      split_right_addr <= '0;
      split_left_odd <= 1'b0;
    end else if (!stall) begin
      split_valid <= tile_valid;
      split_first <= tile_first;
      split_last <= tile_last;
      if (tile_valid) begin
        split_left_amplitude <= left_amplitude[25:7];
        split_right_amplitude <= right_amplitude[25:7];
        split_left_weight <= left_weight[16:11];
        split_right_weight <= right_weight[16:11];
        split_left_inside <= (tile_row[10:5] == 6'd0) && (tile_column[10:5] == 6'd0);
        split_right_inside <= (tile_row[10:5] == 6'd0) && (right_column[10:5] == 6'd0);
        split_left_addr <= {tile_row[4:0], tile_column[4:1]};
        split_right_addr <= {tile_row[4:0], right_column[4:1]};
        split_left_odd <= tile_column[0];
      end
    end
  end

  // Round the deposits
  // The lowest stored bit of each product is its rounding carry.
  assign left_rounded = split_left_amplitude[18:1] + 18'(split_left_amplitude[0]);
  assign right_rounded = split_right_amplitude[18:1] + 18'(split_right_amplitude[0]);
  assign left_weight_rounded = split_left_weight[5:1] + 5'(split_left_weight[0]);
  assign right_weight_rounded = split_right_weight[5:1] + 5'(split_right_weight[0]);

  // Steer each deposit to its column bank
  always_comb begin
    if (split_left_odd) begin
      bank_valid = {split_left_inside, split_right_inside};
      bank_addr = {split_left_addr, split_right_addr};
      bank_amp = {left_rounded, right_rounded};
      bank_weight = {3'b000, left_weight_rounded, 3'b000, right_weight_rounded};
    end else begin
      bank_valid = {split_right_inside, split_left_inside};
      bank_addr = {split_right_addr, split_left_addr};
      bank_amp = {right_rounded, left_rounded};
      bank_weight = {3'b000, right_weight_rounded, 3'b000, left_weight_rounded};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cell_valid <= 1'b0;
      cell_first <= 1'b0;
      cell_last <= 1'b0;
      dep_valid <= '0;
      dep_addr <= '0;
      dep_amp <= '0;
      dep_weight <= '0;
    end else if (!stall) begin
      cell_valid <= split_valid;
      cell_first <= split_first;
      cell_last <= split_last;
      dep_valid <= split_valid ? bank_valid : 2'b00;
      if (split_valid) begin
        dep_addr <= bank_addr;
        dep_amp <= bank_amp;
        dep_weight <= bank_weight;
      end
    end
  end

endmodule
