module oitc_mbist_group #(
  parameter int GROUP = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              op_ce_in,
  input  logic              op_we_in,
  input  logic              op_data_in,
  input  logic [7:0]        op_addr_in,
  output logic              op_ce_out,
  output logic              op_we_out,
  output logic              op_data_out,
  output logic [7:0]        op_addr_out,

  input  logic [1:0][255:0] bank_rdata,

  input  logic [15:0]       fail_in,
  output logic [15:0]       fail_out
);

  logic       compare;
  logic       expect_one;
  logic [1:0] fail;

  // operation stage, also the request of both banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ce_out <= 1'b0;
      compare   <= 1'b0;
    end else begin
      op_ce_out <= op_ce_in;
      compare   <= op_ce_out & ~op_we_out;
    end
  end

  // Kept apart because each group's expected bit equals the next group's data stage, and a merged
  // flop would drive the banks of two groups from one place.
  (* keep *)
  always_ff @(posedge clk) begin
    op_we_out   <= op_we_in;
    op_data_out <= op_data_in;
    op_addr_out <= op_addr_in;
    expect_one  <= op_data_out;
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    oitc_mbist_compare u_compare (
      .clk       (clk),
      .rst_n     (rst_n),
      .compare   (compare),
      .expect_one(expect_one),
      .rdata     (bank_rdata[b]),
      .fail      (fail[b])
    );
  end

  // westward fail mask, bank b = 2 * group + bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_out <= '0;
    end else begin
      fail_out                  <= fail_in;
      fail_out[2*GROUP+1:2*GROUP] <= fail;
    end
  end

endmodule
