// ============================================================================
// config_regs.sv
// Shadow and active configuration registers
// ============================================================================

module config_regs
  import clew_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [1:0]  address,
  input  logic [11:0] value,
  input  logic        load,
  output config_t     cfg
);

  // ------------------------------------------------------------------------
  // Reset values
  // ------------------------------------------------------------------------
  localparam logic [1:0]  PHASE_RESET         = 2'd0;
  localparam logic [11:0] WIDTH_RESET         = 12'd1920;
  localparam logic [11:0] DIR_THRESHOLD_RESET = 12'd64;
  localparam logic [11:0] FC_THRESHOLD_RESET  = 12'd32;

  localparam logic [1:0] ADDRESS_PHASE         = 2'd0;
  localparam logic [1:0] ADDRESS_WIDTH         = 2'd1;
  localparam logic [1:0] ADDRESS_DIR_THRESHOLD = 2'd2;
  localparam logic [1:0] ADDRESS_FC_THRESHOLD  = 2'd3;

  config_t shadow;

  // ------------------------------------------------------------------------
  // Shadow set, written by configuration words
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shadow.phase         <= PHASE_RESET;
      shadow.width         <= WIDTH_RESET;
      shadow.dir_threshold <= DIR_THRESHOLD_RESET;
      shadow.fc_threshold  <= FC_THRESHOLD_RESET;
    end else if (write) begin
      case (address)
        ADDRESS_PHASE:         shadow.phase         <= value[1:0];
        ADDRESS_WIDTH:         shadow.width         <= value;
        ADDRESS_DIR_THRESHOLD: shadow.dir_threshold <= value;
        ADDRESS_FC_THRESHOLD:  shadow.fc_threshold  <= value;
        default:               shadow               <= shadow;
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Active set, copied at frame start
  // ------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg.phase         <= PHASE_RESET;
      cfg.width         <= WIDTH_RESET;
      cfg.dir_threshold <= DIR_THRESHOLD_RESET;
      cfg.fc_threshold  <= FC_THRESHOLD_RESET;
    end else if (load) begin
      cfg <= shadow;
    end
  end

endmodule
