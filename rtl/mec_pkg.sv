package mec_pkg;

  // taps per phase, chosen by trial synthesis; the tile takes it from here
  // because a hardened block is instantiated without parameter overrides
  parameter int TAPS = 4;

endpackage
