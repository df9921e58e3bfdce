// Event port on eclk, with the acknowledge side of the crossing from gclk.
module pba_event_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // CROSSING
  input  wire        event_request,      // from gclk, not yet synchronized
  input  wire [15:0] event_data,         // stable while event_request is high
  output reg         event_acknowledge,

  // EVENT PINS
  output wire        evt_valid,
  input  wire        evt_ready,
  output wire [15:0] evt_data
);

  localparam STATE_IDLE  = 2'd0;
  localparam STATE_OFFER = 2'd1;
  localparam STATE_ACK   = 2'd2;

  wire request;

  pba_sync u_request_sync (
    .clk      (clk),
    .data_in  (event_request),
    .data_out (request)
  );

  // OUTPUT REGISTERS
  // evt_ready is one gate from the valid register and from the taken flag.
  reg        valid_q;
  reg [15:0] data_q;
  reg        taken;
  reg [1:0]  state;
  reg        orphan;
  wire       offer = (state == STATE_IDLE) & request;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      taken <= 1'b0;
    end else begin
      valid_q <= valid_q ? !evt_ready : offer;
      taken <= valid_q & evt_ready;
    end
  end

  wire       data_clock;

  pba_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (offer),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always @(posedge data_clock) begin
    data_q <= event_data;
  end

  assign evt_valid = valid_q;
  assign evt_data = data_q;

  // HANDSHAKE
  // A request that falls while its event is on offer belongs to a gclk side
  // that was reset. The event is still completed, but without an acknowledge,
  // before the next request is served.
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      orphan <= 1'b0;
      event_acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          orphan <= 1'b0;
          if (request) begin
            state <= STATE_OFFER;
          end
        end
        STATE_OFFER: begin
          orphan <= orphan | !request;
          if (taken & (orphan | !request)) begin
            state <= STATE_IDLE;
          end
          if (taken & !orphan & request) begin
            event_acknowledge <= 1'b1;
            state <= STATE_ACK;
          end
        end
        default: begin
          if (!request) begin
            event_acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

endmodule
