module oitc_flush_merge (
  input  logic         read_valid,
  input  logic [255:0] read_data,
  input  logic         chain_valid,
  input  logic [255:0] chain_data,
  output logic [255:0] merged
);

  assign merged = ({256{read_valid}} & read_data) | ({256{chain_valid}} & chain_data);

endmodule
