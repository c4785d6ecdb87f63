`timescale 1ns/1ps

module reset_xsim_tb;

  localparam realtime CFG_PERIOD = 5.0;
  localparam realtime CFG_OFFSET = 1.85;
  localparam realtime RESET_LENGTH = 20.0;
  localparam int SYNC_STAGES = 2;
  localparam int SWEEP_CYCLES = 256;
  localparam int ANSWER_CYCLES = 60;
  localparam int CFG_ANSWER_CYCLES = 40;
  localparam int REPORT_LIMIT = 3;

  // ports
  logic clk = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic snp_req_valid = 1'b0;
  logic snp_req_ready;
  logic [37:0] snp_req_addr = 38'h12_3456_7890;
  logic [9:0] snp_req_id = 10'h2A5;
  logic snp_rsp_valid;
  logic [9:0] snp_rsp_id;
  logic [1:0] snp_rsp_status;

  logic l1_i_miss_valid = 1'b0;
  logic l1_i_miss_ready;
  logic [37:0] l1_i_miss_addr = '0;
  logic [4:0] l1_i_miss_id = '0;
  logic l1_i_fill_valid = 1'b0;
  logic l1_i_fill_ready;
  logic [37:0] l1_i_fill_addr = '0;
  logic [1:0] l1_i_fill_way = '0;
  logic [1:0] l1_i_fill_state = 2'd1;
  logic [4:0] l1_i_fill_id = '0;
  logic l1_i_fill_cancel;
  logic l1_i_evict_valid = 1'b0;
  logic l1_i_evict_ready;
  logic [7:0] l1_i_evict_set = '0;
  logic [1:0] l1_i_evict_way = '0;
  logic l1_i_inv_valid;
  logic l1_i_inv_ready = 1'b0;
  logic [37:0] l1_i_inv_addr;
  logic [1:0] l1_i_inv_way;
  logic [3:0] l1_i_inv_tag;

  logic l1_d_miss_valid = 1'b0;
  logic l1_d_miss_ready;
  logic [37:0] l1_d_miss_addr = '0;
  logic [4:0] l1_d_miss_id = '0;
  logic l1_d_fill_valid = 1'b0;
  logic l1_d_fill_ready;
  logic [37:0] l1_d_fill_addr = '0;
  logic [1:0] l1_d_fill_way = '0;
  logic [1:0] l1_d_fill_state = 2'd1;
  logic [4:0] l1_d_fill_id = '0;
  logic l1_d_fill_cancel;
  logic l1_d_evict_valid = 1'b0;
  logic l1_d_evict_ready;
  logic [7:0] l1_d_evict_set = '0;
  logic [1:0] l1_d_evict_way = '0;
  logic l1_d_inv_valid;
  logic l1_d_inv_ready = 1'b0;
  logic [37:0] l1_d_inv_addr;
  logic [1:0] l1_d_inv_way;
  logic [3:0] l1_d_inv_tag;
  logic l1_d_inv_recall;
  logic l1_d_rcl_valid = 1'b0;
  logic l1_d_rcl_ready;
  logic [3:0] l1_d_rcl_tag = '0;
  logic l1_d_rcl_dirty = 1'b0;
  logic [511:0] l1_d_rcl_data = '0;
  logic [63:0] l1_d_rcl_check = '0;

  logic l2_vic_valid = 1'b0;
  logic l2_vic_ready;
  logic [37:0] l2_vic_addr = 38'h01_0203_0405;
  logic [5:0] l2_vic_id = 6'h15;
  logic l2_vic_done_valid;
  logic [5:0] l2_vic_done_id;
  logic l2_vic_done_dirty;
  logic l2_rcl_valid;
  logic l2_rcl_ready = 1'b0;
  logic [5:0] l2_rcl_id;
  logic [511:0] l2_rcl_data;
  logic [63:0] l2_rcl_check;
  logic l2_rcl_uncorrectable;
  logic l2_replay_valid;
  logic l2_replay_ready = 1'b0;
  logic [37:0] l2_replay_addr;
  logic l2_replay_side;
  logic [4:0] l2_replay_id;
  logic [1:0] l2_err_rail;

  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = 8'h04;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;

  gully_stag dut (.*);

  // clock gates shut at power-up
  // a gate passes the clock only on a known 1 at its enable, which at that
  // point only the reset path can give. an unknown enable would pass an
  // unknown clock, whose edges clear the unit's flops in simulation though
  // not in silicon. the netlist's gates are listed in clock_gates.svh,
  // written from the netlist, and every stag_clock_gate of the RTL gets
  // reset_xsim_gate_hold below
`ifdef GATE_LEVEL
  initial begin
`include "clock_gates.svh"
  end
`endif

  // clocks; the main clock's period comes from the design file
  realtime clk_period;
  initial begin
    if (!$value$plusargs("clk_period_ns=%f", clk_period) || clk_period <= 0.0) begin
      $fatal(1, "XSIM no +clk_period_ns");
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(CFG_OFFSET);
    forever begin
      clk_cfg = 1'b1;
      #(CFG_PERIOD / 2.0);
      clk_cfg = 1'b0;
      #(CFG_PERIOD / 2.0);
    end
  end

  // resets, both asserted from time 0 for the minimum length
  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    rst_cfg_n = 1'b1;
  end

  // judging windows
  bit core_judged = 1'b0;
  bit cfg_judged = 1'b0;
  realtime core_from;
  realtime cfg_from;

  initial begin
    wait (rst_n === 1'b1);
    repeat (SYNC_STAGES + 1) @(posedge clk);
    core_from = $realtime;
    core_judged = 1'b1;
  end

  initial begin
    wait (rst_cfg_n === 1'b1);
    repeat (SYNC_STAGES + 1) @(posedge clk_cfg);
    cfg_from = $realtime;
    cfg_judged = 1'b1;
  end

  // unknown outputs
  int samples = 0;
  int unknown_total = 0;
  int unknown_count[string];
  int unknown_valid[string];
  realtime unknown_first[string];
  realtime last_unknown = -1.0;

  task automatic judge(input string name, input bit unknown, input bit valid = 1'b0);
    samples++;
    if (unknown) begin
      unknown_total++;
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        unknown_valid[name] = 0;
        unknown_first[name] = $realtime;
      end
      unknown_count[name]++;
      unknown_valid[name] += valid;
      if (unknown_count[name] <= REPORT_LIMIT) begin
        $display("XSIM unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  function automatic bit any_control_unknown();
    return $isunknown({snp_req_ready, snp_rsp_valid,
                       l1_i_miss_ready, l1_i_fill_ready, l1_i_evict_ready, l1_i_fill_cancel, l1_i_inv_valid,
                       l1_d_miss_ready, l1_d_fill_ready, l1_d_evict_ready, l1_d_fill_cancel, l1_d_inv_valid,
                       l1_d_rcl_ready,
                       l2_vic_ready, l2_vic_done_valid, l2_rcl_valid,
                       l2_replay_valid, l2_err_rail, cfg_ack});
  endfunction

  always @(negedge clk) begin
    if (any_control_unknown()) begin
      last_unknown = $realtime;
    end
  end

  always @(negedge clk) begin
    if (core_judged) begin
      judge("snp_req_ready", $isunknown(snp_req_ready));
      judge("snp_rsp_valid", $isunknown(snp_rsp_valid));
      judge("snp_rsp_status", snp_rsp_valid === 1'b1 && $isunknown(snp_rsp_status));
      judge("snp_rsp_id", snp_rsp_valid === 1'b1 && $isunknown(snp_rsp_id));

      judge("l1_i_miss_ready", $isunknown(l1_i_miss_ready));
      judge("l1_i_fill_ready", $isunknown(l1_i_fill_ready));
      judge("l1_i_evict_ready", $isunknown(l1_i_evict_ready));
      judge("l1_i_fill_cancel", $isunknown(l1_i_fill_cancel));
      judge("l1_i_inv_valid", $isunknown(l1_i_inv_valid));
      judge("l1_i_inv_addr", l1_i_inv_valid === 1'b1 && $isunknown(l1_i_inv_addr));
      judge("l1_i_inv_way", l1_i_inv_valid === 1'b1 && $isunknown(l1_i_inv_way));
      judge("l1_i_inv_tag", l1_i_inv_valid === 1'b1 && $isunknown(l1_i_inv_tag));

      judge("l1_d_miss_ready", $isunknown(l1_d_miss_ready));
      judge("l1_d_fill_ready", $isunknown(l1_d_fill_ready));
      judge("l1_d_evict_ready", $isunknown(l1_d_evict_ready));
      judge("l1_d_fill_cancel", $isunknown(l1_d_fill_cancel));
      judge("l1_d_inv_valid", $isunknown(l1_d_inv_valid));
      judge("l1_d_inv_recall", l1_d_inv_valid === 1'b1 && $isunknown(l1_d_inv_recall));
      judge("l1_d_inv_addr", l1_d_inv_valid === 1'b1 && $isunknown(l1_d_inv_addr));
      judge("l1_d_inv_way", l1_d_inv_valid === 1'b1 && $isunknown(l1_d_inv_way));
      judge("l1_d_inv_tag", l1_d_inv_valid === 1'b1 && $isunknown(l1_d_inv_tag));
      judge("l1_d_rcl_ready", $isunknown(l1_d_rcl_ready));

      judge("l2_vic_ready", $isunknown(l2_vic_ready));
      judge("l2_vic_done_valid", $isunknown(l2_vic_done_valid));
      judge("l2_vic_done_dirty", l2_vic_done_valid === 1'b1 && $isunknown(l2_vic_done_dirty));
      judge("l2_vic_done_id", l2_vic_done_valid === 1'b1 && $isunknown(l2_vic_done_id));
      judge("l2_rcl_valid", $isunknown(l2_rcl_valid));
      judge("l2_rcl_uncorrectable", l2_rcl_valid === 1'b1 && $isunknown(l2_rcl_uncorrectable));
      judge("l2_rcl_id", l2_rcl_valid === 1'b1 && $isunknown(l2_rcl_id));
      judge("l2_rcl_data", l2_rcl_valid === 1'b1 && $isunknown(l2_rcl_data));
      judge("l2_rcl_check", l2_rcl_valid === 1'b1 && $isunknown(l2_rcl_check));
      judge("l2_replay_valid", $isunknown(l2_replay_valid));
      judge("l2_replay_side", l2_replay_valid === 1'b1 && $isunknown(l2_replay_side));
      judge("l2_replay_addr", l2_replay_valid === 1'b1 && $isunknown(l2_replay_addr));
      judge("l2_replay_id", l2_replay_valid === 1'b1 && $isunknown(l2_replay_id));
      judge("l2_err_rail", $isunknown(l2_err_rail));
    end
    if (cfg_judged) begin
      judge("cfg_ack", $isunknown(cfg_ack));
      judge("cfg_rdata", cfg_ack === 1'b1 && $isunknown(cfg_rdata));
    end
  end

  // tag macros
  // the arrays are read by hierarchical reference. each instance of
  // fakeram7_256x34 also counts itself through reset_xsim_macro_count, so a
  // macro left off the list below fails the run
  localparam int TAG_MACROS = 8;
  localparam int TAG_SETS = 256;
  localparam int TAG_REPORT_LIMIT = 8;
  localparam logic [1:0] STATE_INVALID = 2'd0;

  typedef logic [33:0] tag_word_t;

  const string tag_macro_names [TAG_MACROS] = '{
    "u_tag_side_i.u_way_0.u_ram", "u_tag_side_i.u_way_1.u_ram",
    "u_tag_side_i.u_way_2.u_ram", "u_tag_side_i.u_way_3.u_ram",
    "u_tag_side_d.u_way_0.u_ram", "u_tag_side_d.u_way_1.u_ram",
    "u_tag_side_d.u_way_2.u_ram", "u_tag_side_d.u_way_3.u_ram"
  };

  tag_word_t tag_words [TAG_MACROS][TAG_SETS];
  int tag_macros_found = 0;
  int tag_known_at_start = 0;
  int tag_checked = 0;
  int tag_wrong = 0;

  function automatic void read_tag_macros();
`ifdef GATE_LEVEL
    tag_words[0] = dut.\u_tag_side_i.u_way_0.u_ram .mem;
    tag_words[1] = dut.\u_tag_side_i.u_way_1.u_ram .mem;
    tag_words[2] = dut.\u_tag_side_i.u_way_2.u_ram .mem;
    tag_words[3] = dut.\u_tag_side_i.u_way_3.u_ram .mem;
    tag_words[4] = dut.\u_tag_side_d.u_way_0.u_ram .mem;
    tag_words[5] = dut.\u_tag_side_d.u_way_1.u_ram .mem;
    tag_words[6] = dut.\u_tag_side_d.u_way_2.u_ram .mem;
    tag_words[7] = dut.\u_tag_side_d.u_way_3.u_ram .mem;
`else
    tag_words[0] = dut.u_tag_side_i.u_way_0.u_ram.mem;
    tag_words[1] = dut.u_tag_side_i.u_way_1.u_ram.mem;
    tag_words[2] = dut.u_tag_side_i.u_way_2.u_ram.mem;
    tag_words[3] = dut.u_tag_side_i.u_way_3.u_ram.mem;
    tag_words[4] = dut.u_tag_side_d.u_way_0.u_ram.mem;
    tag_words[5] = dut.u_tag_side_d.u_way_1.u_ram.mem;
    tag_words[6] = dut.u_tag_side_d.u_way_2.u_ram.mem;
    tag_words[7] = dut.u_tag_side_d.u_way_3.u_ram.mem;
`endif
  endfunction

  // a swept entry is invalid (state I) with tag 0, so its parity bits are 00
  function automatic string tag_fault(tag_word_t word);
    if ($isunknown(word)) begin
      return "unknown bits";
    end
    if (word[31:30] != STATE_INVALID) begin
      return "state not I";
    end
    if (word[32] != ^word[14:0] || word[33] != ^word[31:15]) begin
      return "parity error";
    end
    if (word != '0) begin
      return "tag not 0";
    end
    return "";
  endfunction

  // every entry unknown at time 0, so that the sweep has to write them all
  initial begin
    read_tag_macros();
    foreach (tag_words[macro, set]) begin
      if (tag_words[macro][set] !== 'x) begin
        tag_known_at_start++;
        if (tag_known_at_start <= TAG_REPORT_LIMIT) begin
          $display("XSIM tag entry %s set %0d known at time 0: %h", tag_macro_names[macro], set,
                   tag_words[macro][set]);
        end
      end
    end
    $display("XSIM tag macros unknown at time 0 in %0d of %0d entries",
             TAG_MACROS * TAG_SETS - tag_known_at_start, TAG_MACROS * TAG_SETS);
  end

  task automatic check_tag_macros();
    string fault;
    read_tag_macros();
    foreach (tag_words[macro, set]) begin
      tag_checked++;
      fault = tag_fault(tag_words[macro][set]);
      if (fault != "") begin
        tag_wrong++;
        if (tag_wrong <= TAG_REPORT_LIMIT) begin
          $display("XSIM wrong tag entry %s set %0d: %s, %h", tag_macro_names[macro], set, fault,
                   tag_words[macro][set]);
        end
      end
    end
    $display("XSIM tag macros: %0d instances of fakeram7_256x34, %0d read, ", tag_macros_found, TAG_MACROS,
             "%0d entries checked after the sweep, %0d wrong", tag_checked, tag_wrong);
  endtask

  // transfers after the sweep
  string missing[$];

  task automatic snoop();
    int cycles;
    @(negedge clk);
    snp_req_valid = 1'b1;
    cycles = 0;
    while (snp_req_ready !== 1'b1 && cycles < ANSWER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (snp_req_ready !== 1'b1) begin
      missing.push_back("snoop not accepted");
      snp_req_valid = 1'b0;
      return;
    end
    @(negedge clk);
    snp_req_valid = 1'b0;
    cycles = 0;
    while (snp_rsp_valid !== 1'b1 && cycles < ANSWER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (snp_rsp_valid !== 1'b1) begin
      missing.push_back("no snoop answer");
    end
  endtask

  task automatic victim();
    int cycles;
    @(negedge clk);
    l2_vic_valid = 1'b1;
    cycles = 0;
    while (l2_vic_ready !== 1'b1 && cycles < ANSWER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (l2_vic_ready !== 1'b1) begin
      missing.push_back("victim not accepted");
      l2_vic_valid = 1'b0;
      return;
    end
    @(negedge clk);
    l2_vic_valid = 1'b0;
    cycles = 0;
    while (l2_vic_done_valid !== 1'b1 && cycles < ANSWER_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (l2_vic_done_valid !== 1'b1) begin
      missing.push_back("no victim completion");
    end
  endtask

  task automatic register_read();
    int cycles;
    @(negedge clk_cfg);
    cfg_req = 1'b1;
    cycles = 0;
    while (cfg_ack !== 1'b1 && cycles < CFG_ANSWER_CYCLES) begin
      @(negedge clk_cfg);
      cycles++;
    end
    if (cfg_ack !== 1'b1) begin
      missing.push_back("no register acknowledge");
    end
    cfg_req = 1'b0;
    cycles = 0;
    while (cfg_ack !== 1'b0 && cycles < CFG_ANSWER_CYCLES) begin
      @(negedge clk_cfg);
      cycles++;
    end
  endtask

  // run
  initial begin
    wait (core_judged && cfg_judged);
    repeat (SWEEP_CYCLES + 20) @(posedge clk);
    check_tag_macros();
    fork
      snoop();
      victim();
      register_read();
    join
    repeat (20) @(posedge clk);

    $display("XSIM judged clk outputs from %0.3f ns and cfg_ack from %0.3f ns to %0.3f ns, %0d samples",
             core_from, cfg_from, $realtime, samples);
    if (last_unknown < 0.0) begin
      $display("XSIM control outputs known from the first sample");
    end else begin
      $display("XSIM control outputs last unknown at %0.3f ns", last_unknown);
    end
    foreach (unknown_count[name]) begin
      $display("XSIM signal %s unknown in %0d samples from %0.3f ns, %0d of them with its valid high",
               name, unknown_count[name], unknown_first[name], unknown_valid[name]);
    end
    foreach (missing[index]) begin
      $display("XSIM missing %s", missing[index]);
    end
    if (unknown_total == 0 && missing.size() == 0 && tag_known_at_start == 0 && tag_wrong == 0
        && tag_macros_found == TAG_MACROS) begin
      $display("XSIM PASS");
    end else begin
      $error("XSIM FAIL: %0d unknown samples, %0d transfers missing, ", unknown_total, missing.size(),
             "%0d tag entries known at time 0, %0d wrong after the sweep, ", tag_known_at_start, tag_wrong,
             "%0d instances of fakeram7_256x34", tag_macros_found);
    end
    $finish;
  end

endmodule

module reset_xsim_macro_count;
  initial begin
    reset_xsim_tb.tag_macros_found++;
  end
endmodule

bind fakeram7_256x34 reset_xsim_macro_count macro_count ();

`ifndef GATE_LEVEL
module reset_xsim_gate_hold;
  initial begin
    $display("XSIM clock gate %m");
    if ($test$plusargs("gates_closed")) begin
      force u_icg.int_fwire_test = u_icg.ENA === 1'b1;
      $display("XSIM clock gate %m closed at power-up");
    end
  end
endmodule

bind stag_clock_gate reset_xsim_gate_hold gate_hold ();
`endif
