module stag_snoop_pipe
  import stag_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        snp_req_valid,
  input  logic        snp_req_ready,
  input  logic [43:6] snp_req_addr,
  input  logic [9:0]  snp_req_id,
  output logic        room,

  output logic        head_valid,
  output logic        head_valid_next,
  output logic [43:6] head_line,
  input  logic        grant,

  input  logic [3:0]  hit_i,
  input  logic [3:0]  error_i,
  input  logic [3:0]  hit_d,
  input  logic [3:0]  dirty_d,
  input  logic [3:0]  error_d,

  input  logic [VICTIMS-1:0] victim_open,
  input  logic [VICTIMS-1:0] victim_recall,
  input  logic [VICTIMS-1:0][43:6] victim_line,
  input  logic               filter_off,

  output logic        snp_rsp_valid,
  output logic [9:0]  snp_rsp_id,
  output logic [1:0]  snp_rsp_status,
  output logic        busy
);

  logic        accept;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic [1:0]  count_kept;
  logic [9:0]  queue_id [2];
  logic [37:0] queue_line [2];

  // request queue, slot 0 is the head
  assign accept = snp_req_valid & snp_req_ready;
  assign count_kept = count - {1'b0, grant};
  assign count_next = count_kept + {1'b0, accept};
  assign room = count_next != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (grant && count == 2'd2) begin
      queue_id[0] <= queue_id[1];
      queue_line[0] <= queue_line[1];
    end else if (accept && count_kept == 2'd0) begin
      queue_id[0] <= snp_req_id;
      queue_line[0] <= snp_req_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && count_kept == 2'd1) begin
      queue_id[1] <= snp_req_id;
      queue_line[1] <= snp_req_addr;
    end
  end

  assign head_valid = count != 2'd0;
  assign head_valid_next = count_next != 2'd0;
  assign head_line = queue_line[0];

  // read and result stages
  logic        read_valid;
  logic [9:0]  read_id;
  logic [43:6] read_line;
  logic        result_valid;
  logic [9:0]  result_id;
  logic [43:6] result_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= grant;
      result_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      read_id <= queue_id[0];
      read_line <= queue_line[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      result_id <= read_id;
      result_line <= read_line;
    end
  end

  // answer
  logic [VICTIMS-1:0] recall_match;
  logic               recall_open;
  logic               tag_error;
  logic               dirty_copy;
  logic               any_copy;
  logic [1:0]         status;

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      recall_match[v] = victim_open[v] & victim_recall[v] & (victim_line[v] == result_line);
    end
  end

  assign recall_open = |recall_match;
  assign tag_error = |error_i | |error_d;
  assign dirty_copy = |(hit_d & dirty_d);
  assign any_copy = |hit_i | |hit_d;

  always_comb begin
    if (filter_off || tag_error || recall_open || dirty_copy) begin
      status = STATUS_DIRTY;
    end else if (any_copy) begin
      status = STATUS_HIT;
    end else begin
      status = STATUS_MISS;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snp_rsp_valid <= 1'b0;
    end else begin
      snp_rsp_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      snp_rsp_id <= result_id;
      snp_rsp_status <= status;
    end
  end

  assign busy = head_valid | read_valid | result_valid | snp_rsp_valid;

endmodule
