// Clutter-lock centroid

module dbs_clutter_lock (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               det_valid,
  input  logic [17:0]        det_mag,
  input  logic [4:0]         det_bin,
  input  logic               det_first,
  input  logic               det_last,
  input  logic               centroid_take,
  output logic               centroid_valid,
  output logic signed [12:0] centroid
);

  // Power and sum widths
  // They hold any 18-bit magnitude over 2,048 cells, not only the values that
  // detection can reach.
  localparam int SQUARE_WIDTH = 36;
  localparam int POWER_WIDTH = 20;
  localparam int MOMENT_WIDTH = 25;
  localparam int POWER_SUM_WIDTH = 31;
  localparam int MOMENT_SUM_WIDTH = 36;
  localparam int TRIAL_WIDTH = POWER_SUM_WIDTH + 2;
  localparam int DIFFERENCE_WIDTH = TRIAL_WIDTH + 1;
  localparam int QUOTIENT_STEPS = 6;
  localparam logic [11:0] CENTROID_LIMIT = 12'd4095;

  // Square stage
  logic        square_valid;
  logic        square_first;
  logic        square_last;
  logic [4:0]  square_bin;
  logic [17:0] square_high;
  logic [17:0] square_cross;
  logic [17:0] square_low;
  logic [SQUARE_WIDTH-1:0] square;

  // Power stage
  logic                   power_valid;
  logic                   power_first;
  logic                   power_last;
  logic [4:0]             power_bin;
  logic [POWER_WIDTH-1:0] power;

  // Weight stage
  logic                           weight_valid;
  logic                           weight_first;
  logic                           weight_last;
  logic [POWER_WIDTH-1:0]         weight_power;
  logic signed [MOMENT_WIDTH-1:0] weight_moment;
  logic signed [MOMENT_WIDTH-1:0] moment;

  // Accumulators
  logic                               subpatch_open;
  logic                               sums_done;
  logic [POWER_SUM_WIDTH-1:0]         power_sum;
  logic signed [MOMENT_SUM_WIDTH-1:0] moment_sum;
  logic                               accumulate;
  logic [35:0]                        power_total;
  logic [35:0]                        moment_total;

  // Divider setup terms
  logic [MOMENT_SUM_WIDTH-1:0]       moment_magnitude;
  logic [POWER_SUM_WIDTH+3:0]        power_sum_times16;
  logic signed [MOMENT_SUM_WIDTH:0]  moment_plus;
  logic signed [MOMENT_SUM_WIDTH:0]  moment_minus;
  logic                              limit_reached;

  // Divider state
  logic                       divide_busy;
  logic [2:0]                 divide_step;
  logic [POWER_SUM_WIDTH-1:0] divisor;
  logic [TRIAL_WIDTH-1:0]     divisor_triple;
  logic [POWER_SUM_WIDTH-1:0] remainder;
  logic [3:0]                 dividend_low;
  logic [9:0]                 quotient;
  logic                       result_negative;
  logic                       result_clamped;
  logic                       result_zero;

  // Divider step terms
  logic [TRIAL_WIDTH-1:0] trial;
  logic [DIFFERENCE_WIDTH-1:0] less_one;
  logic [DIFFERENCE_WIDTH-1:0] less_two;
  logic [DIFFERENCE_WIDTH-1:0] less_three;
  logic [1:0]             digit;
  logic [DIFFERENCE_WIDTH-1:0] next_remainder;
  logic signed [12:0]     results [4];

  // Add in three carry-select blocks
  // Each block is a short carry chain, so that a 36-bit add fits one stage.
  function automatic logic [35:0] split_add(input logic [35:0] augend, input logic [35:0] addend, input logic carry);
    logic [12:0] low;
    logic [12:0] middle;
    logic [12:0] middle_carried;
    logic [11:0] high;
    logic [11:0] high_carried;
    logic        middle_carry;
    low = {1'b0, augend[11:0]} + {1'b0, addend[11:0]} + 13'(carry);
    middle = {1'b0, augend[23:12]} + {1'b0, addend[23:12]};
    middle_carried = {1'b0, augend[23:12]} + {1'b0, addend[23:12]} + 13'd1;
    high = augend[35:24] + addend[35:24];
    high_carried = augend[35:24] + addend[35:24] + 12'd1;
    middle_carry = low[12] ? middle_carried[12] : middle[12];
    split_add = {middle_carry ? high_carried : high, low[12] ? middle_carried[11:0] : middle[11:0], low[11:0]};
  endfunction

  // Square the magnitude in three partial products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_first <= 1'b0;
      square_last <= 1'b0;
      square_bin <= '0;
      square_high <= '0;
      square_cross <= '0;
      square_low <= '0;
    end else if (!stall) begin
      square_valid <= det_valid;
      square_first <= det_valid && det_first;
      square_last <= det_valid && det_last;
      if (det_valid) begin
        square_bin <= det_bin;
        square_high <= det_mag[17:9] * det_mag[17:9];
        square_cross <= det_mag[17:9] * det_mag[8:0];
        square_low <= det_mag[8:0] * det_mag[8:0];
      end
    end
  end

  // Round the power
  assign square = {square_high, 18'd0} + {8'd0, square_cross, 10'd0} + {18'd0, square_low} + 36'd32768;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power_valid <= 1'b0;
      power_first <= 1'b0;
      power_last <= 1'b0;
      power_bin <= '0;
      power <= '0;
    end else if (!stall) begin
      power_valid <= square_valid;
      power_first <= square_first;
      power_last <= square_last;
      if (square_valid) begin
        power_bin <= square_bin;
        power <= square[SQUARE_WIDTH-1:16];
      end
    end
  end

  // Weight the power by the signed bin
  assign moment = $signed(power_bin) * $signed({1'b0, power});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
      weight_first <= 1'b0;
      weight_last <= 1'b0;
      weight_power <= '0;
      weight_moment <= '0;
    end else if (!stall) begin
      weight_valid <= power_valid;
      weight_first <= power_first;
      weight_last <= power_last;
      if (power_valid) begin
        weight_power <= power;
        weight_moment <= moment;
      end
    end
  end

  // Accumulate the subpatch sums
  // A cell counts only between det_first and det_last.
  assign accumulate = weight_valid && (weight_first || subpatch_open);
  assign power_total = split_add(36'(power_sum), 36'(weight_power), 1'b0);
  assign moment_total = split_add(36'(moment_sum), 36'(weight_moment), 1'b0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subpatch_open <= 1'b0;
      sums_done <= 1'b0;
      power_sum <= '0;
      moment_sum <= '0;
    end else if (!stall) begin
      sums_done <= accumulate && weight_last;
      if (weight_valid) begin
        subpatch_open <= (weight_first || subpatch_open) && !weight_last;
      end
      if (accumulate && weight_first) begin
        power_sum <= POWER_SUM_WIDTH'(weight_power);
        moment_sum <= MOMENT_SUM_WIDTH'(weight_moment);
      end else if (accumulate) begin
        power_sum <= power_total[POWER_SUM_WIDTH-1:0];
        moment_sum <= moment_total;
      end
    end
  end

  // Prepare the divide
  // The quotient limit is checked here, so that the divide needs only the
  // twelve quotient bits below it.
  assign moment_magnitude = moment_sum[MOMENT_SUM_WIDTH-1] ? MOMENT_SUM_WIDTH'(-moment_sum) : MOMENT_SUM_WIDTH'(moment_sum);
  assign power_sum_times16 = {power_sum, 4'b0000};
  assign moment_plus = moment_sum + $signed({2'b00, power_sum_times16});
  assign moment_minus = moment_sum - $signed({2'b00, power_sum_times16});
  assign limit_reached = moment_sum[MOMENT_SUM_WIDTH-1] ? (moment_plus <= 0) : (moment_minus >= 0);

  // Take one radix-4 quotient digit
  assign trial = {remainder, dividend_low[3:2]};
  assign less_one = DIFFERENCE_WIDTH'(split_add(36'(trial), ~36'(divisor), 1'b1));
  assign less_two = DIFFERENCE_WIDTH'(split_add(36'(trial), ~36'({divisor, 1'b0}), 1'b1));
  assign less_three = DIFFERENCE_WIDTH'(split_add(36'(trial), ~36'(divisor_triple), 1'b1));

  always_comb begin
    if (!less_three[DIFFERENCE_WIDTH-1]) begin
      digit = 2'd3;
      next_remainder = less_three;
    end else if (!less_two[DIFFERENCE_WIDTH-1]) begin
      digit = 2'd2;
      next_remainder = less_two;
    end else if (!less_one[DIFFERENCE_WIDTH-1]) begin
      digit = 2'd1;
      next_remainder = less_one;
    end else begin
      digit = 2'd0;
      next_remainder = {1'b0, trial};
    end
  end

  // Form the signed result for each last digit
  // The last digit only selects among them, which keeps the negate off the
  // divide step.
  always_comb begin
    for (int value = 0; value < 4; value++) begin
      if (result_zero) begin
        results[value] = 13'sd0;
      end else if (result_clamped) begin
        results[value] = result_negative ? -$signed({1'b0, CENTROID_LIMIT}) : $signed({1'b0, CENTROID_LIMIT});
      end else if (result_negative) begin
        results[value] = -$signed({1'b0, quotient, 2'(value)});
      end else begin
        results[value] = $signed({1'b0, quotient, 2'(value)});
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_step <= '0;
      divisor <= '0;
      divisor_triple <= '0;
      remainder <= '0;
      dividend_low <= '0;
      quotient <= '0;
      result_negative <= 1'b0;
      result_clamped <= 1'b0;
      result_zero <= 1'b0;
    end else if (!stall) begin
      if (sums_done) begin
        divide_busy <= 1'b1;
        divide_step <= '0;
        divisor <= power_sum;
        divisor_triple <= TRIAL_WIDTH'(split_add(36'(power_sum), 36'({power_sum, 1'b0}), 1'b0));
        remainder <= moment_magnitude[POWER_SUM_WIDTH+3:4];
        dividend_low <= moment_magnitude[3:0];
        quotient <= '0;
        result_negative <= moment_sum[MOMENT_SUM_WIDTH-1];
        result_clamped <= limit_reached;
        result_zero <= (power_sum == '0);
      end else if (divide_busy) begin
        divide_busy <= (divide_step != 3'(QUOTIENT_STEPS - 1));
        divide_step <= divide_step + 3'd1;
        remainder <= next_remainder[POWER_SUM_WIDTH-1:0];
        dividend_low <= {dividend_low[1:0], 2'b00};
        quotient <= {quotient[7:0], digit};
      end
    end
  end

  // Hold the centroid until taken
  // A new result wins over a take on the same edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centroid_valid <= 1'b0;
      centroid <= '0;
    end else if (!stall && divide_busy && divide_step == 3'(QUOTIENT_STEPS - 1)) begin
      centroid_valid <= 1'b1;
      centroid <= results[digit];
    end else if (centroid_take) begin
      centroid_valid <= 1'b0;
    end
  end

endmodule
