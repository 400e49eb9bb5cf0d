package me_release_pkg;

  // metal revision of the design under test, whose result headers carry the last-in-band flag
  // in bit 18 from revision 1 on
  parameter int METAL_REVISION = 0;
  parameter bit LAST_IN_BAND = METAL_REVISION >= 1;

  // Cases are read below the folder that the simulator runs in. A run from another folder
  // names the copy's case folder in CASE_FOLDER.
`ifdef CASE_FOLDER
  `define ME_QUOTED(text) `"text`"
  parameter string CASES = `ME_QUOTED(`CASE_FOLDER);
`else
  parameter string CASES = "tests/cases/";
`endif

endpackage
