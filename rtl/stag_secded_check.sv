module stag_secded_check (
  input  logic [63:0] data_in,
  input  logic [7:0]  check_in,
  output logic [63:0] data_out,
  output logic [7:0]  check_out,
  output logic        single_error,
  output logic        double_error,
  output logic [15:0] check_pairs
);

  // rows of the parity check matrix: bit j of ROW_i is bit i of column h(j)
  localparam logic [63:0] ROW_0 = 64'hdf04_2258_44b1_2cb7;
  localparam logic [63:0] ROW_1 = 64'hef08_44a8_8952_555b;
  localparam logic [63:0] ROW_2 = 64'hf710_8931_1264_9a6d;
  localparam logic [63:0] ROW_3 = 64'h7b21_11c2_2388_e38e;
  localparam logic [63:0] ROW_4 = 64'hbd42_1e04_3c0f_03f0;
  localparam logic [63:0] ROW_5 = 64'h3e83_e007_c00f_fc00;
  localparam logic [63:0] ROW_6 = 64'hc0fc_0007_fff0_0000;
  localparam logic [63:0] ROW_7 = 64'h00ff_fff8_0000_0000;

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        data_error;
  logic        check_error;

  // encode
  assign recomputed[0] = ^(data_in & ROW_0);
  assign recomputed[1] = ^(data_in & ROW_1);
  assign recomputed[2] = ^(data_in & ROW_2);
  assign recomputed[3] = ^(data_in & ROW_3);
  assign recomputed[4] = ^(data_in & ROW_4);
  assign recomputed[5] = ^(data_in & ROW_5);
  assign recomputed[6] = ^(data_in & ROW_6);
  assign recomputed[7] = ^(data_in & ROW_7);

  assign syndrome = recomputed ^ check_in;

  // decode: bit j is set when the syndrome equals h(j)
  assign flip = (syndrome[0] ? ROW_0 : ~ROW_0)
              & (syndrome[1] ? ROW_1 : ~ROW_1)
              & (syndrome[2] ? ROW_2 : ~ROW_2)
              & (syndrome[3] ? ROW_3 : ~ROW_3)
              & (syndrome[4] ? ROW_4 : ~ROW_4)
              & (syndrome[5] ? ROW_5 : ~ROW_5)
              & (syndrome[6] ? ROW_6 : ~ROW_6)
              & (syndrome[7] ? ROW_7 : ~ROW_7);

  assign data_error = |flip;
  assign check_error = (syndrome != 8'd0) && ((syndrome & (syndrome - 8'd1)) == 8'd0);

  assign single_error = data_error | check_error;
  assign double_error = (syndrome != 8'd0) & ~single_error;

  assign data_out = data_in ^ flip;

  // after a data bit is corrected its check bits are the received ones, which
  // saves a second encoder
  assign check_out = data_error ? check_in : recomputed;

  // pair i is 01 or 10 while syndrome bit i is 0
  assign check_pairs[1:0]   = {recomputed[0], ~check_in[0]};
  assign check_pairs[3:2]   = {recomputed[1], ~check_in[1]};
  assign check_pairs[5:4]   = {recomputed[2], ~check_in[2]};
  assign check_pairs[7:6]   = {recomputed[3], ~check_in[3]};
  assign check_pairs[9:8]   = {recomputed[4], ~check_in[4]};
  assign check_pairs[11:10] = {recomputed[5], ~check_in[5]};
  assign check_pairs[13:12] = {recomputed[6], ~check_in[6]};
  assign check_pairs[15:14] = {recomputed[7], ~check_in[7]};

endmodule
