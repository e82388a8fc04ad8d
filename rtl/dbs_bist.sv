// SRAM BIST port

module dbs_bist (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bist_req,
  input  logic [2:0]        bist_sel,
  input  logic              bist_port,
  output logic              bist_ack,
  input  logic              bist_men,
  input  logic              bist_wen,
  input  logic              bist_ren,
  input  logic [8:0]        bist_addr,
  input  logic [63:0]       bist_din,
  input  logic [63:0]       bist_bm,
  output logic [63:0]       bist_dout,

  output logic [1:0]        bist_dwell_req,
  input  logic [1:0]        bist_dwell_gnt,
  output logic [1:0]        bist_tile_req,
  input  logic [1:0]        bist_tile_gnt,

  output logic [3:0]        dwell_bist_en,
  output logic              dwell_bist_men,
  output logic              dwell_bist_wen,
  output logic              dwell_bist_ren,
  output logic [8:0]        dwell_bist_addr,
  output logic [63:0]       dwell_bist_din,
  output logic [63:0]       dwell_bist_bm,
  input  logic [63:0]       dwell_bist_dout,

  output logic [3:0]        map_bist_en,
  output logic [3:0]        map_bist_a_men,
  output logic [3:0]        map_bist_b_men,
  output logic              map_bist_wen,
  output logic              map_bist_ren,
  output logic [8:0]        map_bist_addr,
  output logic [31:0]       map_bist_din,
  output logic [31:0]       map_bist_bm,
  input  logic [3:0][31:0]  map_a_dout,
  input  logic [3:0][31:0]  map_b_dout
);

  typedef enum logic [2:0] {
    IDLE,
    REQUEST,
    ENTER,
    SETTLE,
    ACTIVE,
    LEAVE,
    RELEASE,
    DROP
  } state_t;

  state_t      state;
  logic [1:0]  wait_count;

  // Port inputs
  logic        request_q;
  logic [2:0]  select_q;
  logic        port_q;

  // Taken request
  logic [2:0]  target;
  logic        target_port;
  logic        target_map;
  logic [3:0]  target_onehot;
  logic        owner_request;
  logic        grant;
  logic        readback;
  logic [63:0] readback_value;
  logic [31:0] map_readback_q;
  logic        readback_q;

  // Register the request and hold the selection of its rising edge
  // A request that rises during the previous release keeps its selection.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      select_q <= '0;
      port_q <= 1'b0;
    end else begin
      request_q <= bist_req;
      if (bist_req && !request_q) begin
        select_q <= bist_sel;
        port_q <= bist_port;
      end
    end
  end

  assign target_map = target[2];
  assign target_onehot = 4'b0001 << target[1:0];

  // Select the owner grant
  always_comb begin
    case (target[2:1])
      2'd0:    grant = bist_dwell_gnt[0];
      2'd1:    grant = bist_dwell_gnt[1];
      2'd2:    grant = bist_tile_gnt[0];
      default: grant = bist_tile_gnt[1];
    endcase
  end

  // Sequence the hand-over
  // ENTER and LEAVE give the macro two edges without access before BIST_EN
  // changes, and SETTLE and RELEASE two more after it. LEAVE waits one edge
  // longer, because the last access taken with the acknowledge reaches the
  // macro one edge after the acknowledge falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
      target <= '0;
      target_port <= 1'b0;
      owner_request <= 1'b0;
      dwell_bist_en <= '0;
      map_bist_en <= '0;
      bist_ack <= 1'b0;
      readback <= 1'b0;
    end else begin
      wait_count <= wait_count + 2'd1;
      case (state)
        IDLE: begin
          if (request_q) begin
            state <= REQUEST;
            target <= select_q;
            target_port <= port_q;
            owner_request <= 1'b1;
          end
        end
        REQUEST: begin
          wait_count <= '0;
          if (!request_q) begin
            state <= DROP;
            owner_request <= 1'b0;
          end else if (grant) begin
            state <= ENTER;
          end
        end
        ENTER: begin
          if (!request_q) begin
            state <= DROP;
            owner_request <= 1'b0;
          end else if (wait_count == 2'd1) begin
            state <= SETTLE;
            wait_count <= '0;
            dwell_bist_en <= target_map ? '0 : target_onehot;
            map_bist_en <= target_map ? target_onehot : '0;
          end
        end
        SETTLE: begin
          if (!request_q) begin
            state <= LEAVE;
            wait_count <= '0;
          end else if (wait_count == 2'd1) begin
            state <= ACTIVE;
            bist_ack <= 1'b1;
            readback <= 1'b1;
          end
        end
        ACTIVE: begin
          wait_count <= '0;
          if (!request_q) begin
            state <= LEAVE;
            bist_ack <= 1'b0;
          end
        end
        LEAVE: begin
          if (wait_count == 2'd2) begin
            state <= RELEASE;
            wait_count <= '0;
            dwell_bist_en <= '0;
            map_bist_en <= '0;
            readback <= 1'b0;
          end
        end
        RELEASE: begin
          if (wait_count == 2'd1) begin
            state <= DROP;
            owner_request <= 1'b0;
          end
        end
        default: begin
          if (!grant) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Request the taken macro from its owner
  always_comb begin
    bist_dwell_req = '0;
    bist_tile_req = '0;
    if (target_map) begin
      bist_tile_req[target[1]] = owner_request;
    end else begin
      bist_dwell_req[target[1]] = owner_request;
    end
  end

  // Pass an access to the taken macro while acknowledged
  // Only the enables are gated. Address, data and mask follow the port on
  // every edge, so that the port inputs reach their registers through no
  // logic. A macro ignores them while its BIST_MEN is low.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bist_men <= 1'b0;
      map_bist_a_men <= '0;
      map_bist_b_men <= '0;
    end else begin
      dwell_bist_men <= bist_ack && bist_men && !target_map;
      map_bist_a_men <= (bist_ack && bist_men && target_map && !target_port) ? target_onehot : '0;
      map_bist_b_men <= (bist_ack && bist_men && target_map && target_port) ? target_onehot : '0;
    end
  end

  // Register the access fields
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dwell_bist_wen <= 1'b0;
      dwell_bist_ren <= 1'b0;
      dwell_bist_addr <= '0;
      dwell_bist_din <= '0;
      dwell_bist_bm <= '0;
      map_bist_wen <= 1'b0;
      map_bist_ren <= 1'b0;
      map_bist_addr <= '0;
      map_bist_din <= '0;
      map_bist_bm <= '0;
    end else begin
      dwell_bist_wen <= bist_wen;
      dwell_bist_ren <= bist_ren;
      dwell_bist_addr <= bist_addr;
      dwell_bist_din <= bist_din;
      dwell_bist_bm <= bist_bm;
      map_bist_wen <= bist_wen;
      map_bist_ren <= bist_ren;
      map_bist_addr <= bist_addr;
      map_bist_din <= bist_din[31:0];
      map_bist_bm <= bist_bm[31:0];
    end
  end

  // Select the captured data of the taken macro
  // The dwell unit registers its read-back beside the dwell column, so the
  // map read-back takes one register here too, and the load window follows
  // the data by the same edge. Every macro then reads with one latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_readback_q <= '0;
      readback_q <= 1'b0;
    end else begin
      map_readback_q <= target_port ? map_b_dout[target[1:0]] : map_a_dout[target[1:0]];
      readback_q <= readback;
    end
  end

  always_comb begin
    readback_value = '0;
    if (!target_map) begin
      readback_value = dwell_bist_dout;
    end else begin
      readback_value[31:0] = map_readback_q;
    end
  end

  // Register the read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= '0;
    end else if (readback_q) begin
      bist_dout <= readback_value;
    end
  end

endmodule
