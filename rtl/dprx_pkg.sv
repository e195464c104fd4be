// Link constants shared by the units

package dprx_pkg;

  localparam int NUM_LANES = 4;

  // Sync headers as {h3, h2, h1, h0}
  localparam logic [3:0] SYNC_DATA = 4'b0101;
  localparam logic [3:0] SYNC_CTRL = 4'b1010;

  // Scrambler seeds, lane 0 in the low bits
  localparam logic [23*NUM_LANES-1:0] LANE_SEED = {
    23'h18C0DB,
    23'h1EC760,
    23'h0607BB,
    23'h1DBFBC
  };

endpackage
