// ============================================================================
// ahb_registers.sv : AHB-Lite slave and configuration registers
// ============================================================================

module ahb_registers
  import kamenz_pkg::*;
(
  input  logic                     fabric_clk,
  input  logic                     fabric_rst_n,

  input  logic                     ahb_hsel,
  input  logic [11:0]              ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,

  input  logic                     link_in_reset,
  input  logic                     flush_active,

  output logic                     cfg_link_enable,
  output logic [1:0]               cfg_width,
  output logic [5:0]               cfg_replay_threshold,
  output logic [7:0]               cfg_req_rows,
  output logic [7:0]               cfg_rwd_rows,

  output logic                     command_request,
  output logic                     command_read,
  output logic [LINKS*EVENTS-1:0]  command_mask,
  input  logic                     command_acknowledge,
  input  logic [31:0]              counter_value
);

  localparam int COUNTERS = LINKS * EVENTS;

  // Word offsets
  localparam logic [9:0] WORD_CTRL          = 10'h000;
  localparam logic [9:0] WORD_QSPLIT        = 10'h001;
  localparam logic [9:0] WORD_STATUS        = 10'h002;
  localparam logic [9:0] WORD_COUNTER_CLEAR = 10'h003;
  localparam logic [9:0] WORD_COUNTER       = 10'h010;

  // Reset values
  localparam logic [1:0] WIDTH_RESET     = WIDTH_X16;
  localparam logic [5:0] THRESHOLD_RESET = 6'd6;
  localparam logic [7:0] REQ_ROWS_RESET  = 8'd32;
  localparam logic [7:0] RWD_ROWS_RESET  = 8'd64;

  // ==========================================================================
  // Link reset status
  // ==========================================================================

  // STATUS.LINK_IN_RESET reads 1 from the fabric reset on. The cleared
  // LINK_ENABLE puts the link domain in reset within three link cycles, well
  // before its synchronized status arrives, and a counter read in that gap
  // must not start a handshake.
  logic awaiting_link_reset;
  logic link_reset_status;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      awaiting_link_reset <= 1'b1;
    end else if (link_in_reset) begin
      awaiting_link_reset <= 1'b0;
    end
  end

  assign link_reset_status = link_in_reset || awaiting_link_reset;

  // ==========================================================================
  // Counter handshake synchronizers
  // ==========================================================================

  logic        acknowledge_sync;
  logic [31:0] value_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (command_acknowledge),
    .q     (acknowledge_sync)
  );

  sync_2ff #(
    .WIDTH (32)
  ) u_value_sync (
    .clk   (fabric_clk),
    .rst_n (1'b1),
    .d     (counter_value),
    .q     (value_sync)
  );

  // ==========================================================================
  // Address phase
  // ==========================================================================

  logic                transfer;
  logic [9:0]          word;
  logic                size_error;
  logic                counter_address;
  logic [COUNTERS-1:0] counter_decode;

  assign transfer        = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign word            = ahb_haddr[11:2];
  assign size_error      = ahb_hsize != 3'd2;
  assign counter_address = (word >= WORD_COUNTER) && (word < WORD_COUNTER + 10'(COUNTERS));

  always_comb begin
    for (int counter = 0; counter < COUNTERS; counter++) begin
      counter_decode[counter] = word == WORD_COUNTER + 10'(counter);
    end
  end

  // ==========================================================================
  // Register writes
  // ==========================================================================

  // A write is applied at the end of its data phase. A read in the same cycle
  // is answered from the next register values, so it returns what was
  // written.
  logic                write_phase;
  logic [2:0]          write_target;
  logic                lock_open;
  logic                qsplit_valid;
  logic [8:0]          qsplit_sum;
  logic                enable_next;
  logic [1:0]          width_next;
  logic [5:0]          threshold_next;
  logic [7:0]          req_rows_next;
  logic [7:0]          rwd_rows_next;
  logic [COUNTERS-1:0] clear_request;

  assign lock_open    = !cfg_link_enable && link_in_reset;
  // REQ_ROWS + RWD_ROWS <= 120 is taken as no carry into bit 7 of the low
  // seven bits of each plus 7, with bit 7 of both fields zero. This form
  // keeps the write-data to read-data path about 25 ps shorter.
  assign qsplit_sum   = 9'(ahb_hwdata[6:0]) + 9'(ahb_hwdata[14:8]) + 9'd7;
  assign qsplit_valid = (ahb_hwdata[7:2] != 6'd0) && (ahb_hwdata[15:10] != 6'd0) && !ahb_hwdata[7] && !ahb_hwdata[15] && (qsplit_sum[8:7] == 2'd0);

  // A fabric reset that finds the link domain running keeps the fields, so
  // they never change behind software's read-back or under a running link.
  // The defaults load only while the link-reset status is set during the
  // fabric reset, as at power-on.
  logic load_defaults;

  assign load_defaults = !fabric_rst_n && link_in_reset;

  always_comb begin
    enable_next    = cfg_link_enable;
    width_next     = cfg_width;
    threshold_next = cfg_replay_threshold;
    req_rows_next  = cfg_req_rows;
    rwd_rows_next  = cfg_rwd_rows;
    clear_request  = '0;
    if (load_defaults) begin
      width_next     = WIDTH_RESET;
      threshold_next = THRESHOLD_RESET;
      req_rows_next  = REQ_ROWS_RESET;
      rwd_rows_next  = RWD_ROWS_RESET;
    end
    if (write_phase && write_target[0]) begin
      enable_next = ahb_hwdata[0];
      if (lock_open && (ahb_hwdata[2:1] != 2'd3)) begin
        width_next = ahb_hwdata[2:1];
      end
      if (lock_open) begin
        threshold_next = ahb_hwdata[13:8];
      end
    end
    if (write_phase && write_target[1] && lock_open && qsplit_valid) begin
      req_rows_next = ahb_hwdata[7:0];
      rwd_rows_next = ahb_hwdata[15:8];
    end
    if (write_phase && write_target[2] && !link_reset_status) begin
      clear_request = ahb_hwdata[COUNTERS-1:0];
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      cfg_link_enable <= 1'b0;
    end else begin
      cfg_link_enable <= enable_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (fabric_rst_n || load_defaults) begin
      cfg_width            <= width_next;
      cfg_replay_threshold <= threshold_next;
      cfg_req_rows         <= req_rows_next;
      cfg_rwd_rows         <= rwd_rows_next;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  // HRDATA follows the address bus whenever no counter read or error is in
  // progress, and the master samples it only at the end of a read. This keeps
  // HTRANS, HSIZE and HREADY off the data path. A QSPLIT read right behind an
  // accepted QSPLIT write takes the written fields straight from HWDATA.
  logic [31:0] register_value;

  always_comb begin
    case (word[1:0])
      WORD_CTRL[1:0]:   register_value = {18'd0, threshold_next, 5'd0, width_next, enable_next};
      WORD_QSPLIT[1:0]: register_value = {16'd0, cfg_rwd_rows, cfg_req_rows};
      WORD_STATUS[1:0]: register_value = {30'd0, flush_active, link_reset_status};
      default:          register_value = 32'd0;
    endcase
    if (word[9:2] != 8'd0) begin
      register_value = 32'd0;
    end
  end

  // ==========================================================================
  // Data phase and response
  // ==========================================================================

  logic                error_first;
  logic                read_pending;
  logic [COUNTERS-1:0] read_select;
  logic                read_done;
  logic                read_abort;

  // Counter reads end at once with 0 while the link domain is in reset
  assign read_abort = read_pending && link_reset_status;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      error_first   <= 1'b0;
      write_phase   <= 1'b0;
      read_pending  <= 1'b0;
    end else begin
      write_phase <= 1'b0;
      if (error_first) begin
        error_first   <= 1'b0;
        ahb_hreadyout <= 1'b1;
      end else if (read_pending) begin
        if (read_done || read_abort) begin
          read_pending  <= 1'b0;
          ahb_hreadyout <= 1'b1;
        end
      end else begin
        ahb_hresp <= 1'b0;
        if (transfer && size_error) begin
          error_first   <= 1'b1;
          ahb_hresp     <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end else if (transfer && ahb_hwrite) begin
          write_phase <= 1'b1;
        end else if (transfer && counter_address && !link_reset_status) begin
          read_pending  <= 1'b1;
          ahb_hreadyout <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (transfer && ahb_hwrite) begin
      write_target <= {word == WORD_COUNTER_CLEAR, word == WORD_QSPLIT, word == WORD_CTRL};
    end
    if (transfer && !read_pending) begin
      read_select <= counter_decode;
    end
  end

  // The QSPLIT field check is the last step before the flop, behind a select
  // that depends only on the address and registered state
  logic        qsplit_read;
  logic [31:0] read_value;

  assign qsplit_read = (word == WORD_QSPLIT) && write_phase && write_target[1] && lock_open && !read_pending && !error_first;

  always_comb begin
    read_value = ahb_hrdata;
    if (read_abort) begin
      read_value = '0;
    end else if (read_done) begin
      read_value = value_sync;
    end else if (!read_pending && !error_first) begin
      read_value = register_value;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (qsplit_read && qsplit_valid) begin
      ahb_hrdata <= {16'd0, ahb_hwdata[15:0]};
    end else begin
      ahb_hrdata <= read_value;
    end
  end

  // ==========================================================================
  // Counter command channel
  // ==========================================================================

  // Clears and reads share one request and acknowledge handshake, so a read
  // that follows a clear finds the counter already cleared. Pending clears go
  // first. A command starts only once the previous acknowledge has dropped.
  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_SETUP,
    CHANNEL_WAIT
  } channel_state_t;

  channel_state_t      channel_state;
  logic [COUNTERS-1:0] clear_pending;

  assign read_done = (channel_state == CHANNEL_WAIT) && command_read && acknowledge_sync && !link_reset_status;

  always_ff @(posedge fabric_clk) begin
    if (!fabric_rst_n) begin
      channel_state   <= CHANNEL_IDLE;
      command_request <= 1'b0;
      clear_pending   <= '0;
    end else if (link_reset_status) begin
      channel_state   <= CHANNEL_IDLE;
      command_request <= 1'b0;
      clear_pending   <= '0;
    end else begin
      case (channel_state)
        CHANNEL_IDLE: begin
          clear_pending <= clear_pending | clear_request;
          if (!acknowledge_sync && (clear_pending != '0)) begin
            clear_pending <= clear_request;
            channel_state <= CHANNEL_SETUP;
          end else if (!acknowledge_sync && read_pending) begin
            channel_state <= CHANNEL_SETUP;
          end
        end
        CHANNEL_SETUP: begin
          clear_pending   <= clear_pending | clear_request;
          command_request <= 1'b1;
          channel_state   <= CHANNEL_WAIT;
        end
        default: begin
          clear_pending <= clear_pending | clear_request;
          if (acknowledge_sync) begin
            command_request <= 1'b0;
            channel_state   <= CHANNEL_IDLE;
          end
        end
      endcase
    end
  end

  // The command is set one cycle ahead of the request and held until the
  // acknowledge, so its synchronizer has settled when the request arrives
  always_ff @(posedge fabric_clk) begin
    if (channel_state == CHANNEL_IDLE) begin
      if (clear_pending != '0) begin
        command_read <= 1'b0;
        command_mask <= clear_pending;
      end else begin
        command_read <= 1'b1;
        command_mask <= read_select;
      end
    end
  end

endmodule
