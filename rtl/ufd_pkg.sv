// ============================================================================
// ufd_pkg.sv
// Sizes, codes and record layout of the decoder mesh
// ============================================================================

package ufd_pkg;

  // Sizes
  localparam int ROWS       = 6;
  localparam int MESH_ROWS  = 4 * ROWS;
  localparam int MESH_COLS  = 16;
  localparam int TILE_COLS  = 8;
  localparam int LAYERS     = 24;
  localparam int D_MAX      = 4 * ROWS + 1;
  localparam int REC_W      = 24;
  localparam int LINK_W     = 18;
  localparam int ROOT_W     = 14;
  localparam int ROW_BITS   = TILE_COLS * REC_W;

  // Schedule
  localparam int QUIET_LAG     = 5;
  localparam int EXPAND_CYCLES = 3 * ROWS + 2;
  localparam int MOVE_CYCLES   = 3 * ROWS + 3;
  localparam int DRAIN_CYCLES  = ROWS + 2;
  localparam int BUDGET_MAX    = 18400;
  localparam int DEFER_LAYERS  = 12;

  // Tile commands
  localparam logic [3:0] CMD_NOP    = 4'd0;
  localparam logic [3:0] CMD_CLEAR  = 4'd1;
  localparam logic [3:0] CMD_EXPAND = 4'd2;
  localparam logic [3:0] CMD_LOAD   = 4'd3;
  localparam logic [3:0] CMD_MOVE   = 4'd4;
  localparam logic [3:0] CMD_SWAP   = 4'd5;
  localparam logic [3:0] CMD_GROW   = 4'd6;
  localparam logic [3:0] CMD_ROOT   = 4'd7;
  localparam logic [3:0] CMD_PARITY = 4'd8;
  localparam logic [3:0] CMD_SAMPLE = 4'd9;
  localparam logic [3:0] CMD_COMMIT = 4'd10;
  localparam logic [3:0] CMD_DRAIN  = 4'd11;
  localparam logic [3:0] CMD_ROTATE = 4'd12;

  // Parent codes
  localparam logic [2:0] PAR_NONE = 3'd0;
  localparam logic [2:0] PAR_BND  = 3'd1;
  localparam logic [2:0] PAR_UP   = 3'd2;
  localparam logic [2:0] PAR_DN   = 3'd3;
  localparam logic [2:0] PAR_SN   = 3'd4;
  localparam logic [2:0] PAR_DGN  = 3'd5;
  localparam logic [2:0] PAR_SS   = 3'd6;
  localparam logic [2:0] PAR_DGS  = 3'd7;

  // Record fields
  localparam int REC_ROOT_LSB   = 10;
  localparam int REC_PARENT_LSB = 7;
  localparam int REC_GROW_LSB   = 5;
  localparam int REC_DEFECT     = 4;
  localparam int REC_PAR_UP     = 3;
  localparam int REC_PAR_DN     = 2;
  localparam int REC_PAR_LAT    = 1;
  localparam int REC_ODD        = 0;

  // Ring registers
  localparam logic [7:0]  REG_ID          = 8'h00;
  localparam logic [7:0]  REG_PARAMS      = 8'h01;
  localparam logic [7:0]  REG_DISTANCE    = 8'h02;
  localparam logic [7:0]  REG_BUDGET      = 8'h03;
  localparam logic [7:0]  REG_WINDOWS     = 8'h10;
  localparam logic [7:0]  REG_FLAGGED     = 8'h11;
  localparam logic [7:0]  REG_FRAMING     = 8'h12;
  localparam logic [7:0]  REG_LAST_SWEEPS = 8'h13;
  localparam logic [15:0] ID_VALUE        = 16'h5546;

endpackage
