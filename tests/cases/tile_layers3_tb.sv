`timescale 1ns/1ps

// The tile built with LAYERS = 3 writes whole records: layer 3 of every record word is an empty
// layer (depth +infinity, colour 0), as the specification's Record and Sizing sections give.
// Two fragments go into records that the banks hold cleared; each bank write is compared with the
// whole expected word. Prints PASS or FAIL lines; run by scripts/tile_layers3.sh.
module tile_layers3_tb;

  localparam real          PERIOD_NS = 0.909;
  localparam logic [63:0]  EMPTY_LAYER = {32'h0000_0000, 32'h7F80_0000};
  localparam logic [255:0] EMPTY_RECORD = {4{EMPTY_LAYER}};
  localparam logic [31:0]  RGBA0 = 32'h281E_140A;
  localparam logic [31:0]  RGBA1 = 32'h8040_2010;
  localparam logic [255:0] EXPECTED0 = {EMPTY_LAYER, EMPTY_LAYER, EMPTY_LAYER, RGBA0, 32'h3F80_0000};
  localparam logic [255:0] EXPECTED1 = {EMPTY_LAYER, EMPTY_LAYER, EMPTY_LAYER, RGBA1, 32'hC000_0000};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         frag_valid = 1'b0;
  logic [8:0]   frag_pixel = '0;
  logic [31:0]  frag_depth = '0;
  logic [31:0]  frag_rgba = '0;
  wire          frag_ready;
  wire  [3:0]   scan_out;
  wire          tile_idle;

  wire          bank_ce [2];
  wire          bank_we [2];
  wire  [7:0]   bank_addr [2];
  wire  [255:0] bank_wdata [2];
  logic [255:0] bank_rdata [2];
  logic [255:0] memory [2][256];

  int errors = 0;
  int writes = 0;
  int accepted = 0;
  bit seen0 = 1'b0;
  bit seen1 = 1'b0;

  oitc_tile #(.LAYERS(3)) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out),
    .frag_valid    (frag_valid),
    .frag_pixel    (frag_pixel),
    .frag_depth    (frag_depth),
    .frag_rgba     (frag_rgba),
    .frag_ready    (frag_ready),
    .bank0_ce      (bank_ce[0]),
    .bank0_we      (bank_we[0]),
    .bank0_addr    (bank_addr[0]),
    .bank0_wdata   (bank_wdata[0]),
    .bank0_rdata   (bank_rdata[0]),
    .bank1_ce      (bank_ce[1]),
    .bank1_we      (bank_we[1]),
    .bank1_addr    (bank_addr[1]),
    .bank1_wdata   (bank_wdata[1]),
    .bank1_rdata   (bank_rdata[1]),
    .tile_hold     (1'b0),
    .tile_idle     (tile_idle),
    .tile_threshold(10'h3FF)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // two banks holding cleared records, read one cycle after the slot as the kit's RAM does
  initial begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int address = 0; address < 256; address++) begin
        memory[bank][address] = EMPTY_RECORD;
      end
      bank_rdata[bank] = EMPTY_RECORD;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always @(posedge clk) begin
      if (rst_n && bank_ce[bank] === 1'b1) begin
        if (bank_we[bank] === 1'b1) begin
          check_write(bank, bank_addr[bank], bank_wdata[bank]);
          memory[bank][bank_addr[bank]] <= bank_wdata[bank];
        end
        bank_rdata[bank] <= memory[bank][bank_addr[bank]];
      end
    end
  end

  function automatic void check_write(input int bank, input logic [7:0] address, input logic [255:0] word);
    logic [255:0] expected;
    writes++;
    if (bank == 0 && address == 8'd0) begin
      expected = EXPECTED0;
      seen0 = 1'b1;
    end else if (bank == 1 && address == 8'd1) begin
      expected = EXPECTED1;
      seen1 = 1'b1;
    end else begin
      $display("FAIL write to bank %0d address %0d, which no fragment addressed", bank, address);
      errors++;
      return;
    end
    for (int layer = 3; layer >= 0; layer--) begin
      if (word[64*layer +: 64] !== expected[64*layer +: 64]) begin
        $display("FAIL bank %0d address %0d layer %0d: depth 0x%08h colour 0x%08h, expected depth 0x%08h colour 0x%08h",
                 bank, address, layer, word[64*layer +: 32], word[64*layer+32 +: 32], expected[64*layer +: 32],
                 expected[64*layer+32 +: 32]);
        errors++;
      end
    end
  endfunction

  task automatic offer(input logic [8:0] pixel, input logic [31:0] depth, input logic [31:0] rgba);
    frag_valid <= 1'b1;
    frag_pixel <= pixel;
    frag_depth <= depth;
    frag_rgba <= rgba;
    do begin
      @(posedge clk);
    end while (frag_ready !== 1'b1);
    accepted++;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    // the tile's ready rises once its reset has ended
    for (int cycle = 0; cycle < 100 && frag_ready !== 1'b1; cycle++) @(posedge clk);
    if (frag_ready !== 1'b1) begin
      $display("FAIL frag_ready not high 100 cycles after reset");
      errors++;
    end
    offer(9'd0, 32'h3F80_0000, RGBA0);
    offer(9'd3, 32'hC000_0000, RGBA1);
    frag_valid <= 1'b0;
    repeat (40) @(posedge clk);
    if (!seen0) begin
      $display("FAIL no write of pixel 0's record (bank 0, address 0)");
      errors++;
    end
    if (!seen1) begin
      $display("FAIL no write of pixel 3's record (bank 1, address 1)");
      errors++;
    end
    $display("%0d fragments accepted, %0d bank writes compared, %0d errors", accepted, writes, errors);
    if (errors == 0) begin
      $display("PASS tile at LAYERS = 3 writes layer 3 of its records as an empty layer");
    end else begin
      $display("FAIL tile at LAYERS = 3");
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 2000);
    $display("FAIL watchdog");
    $finish;
  end

endmodule
