// Lane count of both levels

// The top instantiates its hardened tiles with no parameter override, so the
// tiles and the top take LANES from here, and a top whose own LANES differs
// stops at elaboration. CFO_LANES (6 to 8) builds both levels at another count.
package cfo_config;
`ifdef CFO_LANES
  localparam int LANES = `CFO_LANES;
`else
  localparam int LANES = 8;
`endif
endpackage
