// decoded register selects of the register block, kept as named nets so that
// a metal-only change can tap a select instead of building a compare from
// spare cells; nothing reads them, and the function is that of the rtl
module stag_csr_selects (
  input logic [5:0] word
);

  (* keep *) logic sel_ctrl;
  (* keep *) logic sel_status;
  (* keep *) logic sel_tag_errors;
  (* keep *) logic sel_ecc_corrected;
  (* keep *) logic sel_ecc_uncorrectable;
  (* keep *) logic sel_rail_errors;
  (* keep *) logic sel_inject;
  (* keep *) logic sel_tag_err_line;

  assign sel_ctrl = word == 6'h00;
  assign sel_status = word == 6'h01;
  assign sel_tag_errors = word == 6'h02;
  assign sel_ecc_corrected = word == 6'h03;
  assign sel_ecc_uncorrectable = word == 6'h04;
  assign sel_rail_errors = word == 6'h05;
  assign sel_inject = word == 6'h06;
  assign sel_tag_err_line = word == 6'h07;

endmodule

bind stag_csr stag_csr_selects u_selects (.word(word));
