// ============================================================================
// replay_window.sv : replay-window store and in-order release reads
// ============================================================================

module replay_window
  import kamenz_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic [1:0]    cfg_width,

  input  logic          store_beat,
  input  logic [1:0]    beat_link,
  input  logic          beat_last,
  input  logic [4:0]    beat_entry,
  input  logic [1023:0] beat_data,

  input  logic [3:0]    release_request,
  input  logic [19:0]   release_entry,

  output logic [7:0]    read_active,
  output logic [15:0]   read_link,
  output logic [7:0]    read_last,
  output logic [1023:0] read_data
);

  localparam int PAIRS = WINDOW_MACROS / 2;

  // Row of an entry's beat
  function automatic logic [5:0] window_row(
    input logic [1:0] width,
    input logic [1:0] link,
    input logic [4:0] entry,
    input logic       beat
  );
    case (width)
      WIDTH_X16: window_row = {entry[4:0], beat};
      WIDTH_X8:  window_row = {link[0], entry[3:0], beat};
      default:   window_row = {link, entry[2:0], beat};
    endcase
  endfunction

  // Own copy of the static width beside the macro address logic
  logic [1:0] link_width;

  always_ff @(posedge clk) begin
    link_width <= cfg_width;
  end

  // Number of links less one, also the last read group
  logic [1:0] last_group;

  always_comb begin
    case (link_width)
      WIDTH_X16: last_group = 2'd0;
      WIDTH_X8:  last_group = 2'd1;
      default:   last_group = 2'd3;
    endcase
  end

  // ==========================================================================
  // Window write
  // ==========================================================================

  logic [5:0]               write_row;
  logic [WINDOW_MACROS-1:0] write_enable;

  assign write_row = window_row(link_width, beat_link, beat_entry, beat_last);

  // Beat 1 bytes 240 to 255 hold the credit return, CRC and FEC, which no
  // release reads, so macros 14 and 15 stay idle on beat 1 writes.
  assign write_enable[WINDOW_MACROS-3:0]             = {(WINDOW_MACROS-2){store_beat}};
  assign write_enable[WINDOW_MACROS-1:WINDOW_MACROS-2] = {2{store_beat & ~beat_last}};

  // ==========================================================================
  // Release scheduling
  // ==========================================================================

  logic [1:0]       phase;
  logic [3:0]       reading;
  logic [3:0]       read_beat;
  logic [3:0][4:0]  read_entry;
  logic [3:0]       pending;
  logic [3:0][4:0]  pending_entry;

  logic [3:0][1:0]  link_group;
  logic [3:0][1:0]  next_group;
  logic [3:0]       beat_done;
  logic [3:0]       finishing;
  logic [3:0]       request;
  logic [3:0][4:0]  request_entry;
  logic [3:0]       start;

  // Link l reads group (phase + l) of the slot positions, so the links
  // always touch disjoint macro pairs. A release starts only at group 0 so
  // that slots reach the classifier in flit order.
  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      link_group[link]    = (phase + 2'(link)) & last_group;
      next_group[link]    = (phase + 2'(link) + 2'd1) & last_group;
      beat_done[link]     = reading[link] & (link_group[link] == last_group) & ~read_beat[link];
      finishing[link]     = reading[link] & (link_group[link] == last_group) & read_beat[link];
      request[link]       = pending[link] | release_request[link];
      request_entry[link] = pending[link] ? pending_entry[link] : release_entry[5*link +: 5];
      start[link]         = request[link] & (~reading[link] | finishing[link]) & (next_group[link] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase     <= '0;
      reading   <= '0;
      read_beat <= '0;
      pending   <= '0;
    end else begin
      phase <= phase + 2'd1;
      for (int link = 0; link < LINKS; link++) begin
        reading[link] <= start[link] | (reading[link] & ~finishing[link]);
        if (start[link]) begin
          read_beat[link] <= 1'b0;
        end else if (beat_done[link]) begin
          read_beat[link] <= 1'b1;
        end
        pending[link] <= (pending[link] & ~start[link]) | (release_request[link] & (pending[link] | ~start[link]));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int link = 0; link < LINKS; link++) begin
      if (start[link]) begin
        read_entry[link] <= request_entry[link];
      end
      if (release_request[link]) begin
        pending_entry[link] <= release_entry[5*link +: 5];
      end
    end
  end

  // At most one release waits per link, because releases come at least one
  // flit time apart
  always @(posedge clk) begin
    if (rst_n) begin
      for (int link = 0; link < LINKS; link++) begin
        assert (!(pending[link] & ~start[link] & release_request[link]));
      end
    end
  end

  // ==========================================================================
  // Release reads, one row address per macro pair
  // ==========================================================================

  logic [PAIRS-1:0]      pair_active;
  logic [PAIRS-1:0]      pair_read;
  logic [PAIRS-1:0]      pair_last;
  logic [PAIRS-1:0][1:0] pair_link;
  logic [PAIRS-1:0][5:0] pair_row;
  logic [1:0]            pair_group;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      case (link_width)
        WIDTH_X16: pair_group = 2'd0;
        WIDTH_X8:  pair_group = 2'(pair / 4);
        default:   pair_group = 2'(pair / 2);
      endcase
      pair_link[pair]   = (pair_group - phase) & last_group;
      pair_active[pair] = reading[pair_link[pair]];
      pair_last[pair]   = read_beat[pair_link[pair]];
      pair_row[pair]    = window_row(link_width, pair_link[pair], read_entry[pair_link[pair]], read_beat[pair_link[pair]]);
      pair_read[pair]   = pair_active[pair] & ~(pair_last[pair] & (pair == PAIRS - 1));
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1023:0] macro_data;

  for (genvar macro = 0; macro < WINDOW_MACROS; macro++) begin : g_macro
    window_ram u_window_ram (
      .clk          (clk),
      .write_enable (write_enable[macro]),
      .write_row    (write_row),
      .write_data   (beat_data[64*macro +: 64]),
      .read_enable  (pair_read[macro/2]),
      .read_row     (pair_row[macro/2]),
      .read_data    (macro_data[64*macro +: 64])
    );
  end

  // ==========================================================================
  // Read tags
  // ==========================================================================

  // The classifier takes the macro outputs directly, so the tags follow the
  // read by one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_active <= '0;
    end else begin
      read_active <= pair_active;
    end
  end

  always_ff @(posedge clk) begin
    read_link <= pair_link;
    read_last <= pair_last;
  end

  assign read_data = macro_data;

endmodule
