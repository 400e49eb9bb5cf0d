package me_release_pkg;

  // release 1.3's base, metal revision 0, already reports the last-in-band flag in header bit 18
  parameter int METAL_REVISION = 0;
  parameter bit LAST_IN_BAND = 1'b1;

  // Cases are read below the folder that the simulator runs in. A run from another folder
  // names the copy's case folder in CASE_FOLDER.
`ifdef CASE_FOLDER
  `define ME_QUOTED(text) `"text`"
  parameter string CASES = `ME_QUOTED(`CASE_FOLDER);
`else
  parameter string CASES = "tests/cases/";
`endif

endpackage
