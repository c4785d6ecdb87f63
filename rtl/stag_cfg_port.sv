module stag_cfg_port (
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_side_ready,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  output logic        request_pending
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    REQ   = 3'd1,
    ACK   = 3'd2,
    WAIT  = 3'd3,
    FLUSH = 3'd4
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        cfg_up;
  logic        cfg_live;
  logic        armed;
  logic        req_flag;
  logic        req_flag_next;
  logic        cfg_ack_next;
  logic        held_write;
  logic [7:0]  held_addr;
  logic [31:0] held_wdata;
  logic        ack_seen;
  logic        clk_up_seen;
  logic        start;
  logic        answer;

  logic        req_seen;
  logic        req_waited;
  logic        ack_flag;
  logic        clk_up;
  logic [31:0] rdata_hold;

  // clk_cfg side

  // the port takes its reset through three more flops. a reset that asserts
  // close to an edge could otherwise load part of the held fields. only
  // cfg_ack follows the reset directly
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_up <= 1'b0;
    end else begin
      cfg_up <= 1'b1;
    end
  end

  stag_sync #(
    .WIDTH(1)
  ) u_cfg_live (
    .clk     (clk_cfg),
    .async_in(cfg_up),
    .sync_out(cfg_live)
  );

  stag_sync #(
    .WIDTH(2)
  ) u_to_cfg (
    .clk     (clk_cfg),
    .async_in({ack_flag, clk_up}),
    .sync_out({ack_seen, clk_up_seen})
  );

  // a request held high at the first clk_cfg edge of a register port reset
  // is not taken again, but one raised after that edge is
  assign start = (state == IDLE) & cfg_live & armed & cfg_req & ~ack_seen;
  assign answer = (state == REQ) & cfg_live & ack_seen & clk_up_seen;

  // a request raised before a reset is flushed: its flag and fields stay until
  // the clk side has answered it or is known to be down. the flag falls with
  // the answer, so a main reset after the acknowledge cannot repeat the access
  // once the sweep has ended
  always_comb begin
    state_next = state;
    req_flag_next = req_flag;
    case (state)
      IDLE: begin
        req_flag_next = 1'b0;
        if (start) begin
          state_next = REQ;
          req_flag_next = 1'b1;
        end
      end
      REQ: begin
        if (!cfg_live) begin
          state_next = FLUSH;
        end else if (answer) begin
          state_next = ACK;
          req_flag_next = 1'b0;
        end
      end
      ACK: begin
        if (!cfg_live || !cfg_req) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        req_flag_next = 1'b0;
        if (!ack_seen) begin
          state_next = IDLE;
        end
      end
      FLUSH: begin
        if (ack_seen || !clk_up_seen || !req_flag) begin
          state_next = WAIT;
          req_flag_next = 1'b0;
        end
      end
      default: begin
        state_next = WAIT;
        req_flag_next = 1'b0;
      end
    endcase
  end

  // ack_flag and clk_up fall at the same clk edge of a main reset, so an
  // access is acknowledged only while its clk side is seen up. one that the
  // reset catches before that is done again after the sweep
  assign cfg_ack_next = cfg_live & (cfg_ack ? cfg_req : answer);

  // the port reset enters the flush, which keeps a raised request flag until
  // the clk side has answered it or is down, and settles an unknown one
  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      state <= FLUSH;
    end else begin
      state <= state_next;
    end
    req_flag <= req_flag_next;
    // the first edge of a port reset is the one that clears cfg_up
    armed <= ~cfg_req | (armed & ~(cfg_up & ~rst_cfg_n));
  end

  always_ff @(posedge clk_cfg) begin
    if (start) begin
      held_write <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= cfg_ack_next;
    end
  end

  always_ff @(posedge clk_cfg) begin
    if (answer) begin
      cfg_rdata <= rdata_hold;
    end
  end

  // clk side

  stag_sync #(
    .WIDTH(1)
  ) u_to_clk (
    .clk     (clk),
    .async_in(req_flag),
    .sync_out(req_seen)
  );

  // the access waits one cycle after request_pending so that the register
  // clock gate is open when it happens
  assign access_valid = req_seen & req_waited & ~ack_flag & clk_side_ready;
  assign access_write = held_write;
  assign access_addr = held_addr;
  assign access_wdata = held_wdata;
  assign request_pending = req_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_waited <= 1'b0;
      ack_flag <= 1'b0;
      clk_up <= 1'b0;
    end else begin
      req_waited <= req_seen;
      ack_flag <= req_seen & (ack_flag | access_valid);
      clk_up <= clk_side_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      rdata_hold <= access_rdata;
    end
  end

endmodule
