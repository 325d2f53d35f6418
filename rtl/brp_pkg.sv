// Lambent-BRP definitions
package brp_pkg;

  localparam int NCH_BUILD = 3;
  localparam int TAPS = 16;
  localparam int SLOTS = 64;
  localparam int RANKS = 8;

  typedef enum logic [1:0] {
    SWEEP_SLS   = 2'd0,
    SWEEP_RX    = 2'd1,
    SWEEP_TX    = 2'd2,
    SWEEP_ABORT = 2'd3
  } sweep_type_e;

  typedef enum logic [2:0] {
    STATE_IDLE    = 3'd0,
    STATE_WAIT    = 3'd1,
    STATE_MEASURE = 3'd2,
    STATE_SETTLE  = 3'd3,
    STATE_REPORT  = 3'd4
  } sweep_state_e;

  // committed configuration
  typedef struct packed {
    logic       load_centres;
    logic [5:0] tx_centre;
    logic [5:0] rx_centre;
    logic [5:0] sls_base;
    logic [2:0] shift;
    logic [5:0] window_start;
  } config_t;

  // load_centres, tx_centre, rx_centre, sls_base, shift, window_start
  localparam config_t CONFIG_DEFAULT = {1'b0, 6'd0, 6'd0, 6'd0, 3'd6, 6'd0};

  // one ranked slot
  typedef struct packed {
    logic        valid;
    logic [5:0]  slot;
    logic [3:0]  peak;
    logic [23:0] metric;
  } rank_entry_t;

  // nb(0) = 0, nb(2i-1) = +i, nb(2i) = -i, modulo 64
  function automatic logic [5:0] neighbour_offset(input logic [5:0] slot);
    logic [6:0] half_up;
    half_up = ({1'b0, slot} + 7'd1) >> 1;
    if (slot[0])
      return half_up[5:0];
    else
      return 6'd0 - (slot >> 1);
  endfunction

  function automatic logic [5:0] pair_rx_id(input logic [1:0] sweep_type,
                                            input logic [5:0] sls_base,
                                            input logic [5:0] rx_centre,
                                            input logic [5:0] slot);
    case (sweep_type)
      SWEEP_SLS: return sls_base + slot;
      SWEEP_RX:  return rx_centre + neighbour_offset(slot);
      default:   return rx_centre;
    endcase
  endfunction

  function automatic logic [5:0] pair_tx_id(input logic [1:0] sweep_type,
                                            input logic [5:0] tx_centre,
                                            input logic [5:0] slot);
    if (sweep_type == SWEEP_TX)
      return tx_centre + neighbour_offset(slot);
    else
      return tx_centre;
  endfunction

endpackage
