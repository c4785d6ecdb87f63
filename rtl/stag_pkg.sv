package stag_pkg;

  localparam int WAYS = 4;
  localparam int VICTIMS = 16;

  // write pool of one side
  localparam int FILL_SLOTS = 6;
  localparam int VICTIM_SLOTS = 2;
  localparam int POOL_SLOTS = FILL_SLOTS + VICTIM_SLOTS;

  localparam logic [1:0] STATE_I = 2'd0;

  localparam logic [1:0] STATUS_MISS = 2'd0;
  localparam logic [1:0] STATUS_HIT = 2'd1;
  localparam logic [1:0] STATUS_DIRTY = 2'd2;

endpackage
