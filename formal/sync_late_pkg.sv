package mec_tb_pkg;

  // the synchronizers' late-change model asks this for each change, and the
  // proof script turns the undefined answer into a free choice at every call
  function automatic logic sync_late();
    return 1'bx;
  endfunction

endpackage
