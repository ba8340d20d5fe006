module oitc_flush_group #(
  parameter int GROUP = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             op_valid_in,
  input  logic             op_write_in,
  input  logic [2:0]       op_group_in,
  input  logic             op_bank_in,
  input  logic [7:0]       op_addr_in,
  output logic             op_valid_out,
  output logic             op_write_out,
  output logic [2:0]       op_group_out,
  output logic             op_bank_out,
  output logic [7:0]       op_addr_out,

  output logic [1:0]       bank_ce,
  output logic [1:0]       bank_we,
  output logic [1:0][7:0]  bank_addr,
  input  logic [1:0][255:0] bank_rdata,

  input  logic             chain_valid_in,
  input  logic [255:0]     chain_data_in,
  output logic             chain_valid_out,
  output logic [255:0]     chain_data_out
);

  logic [1:0]   read_hit;
  logic         clear_hit;
  logic [1:0]   read_done;
  logic         chain_load;
  logic [255:0] chain_east;
  logic [255:0] chain_next;
  logic         chain_clk;

  // operation stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_out <= 1'b0;
    end else begin
      op_valid_out <= op_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    op_write_out <= op_write_in;
    op_group_out <= op_group_in;
    op_bank_out  <= op_bank_in;
    op_addr_out  <= op_addr_in;
  end

  // bank requests
  assign clear_hit = op_valid_in & op_write_in;

  for (genvar b = 0; b < 2; b++) begin : bank
    assign read_hit[b] = op_valid_in & ~op_write_in & (op_group_in == 3'(GROUP)) & (op_bank_in == 1'(b));

    // an empty record is written the cycle after each read, at the same address
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce[b]   <= 1'b0;
        bank_we[b]   <= 1'b0;
        read_done[b] <= 1'b0;
      end else begin
        bank_ce[b]   <= read_hit[b] | clear_hit | (bank_ce[b] & ~bank_we[b]);
        bank_we[b]   <= ~read_hit[b];
        read_done[b] <= bank_ce[b] & ~bank_we[b];
      end
    end

    always_ff @(posedge clk) begin
      if (read_hit[b] || clear_hit) begin
        bank_addr[b] <= op_addr_in;
      end
    end
  end

  // collection chain stage
  assign chain_load = read_done[0] | read_done[1] | chain_valid_in;

  // east bank joins the chain beside the east bank, so one bus crosses the tile
  oitc_flush_merge u_east_merge (
    .read_valid (read_done[1]),
    .read_data  (bank_rdata[1]),
    .chain_valid(chain_valid_in),
    .chain_data (chain_data_in),
    .merged     (chain_east)
  );

  assign chain_next = ({256{read_done[0]}} & bank_rdata[0]) | chain_east;

  oitc_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (chain_load),
    .test_enable(scan_en),
    .gated_clk  (chain_clk)
  );

  always_ff @(posedge chain_clk) begin
    chain_data_out <= chain_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_valid_out <= 1'b0;
    end else begin
      chain_valid_out <= chain_load;
    end
  end

endmodule
