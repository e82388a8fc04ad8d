// Blend lane

module dbs_blend_lane #(
  parameter int SOURCES = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Deposit
  input  logic                       in_valid,
  input  logic [$clog2(SOURCES)-1:0] in_source,
  input  logic [8:0]                 in_addr,
  input  logic [17:0]                in_amp,
  input  logic [7:0]                 in_weight,

  // Macro read
  output logic                       rd_valid,
  output logic [$clog2(SOURCES)-1:0] rd_source,
  output logic [8:0]                 rd_addr,
  input  logic [SOURCES-1:0][31:0]   rd_data,

  // Macro write
  output logic                       wr_valid,
  output logic [$clog2(SOURCES)-1:0] wr_source,
  output logic [8:0]                 wr_addr,
  output logic [31:0]                wr_data,

  // Deposits in flight per tile
  output logic [1:0]                 pending
);

  localparam int SOURCE_WIDTH = $clog2(SOURCES);
  localparam int KEY_WIDTH = SOURCE_WIDTH + 9;

  // Issue stage
  logic                 issue_valid;
  logic [KEY_WIDTH-1:0] issue_key;
  logic [17:0]          issue_amp;
  logic [7:0]           issue_weight;
  logic                 issue_suppress;

  // Capture stage
  logic                 capture_valid;
  logic [KEY_WIDTH-1:0] capture_key;
  logic [17:0]          capture_amp;
  logic [7:0]           capture_weight;

  // Add stage
  logic                 add_valid;
  logic [KEY_WIDTH-1:0] add_key;
  logic [17:0]          add_amp;
  logic [7:0]           add_weight;
  logic                 add_take_result;
  logic                 add_take_history1;
  logic                 add_take_history2;
  logic [SOURCES-1:0]   add_take_memory;

  // Result and written history
  logic                 result_valid;
  logic [KEY_WIDTH-1:0] result_key;
  logic [31:0]          result_data;
  logic                 history1_valid;
  logic [KEY_WIDTH-1:0] history1_key;
  logic [31:0]          history1_data;
  logic [KEY_WIDTH-1:0] history2_key;
  logic [31:0]          history2_data;

  logic [KEY_WIDTH-1:0] in_key;
  logic                 in_suppress;
  logic                 match_result;
  logic                 match_history1;
  logic                 match_history2;
  logic [SOURCES-1:0]   capture_source_hot;

  assign in_key = {in_source, in_addr};

  // Suppress a read of the word written on the same edge
  assign in_suppress = add_valid & (add_key == in_key);

  // Compare addresses one stage ahead of the add
  assign match_result = add_valid & (add_key == capture_key);
  assign match_history1 = result_valid & (result_key == capture_key);
  assign match_history2 = history1_valid & (history1_key == capture_key);

  always_comb begin
    capture_source_hot = '0;
    capture_source_hot[capture_key[KEY_WIDTH-1:9]] = 1'b1;
  end

  // Advance the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
      issue_key <= '0;
      issue_amp <= '0;
      issue_weight <= '0;
      issue_suppress <= 1'b0;
      capture_valid <= 1'b0;
      capture_key <= '0;
      capture_amp <= '0;
      capture_weight <= '0;
      add_valid <= 1'b0;
      add_key <= '0;
      add_amp <= '0;
      add_weight <= '0;
      add_take_result <= 1'b0;
      add_take_history1 <= 1'b0;
      add_take_history2 <= 1'b0;
      add_take_memory <= '0;
    end else begin
      issue_valid <= in_valid;
      issue_key <= in_key;
      issue_amp <= in_amp;
      issue_weight <= in_weight;
      issue_suppress <= in_suppress;
      capture_valid <= issue_valid;
      capture_key <= issue_key;
      capture_amp <= issue_amp;
      capture_weight <= issue_weight;
      add_valid <= capture_valid;
      add_key <= capture_key;
      add_amp <= capture_amp;
      add_weight <= capture_weight;
      add_take_result <= match_result;
      add_take_history1 <= ~match_result & match_history1;
      add_take_history2 <= ~match_result & ~match_history1 & match_history2;
      add_take_memory <= (match_result | match_history1 | match_history2) ? '0 : capture_source_hot;
    end
  end

  // Select the newest pixel value
  // The selects are one-hot registers, so the loop from result_data back to
  // itself holds only this AND-OR, the adders and the saturation.
  logic [31:0] base;
  logic [24:0] amp_sum;
  logic [8:0]  weight_sum;
  logic [31:0] sum_data;

  always_comb begin
    base = ({32{add_take_result}} & result_data)
         | ({32{add_take_history1}} & history1_data)
         | ({32{add_take_history2}} & history2_data);
    for (int s = 0; s < SOURCES; s++) begin
      base = base | ({32{add_take_memory[s]}} & rd_data[s]);
    end
  end

  // Add and saturate
  assign amp_sum = {1'b0, base[23:0]} + {7'd0, add_amp};
  assign weight_sum = {1'b0, base[31:24]} + {1'b0, add_weight};
  assign sum_data[23:0] = amp_sum[23:0] | {24{amp_sum[24]}};
  assign sum_data[31:24] = weight_sum[7:0] | {8{weight_sum[8]}};

  // Register result and history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_key <= '0;
      result_data <= '0;
      history1_valid <= 1'b0;
      history1_key <= '0;
      history1_data <= '0;
      history2_key <= '0;
      history2_data <= '0;
    end else begin
      result_valid <= add_valid;
      result_key <= add_key;
      result_data <= sum_data;
      history1_valid <= result_valid;
      history1_key <= result_key;
      history1_data <= result_data;
      history2_key <= history1_key;
      history2_data <= history1_data;
    end
  end

  // Drive the macro ports
  assign rd_valid = issue_valid & ~issue_suppress;
  assign rd_source = issue_key[KEY_WIDTH-1:9];
  assign rd_addr = issue_key[8:0];
  assign wr_valid = result_valid;
  assign wr_source = result_key[KEY_WIDTH-1:9];
  assign wr_addr = result_key[8:0];
  assign wr_data = result_data;

  // Flag tiles with deposits in flight
  always_comb begin
    pending = '0;
    pending[issue_key[KEY_WIDTH-1]] = pending[issue_key[KEY_WIDTH-1]] | issue_valid;
    pending[capture_key[KEY_WIDTH-1]] = pending[capture_key[KEY_WIDTH-1]] | capture_valid;
    pending[add_key[KEY_WIDTH-1]] = pending[add_key[KEY_WIDTH-1]] | add_valid;
    pending[result_key[KEY_WIDTH-1]] = pending[result_key[KEY_WIDTH-1]] | result_valid;
  end

endmodule
