// Engine sizing shared by the top and the hardened engine
package vamos_pkg;

  // MAC lanes per engine, chosen after the first synthesis
  localparam int LANES = 7;

endpackage
