// the macros and the register port are left as black boxes, so the proof
// takes their outputs as free inputs at every edge

(* blackbox *)
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);
endmodule

(* blackbox *)
module fakeram7_64x256 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [5:0]   addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);
endmodule

(* blackbox *)
module fakeregfile_64x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out
);
endmodule

(* blackbox *)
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
endmodule

// kit cells
(* blackbox *)
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2,
  output logic Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
