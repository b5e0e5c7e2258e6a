package fdp_pkg;

  // lane count: 24, 32 or 40
  localparam int LANES = 32;

  localparam int POSITIONS = LANES / 8;
  localparam int DRAIN_LANES = 4;

  localparam int QUEUE_DEPTH = 8;
  localparam int KEPT_DEPTH = 128;

endpackage
