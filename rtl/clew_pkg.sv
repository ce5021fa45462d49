// ============================================================================
// clew_pkg.sv
// Shared types and stage counts of Clew-DMS
// ============================================================================

package clew_pkg;

  // Stage counts, in advances from unit input to unit output
  localparam int LAT_LINE_BUFFER    = 3;
  localparam int LAT_WINDOW         = 2;
  localparam int LAT_GRADIENT       = 2;
  localparam int LAT_DIRECTION      = 2;
  localparam int LAT_GREEN_ESTIMATE = 4;
  localparam int LAT_PLANE_BUFFER   = 3;
  localparam int LAT_VERTICAL_PASS  = 2;
  localparam int LAT_REFINE_PASS    = 3;
  localparam int LAT_FALSE_COLOR    = 3;

  // Decision codes
  localparam logic [1:0] DIR_BLEND = 2'd0;
  localparam logic [1:0] DIR_H     = 2'd1;
  localparam logic [1:0] DIR_V     = 2'd2;

  // Active configuration, static while a frame is in flight
  typedef struct packed {
    logic [1:0]  phase;
    logic [11:0] width;
    logic [11:0] dir_threshold;
    logic [11:0] fc_threshold;
  } config_t;

  // Position of a beat, carried with its data through every unit
  typedef struct packed {
    logic [9:0] col;
    logic       first_col;
    logic       last_col;
    logic [1:0] row;
    logic [1:0] flush;
    logic       prime;
    logic       row2;
    logic       row3;
  } tag_t;

  // Column slice of the raw window: five rows by two pixels
  typedef struct packed {
    logic [4:0][1:0][11:0] pixel;
    logic [1:0][1:0]       above_dir;
  } raw_slice_t;

  // Plane values of one pixel
  typedef struct packed {
    logic [11:0] green;
    logic [1:0]  dir;
    logic [12:0] known;
  } plane_t;

  // Plane rows r-1, r and r+1 of one pixel, for the vertical pass
  typedef struct packed {
    logic [2:0][11:0] green;
    logic [2:0][12:0] known;
    logic [1:0]       dir;
  } plane_column_t;

  // Color differences of one pixel
  typedef struct packed {
    logic [11:0] green;
    logic [1:0]  dir;
    logic [12:0] diff_red;
    logic [12:0] diff_blue;
    logic        known_red;
    logic        known_blue;
  } diff_t;

  // RGB output pixel
  typedef struct packed {
    logic [11:0] red;
    logic [11:0] green;
    logic [11:0] blue;
  } rgb_t;

endpackage
