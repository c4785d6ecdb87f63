module stag_recall_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rcl_valid,
  output logic         rcl_ready,
  input  logic [3:0]   rcl_tag,
  input  logic         rcl_dirty,
  input  logic [511:0] rcl_data,
  input  logic [63:0]  rcl_check,
  output logic         answer_valid,
  output logic [3:0]   answer_tag,
  output logic         answer_dirty,
  output logic         l2_rcl_valid,
  input  logic         l2_rcl_ready,
  output logic [5:0]   l2_rcl_id,
  output logic [511:0] l2_rcl_data,
  output logic [63:0]  l2_rcl_check,
  output logic         l2_rcl_uncorrectable,
  output logic [3:0]   head_tag,
  input  logic [5:0]   head_id,
  output logic         sent_valid,
  output logic [3:0]   sent_tag,
  output logic         corrected_event,
  output logic         uncorrectable_event,
  output logic [127:0] check_pairs,
  output logic         busy
);

  localparam logic [6:0] SLOTS = 7'd64;

  logic         stage1_valid;
  logic         stage1_dirty;
  logic [3:0]   stage1_tag;
  logic [511:0] stage1_data;
  logic [63:0]  stage1_check;

  logic [511:0] corrected_data;
  logic [63:0]  recomputed_check;
  logic [63:0]  line_check;
  logic [7:0]   word_single;
  logic [7:0]   word_double;
  logic [127:0] word_pairs;
  logic         line_corrected;
  logic         line_uncorrectable;

  logic         stage2_valid;
  logic [3:0]   stage2_tag;
  logic         stage2_uncorrectable;
  logic [511:0] stage2_data;
  logic [63:0]  stage2_check;

  logic         write_phase;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;
  logic [6:0]   stored;
  logic [3:0]   slot_tag [64];
  logic         slot_uncorrectable [64];

  logic         write_grant;
  logic         read_grant;
  logic         stage1_load;
  logic         stage1_move;
  logic         stage1_leave;
  logic         stage1_valid_next;
  logic         stage1_dirty_next;
  logic         stage2_valid_next;
  logic [6:0]   stored_next;
  logic         ready_next;

  logic         read_done;
  logic         read_uncorrectable;
  logic [3:0]   out_tag;
  logic [511:0] read_data;
  logic [63:0]  read_check;

  logic         skid_valid;
  logic         skid_uncorrectable;
  logic [3:0]   skid_tag;
  logic [5:0]   skid_id;
  logic [511:0] skid_data;
  logic [63:0]  skid_check;
  logic         out_load;
  logic         skid_load;

  // slot schedule
  // the single-port data macros take writes and reads on alternate edges,
  // which passes one line every two cycles each way. a read waits only for
  // room in the skid register, so l2_rcl_ready stays off the macro enables
  assign write_grant = stage2_valid & write_phase & (stored != SLOTS);
  assign read_grant = ~write_phase & (stored != 7'd0) & ~(skid_valid & l2_rcl_valid);

  assign stage1_load = rcl_valid & rcl_ready;
  assign stage1_move = stage1_valid & stage1_dirty & (~stage2_valid | write_grant);
  assign stage1_leave = stage1_valid & (~stage1_dirty | stage1_move);

  // input ready
  // ready rises only for a waiting answer and only when stage 1 is sure to be
  // free at the next edge. an idle buffer keeps ready low and its clock can stop
  assign stage1_valid_next = stage1_load | (stage1_valid & ~stage1_leave);
  assign stage1_dirty_next = rcl_ready ? rcl_dirty : stage1_dirty;
  assign stage2_valid_next = stage1_move | (stage2_valid & ~write_grant);
  assign stored_next = stored + {6'd0, write_grant} - {6'd0, read_grant};
  assign ready_next = rcl_valid
                    & (~stage1_valid_next | ~stage1_dirty_next | ~stage2_valid_next
                       | (~write_phase & (stored_next != SLOTS)));

  // a ready that is high at the first edge of a reset can still take an
  // answer there, and the answer is lost with the rest of the state. ready
  // counts as busy, so the gate passes that edge and the reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcl_ready <= 1'b0;
    end else begin
      rcl_ready <= ready_next;
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      answer_valid <= 1'b0;
    end else begin
      stage1_valid <= stage1_valid_next;
      answer_valid <= stage1_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rcl_ready) begin
      stage1_dirty <= rcl_dirty;
      stage1_tag <= rcl_tag;
      stage1_data <= rcl_data;
      stage1_check <= rcl_check;
    end
  end

  assign answer_tag = stage1_tag;
  assign answer_dirty = stage1_dirty;

  // check and correct
  for (genvar w = 0; w < 8; w++) begin : g_word
    stag_secded_check u_check (
      .data_in     (stage1_data[64*w +: 64]),
      .check_in    (stage1_check[8*w +: 8]),
      .data_out    (corrected_data[64*w +: 64]),
      .check_out   (recomputed_check[8*w +: 8]),
      .single_error(word_single[w]),
      .double_error(word_double[w]),
      .check_pairs (word_pairs[16*w +: 16])
    );

    assign line_check[8*w +: 8] = word_double[w] ? stage1_check[8*w +: 8] : recomputed_check[8*w +: 8];
  end

  assign line_uncorrectable = |word_double;
  assign line_corrected = |word_single & ~line_uncorrectable;

  // error reports, once for each dirty answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_event <= 1'b0;
      uncorrectable_event <= 1'b0;
      check_pairs <= {64{2'b01}};
    end else begin
      corrected_event <= answer_valid & stage1_dirty & line_corrected;
      uncorrectable_event <= answer_valid & stage1_dirty & line_uncorrectable;
      if (answer_valid && stage1_dirty) begin
        check_pairs <= word_pairs;
      end
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage2_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_move) begin
      stage2_tag <= stage1_tag;
      stage2_uncorrectable <= line_uncorrectable;
      stage2_data <= corrected_data;
      stage2_check <= line_check;
    end
  end

  // line store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      stored <= 7'd0;
      read_done <= 1'b0;
    end else begin
      write_phase <= ~write_phase;
      write_pointer <= write_pointer + {5'd0, write_grant};
      read_pointer <= read_pointer + {5'd0, read_grant};
      stored <= stored_next;
      read_done <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (write_grant) begin
      slot_tag[write_pointer] <= stage2_tag;
      slot_uncorrectable[write_pointer] <= stage2_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      head_tag <= slot_tag[read_pointer];
      read_uncorrectable <= slot_uncorrectable[read_pointer];
    end
  end

  stag_sram_data u_data_low (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (write_grant | read_grant),
    .write  (write_grant),
    .addr   (write_phase ? write_pointer : read_pointer),
    .wdata  (stage2_data[255:0]),
    .rdata  (read_data[255:0])
  );

  stag_sram_data u_data_high (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (write_grant | read_grant),
    .write  (write_grant),
    .addr   (write_phase ? write_pointer : read_pointer),
    .wdata  (stage2_data[511:256]),
    .rdata  (read_data[511:256])
  );

  stag_sram_check u_check_bits (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_enable(write_grant),
    .write_addr  (write_pointer),
    .wdata       (stage2_check),
    .read_enable (read_grant),
    .read_addr   (read_pointer),
    .rdata       (read_check)
  );

  // drain to L2
  // the macro output is taken the cycle after the read, by the output
  // register when it is empty and by the skid register otherwise. the
  // output register refills only once empty, which still passes one line
  // every two cycles while L2 takes each line at once
  assign out_load = ~l2_rcl_valid & (skid_valid | read_done);
  assign skid_load = read_done & (l2_rcl_valid | skid_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l2_rcl_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      l2_rcl_valid <= out_load | (l2_rcl_valid & ~l2_rcl_ready);
      skid_valid <= skid_load | (skid_valid & l2_rcl_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= read_data;
      skid_check <= read_check;
      skid_id <= head_id;
      skid_uncorrectable <= read_uncorrectable;
      skid_tag <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        l2_rcl_data <= skid_data;
        l2_rcl_check <= skid_check;
        l2_rcl_id <= skid_id;
        l2_rcl_uncorrectable <= skid_uncorrectable;
        out_tag <= skid_tag;
      end else begin
        l2_rcl_data <= read_data;
        l2_rcl_check <= read_check;
        l2_rcl_id <= head_id;
        l2_rcl_uncorrectable <= read_uncorrectable;
        out_tag <= head_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
    end else begin
      sent_valid <= l2_rcl_valid & l2_rcl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (l2_rcl_valid && l2_rcl_ready) begin
      sent_tag <= out_tag;
    end
  end

  // a waiting answer keeps the clock running, because ready may rise at the
  // next edge and the unit gate opens a cycle after its enable
  assign busy = rcl_valid
              | rcl_ready
              | stage1_valid
              | stage2_valid
              | (stored != 7'd0)
              | read_done
              | skid_valid
              | l2_rcl_valid
              | answer_valid
              | sent_valid
              | corrected_event
              | uncorrectable_event;

endmodule
