// ============================================================================
// status_counters.sv : link-domain event counters and their handshake
// ============================================================================

module status_counters
  import kamenz_pkg::*;
(
  input  logic                    link_clk,
  input  logic                    link_rst_n,
  input  logic                    link_pin_rst_n,
  input  logic [LINKS*EVENTS-1:0] status_event,
  input  logic                    command_request,
  input  logic                    command_read,
  input  logic [LINKS*EVENTS-1:0] command_mask,
  output logic                    command_acknowledge,
  output logic [31:0]             counter_value
);

  localparam int COUNTERS = LINKS * EVENTS;

  // ==========================================================================
  // Event input register
  // ==========================================================================

  // Takes the pin's reset, one cycle ahead of the counters
  logic [COUNTERS-1:0] event_pulse;

  always_ff @(posedge link_clk) begin
    if (!link_pin_rst_n) begin
      event_pulse <= '0;
    end else begin
      event_pulse <= status_event;
    end
  end

  // ==========================================================================
  // Command synchronizers
  // ==========================================================================

  logic                request_sync;
  logic                read_sync;
  logic [COUNTERS-1:0] mask_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     (command_request),
    .q     (request_sync)
  );

  sync_2ff #(
    .WIDTH (COUNTERS + 1)
  ) u_command_sync (
    .clk   (link_clk),
    .rst_n (link_rst_n),
    .d     ({command_read, command_mask}),
    .q     ({read_sync, mask_sync})
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // After a reset a request is taken only once the request line has been
  // seen low. A request still high from before the reset has been ended by
  // the fabric side, and answering it would acknowledge its successor.
  logic armed;
  logic taken;
  logic perform;

  assign perform = request_sync && armed && !taken;

  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      armed               <= 1'b0;
      taken               <= 1'b0;
      command_acknowledge <= 1'b0;
    end else if (!request_sync) begin
      armed               <= 1'b1;
      taken               <= 1'b0;
      command_acknowledge <= 1'b0;
    end else if (perform) begin
      taken <= 1'b1;
    end else if (taken) begin
      command_acknowledge <= 1'b1;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] count [COUNTERS];
  logic [31:0] selected;

  // A clear in the cycle of an event leaves 1, so no event is lost
  always_ff @(posedge link_clk) begin
    if (!link_rst_n) begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        count[counter] <= '0;
      end
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (perform && !read_sync && mask_sync[counter]) begin
          count[counter] <= 32'(event_pulse[counter]);
        end else begin
          count[counter] <= count[counter] + 32'(event_pulse[counter]);
        end
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int counter = 0; counter < COUNTERS; counter++) begin
      selected = selected | ({32{mask_sync[counter]}} & count[counter]);
    end
  end

  // Held from one cycle before the acknowledge until the next read
  always_ff @(posedge link_clk) begin
    if (perform && read_sync) begin
      counter_value <= selected;
    end
  end

endmodule
