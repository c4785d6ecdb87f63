module stag_csr (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic        tag_error_event,
  input  logic        corrected_event,
  input  logic        uncorrectable_event,
  input  logic        rail_error_event,
  input  logic [4:0]  open_victims,
  input  logic [5:0]  tracked_misses,
  input  logic [1:0]  inject_used,
  output logic        filter_off,
  output logic [1:0]  inject_parity
);

  localparam logic [5:0] ADDR_CTRL              = 6'h00;
  localparam logic [5:0] ADDR_STATUS            = 6'h01;
  localparam logic [5:0] ADDR_TAG_ERRORS        = 6'h02;
  localparam logic [5:0] ADDR_ECC_CORRECTED     = 6'h03;
  localparam logic [5:0] ADDR_ECC_UNCORRECTABLE = 6'h04;
  localparam logic [5:0] ADDR_RAIL_ERRORS       = 6'h05;
  localparam logic [5:0] ADDR_INJECT            = 6'h06;

  logic [5:0]  word;
  logic        write;
  logic [15:0] tag_errors;
  logic [15:0] ecc_corrected;
  logic [15:0] ecc_uncorrectable;
  logic [15:0] rail_errors;
  logic        unused_bits;

  // a write sets the counter and an event of the same cycle is added to it
  function automatic logic [15:0] count_next(
    input logic [15:0] value,
    input logic        load,
    input logic [15:0] load_value,
    input logic        count_event
  );
    logic [15:0] base;
    base = load ? load_value : value;
    return (base == 16'hffff) ? base : base + {15'd0, count_event};
  endfunction

  // byte offset and upper write bits are ignored
  assign unused_bits = ^{access_addr[1:0], access_wdata[31:16]};

  assign word = access_addr[7:2];
  assign write = access_valid & access_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filter_off <= 1'b0;
      inject_parity <= 2'b00;
      tag_errors <= 16'd0;
      ecc_corrected <= 16'd0;
      ecc_uncorrectable <= 16'd0;
      rail_errors <= 16'd0;
    end else begin
      if (write && word == ADDR_CTRL) begin
        filter_off <= access_wdata[0];
      end

      // a write in the cycle of a use stands, because it asks for the next fill
      if (write && word == ADDR_INJECT) begin
        inject_parity <= access_wdata[1:0];
      end else begin
        inject_parity <= inject_parity & ~inject_used;
      end

      tag_errors <= count_next(tag_errors, write && word == ADDR_TAG_ERRORS, access_wdata[15:0], tag_error_event);
      ecc_corrected <= count_next(ecc_corrected, write && word == ADDR_ECC_CORRECTED, access_wdata[15:0], corrected_event);
      ecc_uncorrectable <= count_next(ecc_uncorrectable, write && word == ADDR_ECC_UNCORRECTABLE, access_wdata[15:0], uncorrectable_event);
      rail_errors <= count_next(rail_errors, write && word == ADDR_RAIL_ERRORS, access_wdata[15:0], rail_error_event);
    end
  end

  // read
  always_comb begin
    case (word)
      ADDR_CTRL:              access_rdata = {31'd0, filter_off};
      ADDR_STATUS:            access_rdata = {10'd0, tracked_misses, 11'd0, open_victims};
      ADDR_TAG_ERRORS:        access_rdata = {16'd0, tag_errors};
      ADDR_ECC_CORRECTED:     access_rdata = {16'd0, ecc_corrected};
      ADDR_ECC_UNCORRECTABLE: access_rdata = {16'd0, ecc_uncorrectable};
      ADDR_RAIL_ERRORS:       access_rdata = {16'd0, rail_errors};
      ADDR_INJECT:            access_rdata = {30'd0, inject_parity};
      default:                access_rdata = 32'd0;
    endcase
  end

endmodule
