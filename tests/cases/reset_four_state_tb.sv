`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD_NS = 0.909;
  localparam real FABRIC_PERIOD_NS = 2.5;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int CORE_RESET_FABRIC_CYCLES = 5;
  localparam int FABRIC_RESET_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_CYCLES = 4;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic [7:0]   frag_valid;
  logic [8:0]   frag_pixel [8];
  logic [31:0]  frag_depth [8];
  logic [31:0]  frag_rgba [8];
  wire  [7:0]   frag_ready;

  wire          flush_valid;
  logic         flush_ready;
  wire  [255:0] flush_data;
  wire  [11:0]  flush_pixel;
  wire          flush_last;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [36:0]  scan_in;
  wire  [36:0]  scan_out;
  logic         mbist_en;
  wire          mbist_done;
  wire          mbist_fail;

  oitc_top dut (
    .clk, .rst_n, .hclk, .hresetn,
    .frag0_valid(frag_valid[0]), .frag0_ready(frag_ready[0]), .frag0_pixel(frag_pixel[0]), .frag0_depth(frag_depth[0]), .frag0_rgba(frag_rgba[0]),
    .frag1_valid(frag_valid[1]), .frag1_ready(frag_ready[1]), .frag1_pixel(frag_pixel[1]), .frag1_depth(frag_depth[1]), .frag1_rgba(frag_rgba[1]),
    .frag2_valid(frag_valid[2]), .frag2_ready(frag_ready[2]), .frag2_pixel(frag_pixel[2]), .frag2_depth(frag_depth[2]), .frag2_rgba(frag_rgba[2]),
    .frag3_valid(frag_valid[3]), .frag3_ready(frag_ready[3]), .frag3_pixel(frag_pixel[3]), .frag3_depth(frag_depth[3]), .frag3_rgba(frag_rgba[3]),
    .frag4_valid(frag_valid[4]), .frag4_ready(frag_ready[4]), .frag4_pixel(frag_pixel[4]), .frag4_depth(frag_depth[4]), .frag4_rgba(frag_rgba[4]),
    .frag5_valid(frag_valid[5]), .frag5_ready(frag_ready[5]), .frag5_pixel(frag_pixel[5]), .frag5_depth(frag_depth[5]), .frag5_rgba(frag_rgba[5]),
    .frag6_valid(frag_valid[6]), .frag6_ready(frag_ready[6]), .frag6_pixel(frag_pixel[6]), .frag6_depth(frag_depth[6]), .frag6_rgba(frag_rgba[6]),
    .frag7_valid(frag_valid[7]), .frag7_ready(frag_ready[7]), .frag7_pixel(frag_pixel[7]), .frag7_depth(frag_depth[7]), .frag7_rgba(frag_rgba[7]),
    .flush_valid, .flush_ready, .flush_data, .flush_pixel, .flush_last,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata, .ahb_hready,
    .ahb_hreadyout, .ahb_hresp, .ahb_hrdata,
    .scan_en, .scan_in, .scan_out, .test_mode, .mbist_en, .mbist_done, .mbist_fail
  );

  // control outputs, in the order of the names below
  wire [50:0] control = {frag_ready, flush_valid, flush_last, ahb_hreadyout, ahb_hresp, mbist_done, mbist_fail, scan_out};
  string control_names [51];

  int seed = 1;
  int run_cycles = 600;
  int core_edges = 0;
  int fabric_edges = 0;
  int unknown = 0;
  int errors = 0;
  bit checking = 1'b0;
  bit fabric_first;
  int released_edge = 0;
  int ready_edge = -1;
  int done_edge = -1;

  always #(CORE_PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(FABRIC_PERIOD_NS * 0.37);
    forever #(FABRIC_PERIOD_NS / 2) hclk = ~hclk;
  end

  always @(posedge clk) core_edges <= core_edges + 1;
  always @(posedge hclk) fabric_edges <= fabric_edges + 1;

  task automatic report_unknown(input string edge_name);
    string phase;
    phase = rst_n && hresetn ? "after release" : "in reset";
    for (int bit_index = 0; bit_index < 51; bit_index++) begin
      if ($isunknown(control[bit_index])) begin
        unknown++;
        if (unknown <= 20) begin
          $display("UNKNOWN %s = %b at %0t ps (%s edge %0d, %s)", control_names[bit_index], control[bit_index], $realtime,
                   edge_name, edge_name == "clk" ? core_edges : fabric_edges, phase);
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && ready_edge < 0 && frag_ready === 8'hff) ready_edge = core_edges - released_edge;
    if (rst_n && done_edge < 0 && mbist_done === 1'b1) done_edge = core_edges - released_edge;
  end

  // sample just before every edge of either clock
  always @(negedge clk) if (checking) report_unknown("clk");
  always @(negedge hclk) if (checking) report_unknown("hclk");

  initial begin
    for (int tile = 0; tile < 8; tile++) begin
      control_names[43 + tile] = $sformatf("frag%0d_ready", tile);
    end
    control_names[42] = "flush_valid";
    control_names[41] = "flush_last";
    control_names[40] = "ahb_hreadyout";
    control_names[39] = "ahb_hresp";
    control_names[38] = "mbist_done";
    control_names[37] = "mbist_fail";
    for (int chain = 0; chain < 37; chain++) begin
      control_names[chain] = $sformatf("scan_out[%0d]", chain);
    end

    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    if (!$value$plusargs("mbist_en=%b", mbist_en)) begin
      $display("FAIL no +mbist_en given");
      $finish;
    end
    fabric_first = seed % 2 == 1;
    void'($urandom(seed));

    // every input but the clocks, resets and static test controls starts unknown
    frag_valid = 'x;
    for (int tile = 0; tile < 8; tile++) begin
      frag_pixel[tile] = 'x;
      frag_depth[tile] = 'x;
      frag_rgba[tile] = 'x;
    end
    flush_ready = 1'bx;
    ahb_hsel = 1'bx;
    ahb_haddr = 'x;
    ahb_htrans = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize = 'x;
    ahb_hwdata = 'x;
    ahb_hready = 1'bx;
    scan_in = 'x;

    // both resets at their minimum lengths, counted in both clocks
    wait (core_edges >= FABRIC_RESET_CORE_CYCLES && fabric_edges >= FABRIC_RESET_CYCLES);
    @(negedge hclk);
    wait (core_edges >= CORE_RESET_CYCLES && fabric_edges >= CORE_RESET_FABRIC_CYCLES);

    // the port's controls go idle before the release; data stays unknown
    frag_valid = '0;
    flush_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hready = 1'b1;
    scan_in = '0;
    checking = 1'b1;
    // odd seeds release the fabric reset first, even seeds the core reset
    @(negedge hclk);
    if (fabric_first) begin
      hresetn = 1'b1;
      #($urandom_range(1, 900) * 0.001);
      rst_n = 1'b1;
      released_edge = core_edges;
    end else begin
      rst_n = 1'b1;
      released_edge = core_edges;
      #($urandom_range(1, 900) * 0.001);
      hresetn = 1'b1;
    end
    $display("released %0s first, after %0d hclk edges and %0d clk edges", fabric_first ? "hresetn" : "rst_n",
             fabric_edges, core_edges);

    // flush_ready toggles at random, a control input that may move at any time
    fork
      forever begin
        @(negedge clk);
        flush_ready = $urandom_range(0, 1);
      end
    join_none

    repeat (run_cycles) @(posedge clk);
    $display("every fragN_ready high %0d cycles after the release of rst_n", ready_edge);
    if (frag_ready !== 8'hff) begin
      $display("FAIL fragN_ready %b after %0d cycles", frag_ready, run_cycles);
      errors++;
    end
    if (mbist_en) begin
      $display("mbist_done rose %0d cycles after the release, mbist_fail %b", done_edge, mbist_fail);
      if (mbist_done !== 1'b1 || mbist_fail !== 1'b0) begin
        $display("FAIL BIST has not passed after %0d cycles", run_cycles);
        errors++;
      end
    end
    $display("unknown data outputs at the end: flush_data %0d, flush_pixel %0d, ahb_hrdata %0d bits",
             $countbits(flush_data, 'x, 'z), $countbits(flush_pixel, 'x, 'z), $countbits(ahb_hrdata, 'x, 'z));
    if (unknown == 0 && errors == 0) begin
      $display("PASS no control output unknown from the minimum reset length on, mbist_en %b, %0d cycles", mbist_en, run_cycles);
    end else if (unknown > 0) begin
      $display("FAIL %0d unknown samples of control outputs, mbist_en %b", unknown, mbist_en);
    end
    $finish;
  end

endmodule
