module oitc_bank_port #(
  parameter int LAYERS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    read_request,
  input  logic [7:0]              read_address,

  input  logic                    write_request,
  input  logic [7:0]              write_address,
  input  logic [LAYERS-1:0][31:0] write_depth,
  input  logic [LAYERS-1:0][31:0] write_colour,

  // the buffered record is still in the W register when it retires
  input  logic [7:0]              buffer_address,
  input  logic [LAYERS-1:0][31:0] buffer_depth,
  input  logic [LAYERS-1:0][31:0] buffer_colour,
  output logic                    buffer_full,

  output logic                    bank_ce,
  output logic                    bank_we,
  output logic [7:0]              bank_addr,
  output logic [255:0]            bank_wdata,
  input  logic [255:0]            bank_rdata,
  output logic [255:0]            read_data
);

  localparam logic [255:0] EMPTY_RECORD = {4{32'h0000_0000, 32'h7F80_0000}};

  logic                    write_slot;
  logic                    read_pending;
  logic [LAYERS-1:0][31:0] depth;
  logic [LAYERS-1:0][31:0] colour;
  logic [255:0]            word;
  logic                    write_clk;
  logic                    read_clk;

  // a read takes the slot; a write that meets it or a waiting write is buffered for one cycle
  assign write_slot = ~read_request & (buffer_full | write_request);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 1'b0;
      bank_ce <= 1'b0;
      bank_we <= 1'b0;
      bank_addr <= 8'd0;
      read_pending <= 1'b0;
    end else begin
      buffer_full <= write_request & (read_request | buffer_full);
      bank_ce <= read_request | write_slot;
      bank_we <= write_slot;
      if (read_request) begin
        bank_addr <= read_address;
      end else if (buffer_full) begin
        bank_addr <= buffer_address;
      end else if (write_request) begin
        bank_addr <= write_address;
      end
      read_pending <= bank_ce & ~bank_we;
    end
  end

  assign depth = buffer_full ? buffer_depth : write_depth;
  assign colour = buffer_full ? buffer_colour : write_colour;

  // a slot above LAYERS holds an empty layer, as in a cleared record
  always_comb begin
    word = EMPTY_RECORD;
    for (int layer = 0; layer < LAYERS; layer++) begin
      word[64*layer +: 32] = depth[layer];
      word[64*layer+32 +: 32] = colour[layer];
    end
  end

  oitc_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_slot),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wdata <= word;
  end

  // read data is registered at the tile edge in the cycle after the bank slot
  oitc_clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_pending),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata;
  end

endmodule
