module oitc_ahb (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        core_ready,

  input  logic        hsel,
  input  logic [11:0] haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        request_toggle,
  output logic [2:0]  request_index,
  output logic        request_write,
  output logic [9:0]  request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [2:0] {
    IDLE,
    WRITE_DATA,
    LAUNCH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;
  state_t state_next;
  logic   core_live;
  logic   core_ready_sync;
  logic   response_sync;
  logic   response_seen;
  logic   core_available;
  logic   handshake_idle;
  logic   ready_q;
  logic   error_q;
  logic   accept;
  logic   mapped;
  logic   read_only;
  logic   access_error;
  logic   launch;

  // core reset as a synchronous clear, and the response toggle one flop behind it
  oitc_sync u_core_reset (
    .clk     (hclk),
    .async_in(core_rst_n),
    .sync_out(core_live)
  );

  oitc_sync u_core_ready (
    .clk     (hclk),
    .async_in(core_ready),
    .sync_out(core_ready_sync)
  );

  oitc_sync u_response (
    .clk     (hclk),
    .async_in(response_toggle),
    .sync_out(response_sync)
  );

  always_ff @(posedge hclk) begin
    response_seen <= response_sync;
  end

  assign core_available = core_live & core_ready_sync;
  assign handshake_idle = response_seen == request_toggle;

  // address phase checks
  assign accept       = hsel & hready & htrans[1] & ready_q;
  assign mapped       = (haddr[11:5] == 7'd0) & (haddr[4:2] <= 3'd4) & (haddr[1:0] == 2'd0);
  assign read_only    = (haddr[4:2] == 3'd0) | (haddr[4:2] == 3'd2) | (haddr[4:2] == 3'd4);
  assign access_error = ~mapped | (hsize != 3'b010) | (hwrite & read_only) | ~core_available;

  always_comb begin
    state_next = state;
    launch     = 1'b0;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (access_error) begin
          state_next = ERROR_FIRST;
        end else if (hwrite) begin
          state_next = WRITE_DATA;
        end else if (handshake_idle) begin
          launch     = 1'b1;
          state_next = WAIT;
        end else begin
          state_next = LAUNCH;
        end
      end
      WRITE_DATA, LAUNCH: begin
        if (!core_available) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          launch     = 1'b1;
          state_next = WAIT;
        end else begin
          state_next = LAUNCH;
        end
      end
      WAIT: begin
        if (!core_live) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle && response_error) begin
          state_next = ERROR_FIRST;
        end else if (handshake_idle) begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state          <= IDLE;
      ready_q        <= 1'b1;
      error_q        <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      state   <= state_next;
      ready_q <= (state_next == IDLE) | (state_next == ERROR_SECOND);
      error_q <= (state_next == ERROR_FIRST) | (state_next == ERROR_SECOND);
      if (!core_live) begin
        request_toggle <= 1'b0;
      end else if (launch) begin
        request_toggle <= ~request_toggle;
      end
    end
  end

  // held while the request toggle is in flight
  always_ff @(posedge hclk) begin
    if (accept) begin
      request_index <= haddr[4:2];
      request_write <= hwrite;
    end
    if (state == WRITE_DATA) begin
      request_wdata <= hwdata[9:0];
    end
    if (state == WAIT && core_live && handshake_idle) begin
      hrdata <= response_rdata;
    end
  end

  // HREADYOUT is high while the hresetn port is asserted, as AHB-Lite asks of a slave in reset, and
  // low from the release until the synchronized reset rises, so that no transfer is taken then
  assign hreadyout = (ready_q & rst_n) | ~hresetn;
  assign hresp     = error_q & rst_n;

endmodule
