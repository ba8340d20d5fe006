module oitc_mbist_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         compare,
  input  logic         expect_one,
  input  logic [255:0] rdata,
  output logic         fail
);

  logic all_ones;
  logic any_one;
  logic compare_late;
  logic expect_late;

  // reduce straight from the macro, judge a cycle later
  always_ff @(posedge clk) begin
    if (compare) begin
      all_ones <= &rdata;
      any_one  <= |rdata;
    end
  end

  // kept in its own bank column, since it equals a data stage of the next group
  (* keep *)
  always_ff @(posedge clk) begin
    expect_late <= expect_one;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_late <= 1'b0;
      fail         <= 1'b0;
    end else begin
      compare_late <= compare;
      if (compare_late && (expect_late ? !all_ones : any_one)) begin
        fail <= 1'b1;
      end
    end
  end

endmodule
