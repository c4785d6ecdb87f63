package sram_enable_pkg;

  localparam int KIND_TAG = 0;
  localparam int KIND_DATA = 1;
  localparam int KIND_CHECK = 2;

  string names [$];
  int kinds [$];
  longint reads [$];
  longint writes [$];
  longint scan_enables [$];
  int first_tag = -1;

  function automatic int register_macro(string name, int kind);
    names.push_back(name);
    kinds.push_back(kind);
    reads.push_back(0);
    writes.push_back(0);
    scan_enables.push_back(0);
    if (kind == KIND_TAG && first_tag < 0) begin
      first_tag = names.size() - 1;
    end
    return names.size() - 1;
  endfunction

endpackage
