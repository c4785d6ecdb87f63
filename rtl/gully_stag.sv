module gully_stag
  import stag_pkg::*;
#(
  parameter int REPLAY_ENTRIES = 32
) (
  input  logic         clk,
  input  logic         clk_cfg,
  input  logic         rst_n,
  input  logic         rst_cfg_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         snp_req_valid,
  output logic         snp_req_ready,
  input  logic [43:6]  snp_req_addr,
  input  logic [9:0]   snp_req_id,
  output logic         snp_rsp_valid,
  output logic [9:0]   snp_rsp_id,
  output logic [1:0]   snp_rsp_status,

  input  logic         l1_i_miss_valid,
  output logic         l1_i_miss_ready,
  input  logic [43:6]  l1_i_miss_addr,
  input  logic [4:0]   l1_i_miss_id,
  input  logic         l1_i_fill_valid,
  output logic         l1_i_fill_ready,
  input  logic [43:6]  l1_i_fill_addr,
  input  logic [1:0]   l1_i_fill_way,
  input  logic [1:0]   l1_i_fill_state,
  input  logic [4:0]   l1_i_fill_id,
  output logic         l1_i_fill_cancel,
  input  logic         l1_i_evict_valid,
  output logic         l1_i_evict_ready,
  input  logic [7:0]   l1_i_evict_set,
  input  logic [1:0]   l1_i_evict_way,
  output logic         l1_i_inv_valid,
  input  logic         l1_i_inv_ready,
  output logic [43:6]  l1_i_inv_addr,
  output logic [1:0]   l1_i_inv_way,
  output logic [3:0]   l1_i_inv_tag,

  input  logic         l1_d_miss_valid,
  output logic         l1_d_miss_ready,
  input  logic [43:6]  l1_d_miss_addr,
  input  logic [4:0]   l1_d_miss_id,
  input  logic         l1_d_fill_valid,
  output logic         l1_d_fill_ready,
  input  logic [43:6]  l1_d_fill_addr,
  input  logic [1:0]   l1_d_fill_way,
  input  logic [1:0]   l1_d_fill_state,
  input  logic [4:0]   l1_d_fill_id,
  output logic         l1_d_fill_cancel,
  input  logic         l1_d_evict_valid,
  output logic         l1_d_evict_ready,
  input  logic [7:0]   l1_d_evict_set,
  input  logic [1:0]   l1_d_evict_way,
  output logic         l1_d_inv_valid,
  input  logic         l1_d_inv_ready,
  output logic [43:6]  l1_d_inv_addr,
  output logic [1:0]   l1_d_inv_way,
  output logic [3:0]   l1_d_inv_tag,
  output logic         l1_d_inv_recall,
  input  logic         l1_d_rcl_valid,
  output logic         l1_d_rcl_ready,
  input  logic [3:0]   l1_d_rcl_tag,
  input  logic         l1_d_rcl_dirty,
  input  logic [511:0] l1_d_rcl_data,
  input  logic [63:0]  l1_d_rcl_check,

  input  logic         l2_vic_valid,
  output logic         l2_vic_ready,
  input  logic [43:6]  l2_vic_addr,
  input  logic [5:0]   l2_vic_id,
  output logic         l2_vic_done_valid,
  output logic [5:0]   l2_vic_done_id,
  output logic         l2_vic_done_dirty,
  output logic         l2_rcl_valid,
  input  logic         l2_rcl_ready,
  output logic [5:0]   l2_rcl_id,
  output logic [511:0] l2_rcl_data,
  output logic [63:0]  l2_rcl_check,
  output logic         l2_rcl_uncorrectable,
  output logic         l2_replay_valid,
  input  logic         l2_replay_ready,
  output logic [43:6]  l2_replay_addr,
  output logic         l2_replay_side,
  output logic [4:0]   l2_replay_id,
  output logic [1:0]   l2_err_rail,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  // scan chains are stitched after placement, so scan_in is read only by the
  // scan-inserted netlist and scan_out is tied off here
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // resets
  logic       core_rst_n;
  logic       cfg_rst_n;
  logic [1:0] reset_tail;
  logic       reset_hold;

  stag_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_n),
    .test_mode(test_mode),
    .rst_out_n(core_rst_n)
  );

  stag_reset_sync u_reset_sync_cfg (
    .clk      (clk_cfg),
    .rst_in_n (rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_rst_n)
  );

  // the unit gates stay open two cycles past the release, so the enable
  // flops and the gate latches have passed the release before they may close
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_tail <= 2'b11;
    end else begin
      reset_tail <= {reset_tail[0], 1'b0};
    end
  end

  assign reset_hold = ~core_rst_n | reset_tail[1];

  // wake-up samples of the port valids
  logic wake_snoop;
  logic wake_victim;
  logic wake_miss_i;
  logic wake_miss_d;
  logic wake_fill_i;
  logic wake_fill_d;
  logic wake_evict_i;
  logic wake_evict_d;
  logic wake_recall;

  always_ff @(posedge clk) begin
    wake_snoop <= snp_req_valid;
    wake_victim <= l2_vic_valid;
    wake_miss_i <= l1_i_miss_valid;
    wake_miss_d <= l1_d_miss_valid;
    wake_fill_i <= l1_i_fill_valid;
    wake_fill_d <= l1_d_fill_valid;
    wake_evict_i <= l1_i_evict_valid;
    wake_evict_d <= l1_d_evict_valid;
    wake_recall <= l1_d_rcl_valid;
  end

  // transfers at this edge
  logic snoop_accept;
  logic victim_accept;
  logic miss_accept_i;
  logic miss_accept_d;
  logic fill_accept_i;
  logic fill_accept_d;
  logic evict_accept_i;
  logic evict_accept_d;

  assign snoop_accept = snp_req_valid & snp_req_ready;
  assign victim_accept = l2_vic_valid & l2_vic_ready;
  assign miss_accept_i = l1_i_miss_valid & l1_i_miss_ready;
  assign miss_accept_d = l1_d_miss_valid & l1_d_miss_ready;
  assign fill_accept_i = l1_i_fill_valid & l1_i_fill_ready;
  assign fill_accept_d = l1_d_fill_valid & l1_d_fill_ready;
  assign evict_accept_i = l1_i_evict_valid & l1_i_evict_ready;
  assign evict_accept_d = l1_d_evict_valid & l1_d_evict_ready;

  // unit clock gates
  logic clk_tag;
  logic clk_snoop;
  logic clk_victim;
  logic clk_tracker;
  logic clk_recall;
  logic clk_csr;

  logic enable_tag;
  logic enable_snoop;
  logic enable_victim;
  logic enable_tracker;
  logic enable_recall;
  logic enable_csr;
  logic enable_tag_next;
  logic enable_snoop_next;
  logic enable_victim_next;
  logic enable_tracker_next;
  logic enable_recall_next;
  logic enable_csr_next;

  logic arb_busy;
  logic tag_busy_i;
  logic tag_busy_d;
  logic snoop_busy;
  logic snoop_head_valid;
  logic victim_busy;
  logic tracker_busy;
  logic recall_busy;
  logic fill_valid_i;
  logic fill_valid_d;
  logic request_pending;
  logic [1:0] inject_parity;
  logic tag_error_event;
  logic corrected_event;
  logic uncorrectable_event;
  logic rail_error_event;

  assign enable_tag_next = reset_hold
                         | arb_busy | tag_busy_i | tag_busy_d
                         | snoop_head_valid | victim_busy
                         | fill_valid_i | fill_valid_d
                         | wake_snoop | wake_fill_i | wake_fill_d | wake_evict_i | wake_evict_d
                         | snoop_accept | fill_accept_i | fill_accept_d | evict_accept_i | evict_accept_d;

  assign enable_snoop_next = reset_hold | snoop_busy | wake_snoop | snoop_accept;

  assign enable_victim_next = reset_hold | victim_busy | wake_victim | victim_accept;

  assign enable_tracker_next = reset_hold
                             | tracker_busy | victim_busy
                             | wake_victim | wake_miss_i | wake_miss_d | wake_fill_i | wake_fill_d
                             | victim_accept | miss_accept_i | miss_accept_d | fill_accept_i | fill_accept_d;

  assign enable_recall_next = reset_hold | recall_busy | wake_recall;

  assign enable_csr_next = reset_hold
                         | request_pending | (|inject_parity)
                         | tag_error_event | corrected_event | uncorrectable_event | rail_error_event;

  // a reset opens every unit gate as soon as it asserts, so that each unit
  // takes its reset at the first clk edge of the reset whatever its enable
  // flop held before; the enable flops load reset_hold at that edge
  logic reset_asserted;

  assign reset_asserted = ~core_rst_n;

  always_ff @(posedge clk) begin
    enable_tag <= enable_tag_next;
    enable_snoop <= enable_snoop_next;
    enable_victim <= enable_victim_next;
    enable_tracker <= enable_tracker_next;
    enable_recall <= enable_recall_next;
    enable_csr <= enable_csr_next;
  end

  stag_clock_gate u_gate_tag (
    .clk        (clk),
    .enable     (enable_tag | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_tag)
  );

  stag_clock_gate u_gate_snoop (
    .clk        (clk),
    .enable     (enable_snoop | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_snoop)
  );

  stag_clock_gate u_gate_victim (
    .clk        (clk),
    .enable     (enable_victim | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_victim)
  );

  stag_clock_gate u_gate_tracker (
    .clk        (clk),
    .enable     (enable_tracker | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_tracker)
  );

  stag_clock_gate u_gate_recall (
    .clk        (clk),
    .enable     (enable_recall | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_recall)
  );

  stag_clock_gate u_gate_csr (
    .clk        (clk),
    .enable     (enable_csr | reset_asserted),
    .test_enable(scan_en),
    .gated_clk  (clk_csr)
  );

  // port readies
  // a ready is raised only when every unit that takes the transfer has its
  // gate open at the next edge, and the acceptance keeps it open one more
  logic sweep_active;
  logic port_open_next;
  logic port_open;
  logic snoop_room;
  logic victim_room;
  logic miss_room_i;
  logic miss_room_d;
  logic write_room_i;
  logic write_room_d;

  assign port_open_next = ~reset_hold & ~sweep_active;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      port_open <= 1'b0;
      snp_req_ready <= 1'b0;
      l2_vic_ready <= 1'b0;
      l1_i_miss_ready <= 1'b0;
      l1_d_miss_ready <= 1'b0;
      l1_i_fill_ready <= 1'b0;
      l1_d_fill_ready <= 1'b0;
      l1_i_evict_ready <= 1'b0;
      l1_d_evict_ready <= 1'b0;
    end else begin
      port_open <= port_open_next;
      snp_req_ready <= port_open_next & enable_snoop_next & enable_tag_next & snoop_room;
      l2_vic_ready <= port_open_next & enable_victim_next & enable_tracker_next & victim_room;
      l1_i_miss_ready <= port_open_next & enable_tracker_next & miss_room_i;
      l1_d_miss_ready <= port_open_next & enable_tracker_next & miss_room_d;
      l1_i_fill_ready <= port_open_next & enable_tracker_next & enable_tag_next & write_room_i;
      l1_d_fill_ready <= port_open_next & enable_tracker_next & enable_tag_next & write_room_d;
      l1_i_evict_ready <= port_open_next & enable_tag_next & write_room_i;
      l1_d_evict_ready <= port_open_next & enable_tag_next & write_room_d;
    end
  end

  // tag arrays
  logic        lookup_cycle;
  logic [43:6] lookup_line;
  logic        write_cycle;
  logic        sweep_cycle;
  logic [7:0]  sweep_set;
  logic        snoop_grant;
  logic        victim_grant;
  logic        read_valid;
  logic        read_victim;
  logic [3:0]  read_index;
  logic        result_valid;
  logic        result_victim;
  logic [3:0]  result_index;
  logic        write_pending_i;
  logic        write_pending_d;
  logic        write_pending_next_i;
  logic        write_pending_next_d;
  logic        write_slot_next;
  logic        snoop_head_next;
  logic        victim_head_next;
  logic [43:6] snoop_head_line;
  logic        victim_head_valid;
  logic [43:6] victim_head_line;
  logic [3:0]  victim_head_index;

  stag_tag_arb u_tag_arb (
    .clk               (clk_tag),
    .rst_n             (core_rst_n),
    .snoop_valid       (snoop_head_valid),
    .snoop_line        (snoop_head_line),
    .victim_valid      (victim_head_valid),
    .victim_line       (victim_head_line),
    .victim_index      (victim_head_index),
    .write_pending     (write_pending_i | write_pending_d),
    .lookup_wanted_next(snoop_head_next | victim_head_next),
    .write_pending_next(write_pending_next_i | write_pending_next_d),
    .lookup_cycle      (lookup_cycle),
    .lookup_line       (lookup_line),
    .write_cycle       (write_cycle),
    .write_slot_next   (write_slot_next),
    .sweep_cycle       (sweep_cycle),
    .sweep_set         (sweep_set),
    .snoop_grant       (snoop_grant),
    .victim_grant      (victim_grant),
    .read_valid        (read_valid),
    .read_victim       (read_victim),
    .read_index        (read_index),
    .result_valid      (result_valid),
    .result_victim     (result_victim),
    .result_index      (result_index),
    .sweep_active      (sweep_active),
    .busy              (arb_busy)
  );

  logic [43:6] fill_addr_i;
  logic [1:0]  fill_way_i;
  logic [1:0]  fill_state_i;
  logic [43:6] fill_addr_d;
  logic [1:0]  fill_way_d;
  logic [1:0]  fill_state_d;
  logic [1:0]  inject_used_i;
  logic [1:0]  inject_used_d;
  logic        victim_write_i;
  logic [7:0]  victim_set_i;
  logic [1:0]  victim_way_i;
  logic        victim_write_d;
  logic [7:0]  victim_set_d;
  logic [1:0]  victim_way_d;
  logic [1:0]  credit_return_i;
  logic [1:0]  credit_return_d;
  logic        fill_commit_i;
  logic [7:0]  fill_commit_set_i;
  logic [1:0]  fill_commit_way_i;
  logic        evict_commit_i;
  logic [7:0]  evict_commit_set_i;
  logic [1:0]  evict_commit_way_i;
  logic        fill_commit_d;
  logic [7:0]  fill_commit_set_d;
  logic [1:0]  fill_commit_way_d;
  logic        evict_commit_d;
  logic [7:0]  evict_commit_set_d;
  logic [1:0]  evict_commit_way_d;
  logic [3:0]  hit_i;
  logic [3:0]  error_i;
  logic [15:0] tag_pairs_i;
  logic [3:0]  unused_dirty_i;
  logic [3:0]  hit_d;
  logic [3:0]  dirty_d;
  logic [3:0]  error_d;
  logic [15:0] tag_pairs_d;

  // injection goes to one fill, side i first when both commit together.
  // L1I never modifies a line, so the dirty flags of side i are not used.
  stag_tag_side u_tag_side_i (
    .clk                 (clk_tag),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_cycle        (lookup_cycle),
    .lookup_line         (lookup_line),
    .write_cycle         (write_cycle),
    .write_slot_next     (write_slot_next),
    .sweep_cycle         (sweep_cycle),
    .sweep_set           (sweep_set),
    .read_valid          (read_valid),
    .fill_accept         (fill_accept_i),
    .fill_valid          (fill_valid_i),
    .fill_addr           (fill_addr_i),
    .fill_way            (fill_way_i),
    .fill_state          (fill_state_i),
    .fill_cancel         (l1_i_fill_cancel),
    .inject_parity       (inject_parity),
    .inject_used         (inject_used_i),
    .evict_accept        (evict_accept_i),
    .evict_set           (l1_i_evict_set),
    .evict_way           (l1_i_evict_way),
    .write_room          (write_room_i),
    .victim_write        (victim_write_i),
    .victim_set          (victim_set_i),
    .victim_way          (victim_way_i),
    .victim_credit_return(credit_return_i),
    .fill_commit         (fill_commit_i),
    .fill_commit_set     (fill_commit_set_i),
    .fill_commit_way     (fill_commit_way_i),
    .evict_commit        (evict_commit_i),
    .evict_commit_set    (evict_commit_set_i),
    .evict_commit_way    (evict_commit_way_i),
    .write_pending       (write_pending_i),
    .write_pending_next  (write_pending_next_i),
    .way_hit             (hit_i),
    .way_dirty           (unused_dirty_i),
    .way_error           (error_i),
    .check_pairs         (tag_pairs_i),
    .busy                (tag_busy_i)
  );

  stag_tag_side u_tag_side_d (
    .clk                 (clk_tag),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .lookup_cycle        (lookup_cycle),
    .lookup_line         (lookup_line),
    .write_cycle         (write_cycle),
    .write_slot_next     (write_slot_next),
    .sweep_cycle         (sweep_cycle),
    .sweep_set           (sweep_set),
    .read_valid          (read_valid),
    .fill_accept         (fill_accept_d),
    .fill_valid          (fill_valid_d),
    .fill_addr           (fill_addr_d),
    .fill_way            (fill_way_d),
    .fill_state          (fill_state_d),
    .fill_cancel         (l1_d_fill_cancel),
    .inject_parity       (inject_parity & ~inject_used_i),
    .inject_used         (inject_used_d),
    .evict_accept        (evict_accept_d),
    .evict_set           (l1_d_evict_set),
    .evict_way           (l1_d_evict_way),
    .write_room          (write_room_d),
    .victim_write        (victim_write_d),
    .victim_set          (victim_set_d),
    .victim_way          (victim_way_d),
    .victim_credit_return(credit_return_d),
    .fill_commit         (fill_commit_d),
    .fill_commit_set     (fill_commit_set_d),
    .fill_commit_way     (fill_commit_way_d),
    .evict_commit        (evict_commit_d),
    .evict_commit_set    (evict_commit_set_d),
    .evict_commit_way    (evict_commit_way_d),
    .write_pending       (write_pending_d),
    .write_pending_next  (write_pending_next_d),
    .way_hit             (hit_d),
    .way_dirty           (dirty_d),
    .way_error           (error_d),
    .check_pairs         (tag_pairs_d),
    .busy                (tag_busy_d)
  );

  // snoops
  logic                      filter_off;
  logic [VICTIMS-1:0]        victim_open;
  logic [VICTIMS-1:0]        victim_recall;
  logic [VICTIMS-1:0][43:6]  victim_line;

  stag_snoop_pipe u_snoop_pipe (
    .clk            (clk_snoop),
    .rst_n          (core_rst_n),
    .snp_req_valid  (snp_req_valid),
    .snp_req_ready  (snp_req_ready),
    .snp_req_addr   (snp_req_addr),
    .snp_req_id     (snp_req_id),
    .room           (snoop_room),
    .head_valid     (snoop_head_valid),
    .head_valid_next(snoop_head_next),
    .head_line      (snoop_head_line),
    .grant          (snoop_grant),
    .hit_i          (hit_i),
    .error_i        (error_i),
    .hit_d          (hit_d),
    .dirty_d        (dirty_d),
    .error_d        (error_d),
    .victim_open    (victim_open),
    .victim_recall  (victim_recall),
    .victim_line    (victim_line),
    .filter_off     (filter_off),
    .snp_rsp_valid  (snp_rsp_valid),
    .snp_rsp_id     (snp_rsp_id),
    .snp_rsp_status (snp_rsp_status),
    .busy           (snoop_busy)
  );

  // victims
  logic [4:0]  open_victims;
  logic        new_victim_valid;
  logic [3:0]  new_victim_index;
  logic [43:6] new_victim_line;
  logic        answer_valid;
  logic [3:0]  answer_tag;
  logic        answer_dirty;
  logic        sent_valid;
  logic [3:0]  sent_tag;
  logic [3:0]  rcl_head_tag;
  logic [5:0]  rcl_head_id;
  logic [3:0]  done_index;

  stag_binv_engine u_binv_engine (
    .clk               (clk_victim),
    .rst_n             (core_rst_n),
    .l2_vic_valid      (l2_vic_valid),
    .l2_vic_ready      (l2_vic_ready),
    .l2_vic_addr       (l2_vic_addr),
    .l2_vic_id         (l2_vic_id),
    .room              (victim_room),
    .open_count        (open_victims),
    .new_valid         (new_victim_valid),
    .new_index         (new_victim_index),
    .new_line          (new_victim_line),
    .victim_open       (victim_open),
    .victim_recall     (victim_recall),
    .victim_line       (victim_line),
    .head_valid        (victim_head_valid),
    .head_valid_next   (victim_head_next),
    .head_line         (victim_head_line),
    .head_index        (victim_head_index),
    .grant             (victim_grant),
    .read_valid        (read_valid),
    .read_victim       (read_victim),
    .read_index        (read_index),
    .result_valid      (result_valid),
    .result_victim     (result_victim),
    .result_index      (result_index),
    .hit_i             (hit_i),
    .error_i           (error_i),
    .hit_d             (hit_d),
    .dirty_d           (dirty_d),
    .error_d           (error_d),
    .fill_commit_i     (fill_commit_i),
    .fill_commit_set_i (fill_commit_set_i),
    .fill_commit_way_i (fill_commit_way_i),
    .evict_commit_i    (evict_commit_i),
    .evict_commit_set_i(evict_commit_set_i),
    .evict_commit_way_i(evict_commit_way_i),
    .fill_commit_d     (fill_commit_d),
    .fill_commit_set_d (fill_commit_set_d),
    .fill_commit_way_d (fill_commit_way_d),
    .evict_commit_d    (evict_commit_d),
    .evict_commit_set_d(evict_commit_set_d),
    .evict_commit_way_d(evict_commit_way_d),
    .l1_i_inv_valid    (l1_i_inv_valid),
    .l1_i_inv_ready    (l1_i_inv_ready),
    .l1_i_inv_addr     (l1_i_inv_addr),
    .l1_i_inv_way      (l1_i_inv_way),
    .l1_i_inv_tag      (l1_i_inv_tag),
    .l1_d_inv_valid    (l1_d_inv_valid),
    .l1_d_inv_ready    (l1_d_inv_ready),
    .l1_d_inv_addr     (l1_d_inv_addr),
    .l1_d_inv_way      (l1_d_inv_way),
    .l1_d_inv_tag      (l1_d_inv_tag),
    .l1_d_inv_recall   (l1_d_inv_recall),
    .victim_write_i    (victim_write_i),
    .victim_set_i      (victim_set_i),
    .victim_way_i      (victim_way_i),
    .victim_write_d    (victim_write_d),
    .victim_set_d      (victim_set_d),
    .victim_way_d      (victim_way_d),
    .credit_return_i   (credit_return_i),
    .credit_return_d   (credit_return_d),
    .answer_valid      (answer_valid),
    .answer_tag        (answer_tag),
    .answer_dirty      (answer_dirty),
    .sent_valid        (sent_valid),
    .sent_tag          (sent_tag),
    .rcl_head_tag      (rcl_head_tag),
    .rcl_head_id       (rcl_head_id),
    .l2_vic_done_valid (l2_vic_done_valid),
    .l2_vic_done_id    (l2_vic_done_id),
    .l2_vic_done_dirty (l2_vic_done_dirty),
    .done_index        (done_index),
    .busy              (victim_busy)
  );

  // misses, fills and replays
  logic [5:0] tracked_misses;

  stag_replay_tracker #(
    .ENTRIES(REPLAY_ENTRIES)
  ) u_replay_tracker (
    .clk             (clk_tracker),
    .rst_n           (core_rst_n),
    .l1_i_miss_valid (l1_i_miss_valid),
    .l1_i_miss_ready (l1_i_miss_ready),
    .l1_i_miss_addr  (l1_i_miss_addr),
    .l1_i_miss_id    (l1_i_miss_id),
    .l1_d_miss_valid (l1_d_miss_valid),
    .l1_d_miss_ready (l1_d_miss_ready),
    .l1_d_miss_addr  (l1_d_miss_addr),
    .l1_d_miss_id    (l1_d_miss_id),
    .miss_room_i     (miss_room_i),
    .miss_room_d     (miss_room_d),
    .l1_i_fill_valid (l1_i_fill_valid),
    .l1_i_fill_ready (l1_i_fill_ready),
    .l1_i_fill_addr  (l1_i_fill_addr),
    .l1_i_fill_way   (l1_i_fill_way),
    .l1_i_fill_state (l1_i_fill_state),
    .l1_i_fill_id    (l1_i_fill_id),
    .l1_d_fill_valid (l1_d_fill_valid),
    .l1_d_fill_ready (l1_d_fill_ready),
    .l1_d_fill_addr  (l1_d_fill_addr),
    .l1_d_fill_way   (l1_d_fill_way),
    .l1_d_fill_state (l1_d_fill_state),
    .l1_d_fill_id    (l1_d_fill_id),
    .l1_i_fill_cancel(l1_i_fill_cancel),
    .l1_d_fill_cancel(l1_d_fill_cancel),
    .fill_valid_i    (fill_valid_i),
    .fill_addr_i     (fill_addr_i),
    .fill_way_i      (fill_way_i),
    .fill_state_i    (fill_state_i),
    .fill_valid_d    (fill_valid_d),
    .fill_addr_d     (fill_addr_d),
    .fill_way_d      (fill_way_d),
    .fill_state_d    (fill_state_d),
    .victim_open     (victim_open),
    .victim_line     (victim_line),
    .new_victim_valid(new_victim_valid),
    .new_victim_index(new_victim_index),
    .new_victim_line (new_victim_line),
    .done_valid      (l2_vic_done_valid),
    .done_index      (done_index),
    .l2_replay_valid (l2_replay_valid),
    .l2_replay_ready (l2_replay_ready),
    .l2_replay_addr  (l2_replay_addr),
    .l2_replay_side  (l2_replay_side),
    .l2_replay_id    (l2_replay_id),
    .tracked         (tracked_misses),
    .busy            (tracker_busy)
  );

  // recall buffer
  // answers are held off the buffer outside normal operation, so its ready
  // stays low through reset and the sweep
  logic [127:0] recall_pairs;
  logic         recall_corrected;
  logic         recall_uncorrectable;

  stag_recall_buffer u_recall_buffer (
    .clk                 (clk_recall),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .rcl_valid           (l1_d_rcl_valid & port_open),
    .rcl_ready           (l1_d_rcl_ready),
    .rcl_tag             (l1_d_rcl_tag),
    .rcl_dirty           (l1_d_rcl_dirty),
    .rcl_data            (l1_d_rcl_data),
    .rcl_check           (l1_d_rcl_check),
    .answer_valid        (answer_valid),
    .answer_tag          (answer_tag),
    .answer_dirty        (answer_dirty),
    .l2_rcl_valid        (l2_rcl_valid),
    .l2_rcl_ready        (l2_rcl_ready),
    .l2_rcl_id           (l2_rcl_id),
    .l2_rcl_data         (l2_rcl_data),
    .l2_rcl_check        (l2_rcl_check),
    .l2_rcl_uncorrectable(l2_rcl_uncorrectable),
    .head_tag            (rcl_head_tag),
    .head_id             (rcl_head_id),
    .sent_valid          (sent_valid),
    .sent_tag            (sent_tag),
    .corrected_event     (recall_corrected),
    .uncorrectable_event (recall_uncorrectable),
    .check_pairs         (recall_pairs),
    .busy                (recall_busy)
  );

  // error merge
  logic [1:0] error_pair;

  stag_two_rail_tree #(
    .PAIRS(80)
  ) u_error_tree (
    .pairs   ({recall_pairs, tag_pairs_d, tag_pairs_i}),
    .pair_out(error_pair)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      l2_err_rail <= 2'b01;
    end else begin
      l2_err_rail <= error_pair;
    end
  end

  // events for the counters
  // each event is registered before the counter takes it, so the counter's
  // gate can be opened from the event itself
  logic tag_error_seen;
  logic corrected_seen;
  logic uncorrectable_seen;
  logic rail_error_seen;

  assign tag_error_event = result_valid & (|error_i | |error_d);
  assign corrected_event = recall_corrected;
  assign uncorrectable_event = recall_uncorrectable;
  assign rail_error_event = l2_err_rail[1] ~^ l2_err_rail[0];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tag_error_seen <= 1'b0;
      corrected_seen <= 1'b0;
      uncorrectable_seen <= 1'b0;
      rail_error_seen <= 1'b0;
    end else begin
      tag_error_seen <= tag_error_event;
      corrected_seen <= corrected_event;
      uncorrectable_seen <= uncorrectable_event;
      rail_error_seen <= rail_error_event;
    end
  end

  // registers
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  stag_cfg_port u_cfg_port (
    .clk_cfg        (clk_cfg),
    .rst_cfg_n      (cfg_rst_n),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .clk_side_ready (port_open),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .request_pending(request_pending)
  );

  stag_csr u_csr (
    .clk                (clk_csr),
    .rst_n              (core_rst_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .tag_error_event    (tag_error_seen),
    .corrected_event    (corrected_seen),
    .uncorrectable_event(uncorrectable_seen),
    .rail_error_event   (rail_error_seen),
    .open_victims       (open_victims),
    .tracked_misses     (tracked_misses),
    .inject_used        (inject_used_i | inject_used_d),
    .filter_off         (filter_off),
    .inject_parity      (inject_parity)
  );

endmodule
