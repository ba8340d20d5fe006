module oitc_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         frag0_valid,
  output logic         frag0_ready,
  input  logic [8:0]   frag0_pixel,
  input  logic [31:0]  frag0_depth,
  input  logic [31:0]  frag0_rgba,

  input  logic         frag1_valid,
  output logic         frag1_ready,
  input  logic [8:0]   frag1_pixel,
  input  logic [31:0]  frag1_depth,
  input  logic [31:0]  frag1_rgba,

  input  logic         frag2_valid,
  output logic         frag2_ready,
  input  logic [8:0]   frag2_pixel,
  input  logic [31:0]  frag2_depth,
  input  logic [31:0]  frag2_rgba,

  input  logic         frag3_valid,
  output logic         frag3_ready,
  input  logic [8:0]   frag3_pixel,
  input  logic [31:0]  frag3_depth,
  input  logic [31:0]  frag3_rgba,

  input  logic         frag4_valid,
  output logic         frag4_ready,
  input  logic [8:0]   frag4_pixel,
  input  logic [31:0]  frag4_depth,
  input  logic [31:0]  frag4_rgba,

  input  logic         frag5_valid,
  output logic         frag5_ready,
  input  logic [8:0]   frag5_pixel,
  input  logic [31:0]  frag5_depth,
  input  logic [31:0]  frag5_rgba,

  input  logic         frag6_valid,
  output logic         frag6_ready,
  input  logic [8:0]   frag6_pixel,
  input  logic [31:0]  frag6_depth,
  input  logic [31:0]  frag6_rgba,

  input  logic         frag7_valid,
  output logic         frag7_ready,
  input  logic [8:0]   frag7_pixel,
  input  logic [31:0]  frag7_depth,
  input  logic [31:0]  frag7_rgba,

  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [255:0] flush_data,
  output logic [11:0]  flush_pixel,
  output logic         flush_last,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [36:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [36:0]  scan_out,
  input  logic         test_mode,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int GROUPS = 8;

  logic                    core_rst_n;
  logic                    flush_rst_n;
  logic                    fabric_rst_n;
  logic [GROUPS-1:0]       group_rst_n;

  logic [GROUPS-1:0]       frag_valid;
  logic [GROUPS-1:0]       frag_ready;
  logic [GROUPS-1:0][8:0]  frag_pixel;
  logic [GROUPS-1:0][31:0] frag_depth;
  logic [GROUPS-1:0][31:0] frag_rgba;

  logic                    request_toggle;
  logic [2:0]              request_index;
  logic                    request_write;
  logic [9:0]              request_wdata;
  logic                    response_toggle;
  logic [31:0]             response_rdata;
  logic                    response_error;
  logic                    core_ready;

  logic [9:0]              threshold;
  logic                    clear_command;
  logic                    flush_command;
  logic                    clear_running;
  logic                    flush_running;
  logic                    clear_done;

  logic                    bist_mode;
  logic                    bist_request;
  logic                    bist_start;
  logic                    bist_finished;
  logic                    bist_clear;
  logic                    bist_running;
  logic                    bist_started;

  logic                    engine_request;
  logic                    engine_start;
  logic                    engine_finished;
  logic                    tiles_own_banks;

  // eastward buses, index g enters group g and index g + 1 leaves it
  /* verilator lint_off UNUSEDSIGNAL */
  logic [GROUPS:0]         hold;
  logic [GROUPS:0]         grant_mbist;
  logic [GROUPS:0]         grant_engine;
  logic [GROUPS:0][9:0]    tile_threshold;
  logic [GROUPS:0]         op_valid;
  logic [GROUPS:0]         op_write;
  logic [GROUPS:0][2:0]    op_group;
  logic [GROUPS:0]         op_bank;
  logic [GROUPS:0][7:0]    op_addr;
  logic [GROUPS:0]         bist_ce;
  logic [GROUPS:0]         bist_we;
  logic [GROUPS:0]         bist_data;
  logic [GROUPS:0][7:0]    bist_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  // westward buses, index g + 1 enters group g and index g leaves it
  logic [GROUPS:0]         idle_all;
  logic [GROUPS:0]         idle_any;
  logic [GROUPS:0]         chain_valid;
  logic [GROUPS:0][255:0]  chain_data;
  logic [GROUPS:0][15:0]   fail_mask;

  // resets
  oitc_reset_sync u_core_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_rst_n)
  );

  oitc_reset_sync u_flush_reset (
    .clk        (clk),
    .async_rst_n(rst_n),
    .test_mode  (test_mode),
    .rst_n      (flush_rst_n)
  );

  oitc_reset_sync u_fabric_reset (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .rst_n      (fabric_rst_n)
  );

  // fragment ports
  assign frag_valid = {frag7_valid, frag6_valid, frag5_valid, frag4_valid, frag3_valid, frag2_valid, frag1_valid, frag0_valid};
  assign frag_pixel = {frag7_pixel, frag6_pixel, frag5_pixel, frag4_pixel, frag3_pixel, frag2_pixel, frag1_pixel, frag0_pixel};
  assign frag_depth = {frag7_depth, frag6_depth, frag5_depth, frag4_depth, frag3_depth, frag2_depth, frag1_depth, frag0_depth};
  assign frag_rgba  = {frag7_rgba, frag6_rgba, frag5_rgba, frag4_rgba, frag3_rgba, frag2_rgba, frag1_rgba, frag0_rgba};
  assign frag0_ready = frag_ready[0];
  assign frag1_ready = frag_ready[1];
  assign frag2_ready = frag_ready[2];
  assign frag3_ready = frag_ready[3];
  assign frag4_ready = frag_ready[4];
  assign frag5_ready = frag_ready[5];
  assign frag6_ready = frag_ready[6];
  assign frag7_ready = frag_ready[7];

  // register access across the clocks
  oitc_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .rst_n          (fabric_rst_n),
    .core_rst_n     (core_rst_n),
    .core_ready     (core_ready),
    .hsel           (ahb_hsel),
    .haddr          (ahb_haddr),
    .htrans         (ahb_htrans),
    .hwrite         (ahb_hwrite),
    .hsize          (ahb_hsize),
    .hwdata         (ahb_hwdata),
    .hready         (ahb_hready),
    .hreadyout      (ahb_hreadyout),
    .hresp          (ahb_hresp),
    .hrdata         (ahb_hrdata),
    .request_toggle (request_toggle),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .response_toggle(response_toggle),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  oitc_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .fabric_rst_n   (fabric_rst_n),
    .request_toggle (request_toggle),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .response_toggle(response_toggle),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_ready     (core_ready),
    .threshold      (threshold),
    .clear_command  (clear_command),
    .flush_command  (flush_command),
    .clear_running  (clear_running),
    .flush_running  (flush_running),
    .clear_done     (clear_done),
    .bist_mode      (bist_mode),
    .bist_started   (bist_started),
    .bist_running   (bist_running),
    .bist_done      (mbist_done),
    .bist_fail      (mbist_fail),
    .fail_mask      (fail_mask[0])
  );

  // bank ownership
  oitc_bank_sched u_bank_sched (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .mbist_request  (bist_request),
    .engine_request (engine_request),
    .mbist_finished (bist_finished),
    .engine_finished(engine_finished),
    .idle_all       (idle_all[0]),
    .idle_any       (idle_any[0]),
    .hold           (hold[0]),
    .grant_mbist    (grant_mbist[0]),
    .grant_engine   (grant_engine[0]),
    .mbist_start    (bist_start),
    .engine_start   (engine_start),
    .tiles_own_banks(tiles_own_banks)
  );

  assign tile_threshold[0] = threshold;
  assign idle_all[GROUPS]  = 1'b1;
  assign idle_any[GROUPS]  = 1'b0;

  // clear and flush engine
  oitc_flush u_flush (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (flush_rst_n),
    .scan_en        (scan_en),
    .clear_command  (clear_command),
    .flush_command  (flush_command),
    .bist_mode      (bist_mode),
    .bist_clear     (bist_clear),
    .request        (engine_request),
    .start          (engine_start),
    .finished       (engine_finished),
    .tiles_own_banks(tiles_own_banks),
    .op_valid       (op_valid[0]),
    .op_write       (op_write[0]),
    .op_group       (op_group[0]),
    .op_bank        (op_bank[0]),
    .op_addr        (op_addr[0]),
    .chain_valid    (chain_valid[0]),
    .chain_data     (chain_data[0]),
    .flush_valid    (flush_valid),
    .flush_ready    (flush_ready),
    .flush_data     (flush_data),
    .flush_pixel    (flush_pixel),
    .flush_last     (flush_last),
    .clear_running  (clear_running),
    .flush_running  (flush_running),
    .clear_done     (clear_done)
  );

  assign chain_valid[GROUPS] = 1'b0;
  assign chain_data[GROUPS]  = '0;

  // memory bist
  oitc_mbist u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .mbist_en     (mbist_en),
    .bist_mode    (bist_mode),
    .request      (bist_request),
    .start        (bist_start),
    .finished     (bist_finished),
    .clear_request(bist_clear),
    .clear_done   (clear_done),
    .op_ce        (bist_ce[0]),
    .op_we        (bist_we[0]),
    .op_data      (bist_data[0]),
    .op_addr      (bist_addr[0]),
    .fail_mask    (fail_mask[0]),
    .running      (bist_running),
    .started      (bist_started),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  assign fail_mask[GROUPS] = '0;

  // groups, each bank 2g, tile g and bank 2g + 1 from west to east
  for (genvar g = 0; g < GROUPS; g++) begin : group
    logic                  tile_hold;
    logic                  tile_idle;
    logic [1:0]            tile_ce;
    logic [1:0]            tile_we;
    logic [1:0][7:0]       tile_addr;
    logic [1:0][255:0]     tile_wdata;
    logic [1:0]            engine_ce;
    logic [1:0]            engine_we;
    logic [1:0][7:0]       engine_addr;
    logic [1:0]            bank_ce;
    logic [1:0]            bank_we;
    logic [1:0][7:0]       bank_addr;
    logic [1:0][255:0]     bank_wdata;
    logic [1:0][255:0]     bank_rdata;

    oitc_reset_sync u_reset (
      .clk        (clk),
      .async_rst_n(rst_n),
      .test_mode  (test_mode),
      .rst_n      (group_rst_n[g])
    );

    oitc_tile u_tile (
      .clk           (clk),
      .rst_n         (group_rst_n[g]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[4*g+3:4*g]),
      .scan_out      (scan_out[4*g+3:4*g]),
      .frag_valid    (frag_valid[g]),
      .frag_pixel    (frag_pixel[g]),
      .frag_depth    (frag_depth[g]),
      .frag_rgba     (frag_rgba[g]),
      .frag_ready    (frag_ready[g]),
      .bank0_ce      (tile_ce[0]),
      .bank0_we      (tile_we[0]),
      .bank0_addr    (tile_addr[0]),
      .bank0_wdata   (tile_wdata[0]),
      .bank0_rdata   (bank_rdata[0]),
      .bank1_ce      (tile_ce[1]),
      .bank1_we      (tile_we[1]),
      .bank1_addr    (tile_addr[1]),
      .bank1_wdata   (tile_wdata[1]),
      .bank1_rdata   (bank_rdata[1]),
      .tile_hold     (tile_hold),
      .tile_idle     (tile_idle),
      .tile_threshold(tile_threshold[g+1])
    );

    oitc_bank_stage u_bank_stage (
      .clk             (clk),
      .rst_n           (group_rst_n[g]),
      .hold_in         (hold[g]),
      .grant_mbist_in  (grant_mbist[g]),
      .grant_engine_in (grant_engine[g]),
      .threshold_in    (tile_threshold[g]),
      .hold_out        (hold[g+1]),
      .grant_mbist_out (grant_mbist[g+1]),
      .grant_engine_out(grant_engine[g+1]),
      .threshold_out   (tile_threshold[g+1]),
      .idle_all_in     (idle_all[g+1]),
      .idle_any_in     (idle_any[g+1]),
      .idle_all_out    (idle_all[g]),
      .idle_any_out    (idle_any[g]),
      .tile_idle       (tile_idle),
      .tile_hold       (tile_hold)
    );

    oitc_flush_group #(
      .GROUP(g)
    ) u_flush_group (
      .clk            (clk),
      .rst_n          (group_rst_n[g]),
      .scan_en        (scan_en),
      .op_valid_in    (op_valid[g]),
      .op_write_in    (op_write[g]),
      .op_group_in    (op_group[g]),
      .op_bank_in     (op_bank[g]),
      .op_addr_in     (op_addr[g]),
      .op_valid_out   (op_valid[g+1]),
      .op_write_out   (op_write[g+1]),
      .op_group_out   (op_group[g+1]),
      .op_bank_out    (op_bank[g+1]),
      .op_addr_out    (op_addr[g+1]),
      .bank_ce        (engine_ce),
      .bank_we        (engine_we),
      .bank_addr      (engine_addr),
      .bank_rdata     (bank_rdata),
      .chain_valid_in (chain_valid[g+1]),
      .chain_data_in  (chain_data[g+1]),
      .chain_valid_out(chain_valid[g]),
      .chain_data_out (chain_data[g])
    );

    oitc_mbist_group #(
      .GROUP(g)
    ) u_mbist_group (
      .clk        (clk),
      .rst_n      (group_rst_n[g]),
      .op_ce_in   (bist_ce[g]),
      .op_we_in   (bist_we[g]),
      .op_data_in (bist_data[g]),
      .op_addr_in (bist_addr[g]),
      .op_ce_out  (bist_ce[g+1]),
      .op_we_out  (bist_we[g+1]),
      .op_data_out(bist_data[g+1]),
      .op_addr_out(bist_addr[g+1]),
      .bank_rdata (bank_rdata),
      .fail_in    (fail_mask[g+1]),
      .fail_out   (fail_mask[g])
    );

    for (genvar b = 0; b < 2; b++) begin : bank
      oitc_bank_mux u_bank_mux (
        .clk         (clk),
        .rst_n       (group_rst_n[g]),
        .hold        (hold[g+1]),
        .idle        (tile_idle),
        .grant_mbist (grant_mbist[g+1]),
        .grant_engine(grant_engine[g+1]),
        .tile_ce     (tile_ce[b]),
        .tile_we     (tile_we[b]),
        .tile_addr   (tile_addr[b]),
        .tile_wdata  (tile_wdata[b]),
        .engine_ce   (engine_ce[b]),
        .engine_we   (engine_we[b]),
        .engine_addr (engine_addr[b]),
        .mbist_ce    (bist_ce[g+1]),
        .mbist_we    (bist_we[g+1]),
        .mbist_addr  (bist_addr[g+1]),
        .mbist_data  (bist_data[g+1]),
        .bank_ce     (bank_ce[b]),
        .bank_we     (bank_we[b]),
        .bank_addr   (bank_addr[b]),
        .bank_wdata  (bank_wdata[b])
      );

      oitc_sram u_sram (
        .clk  (clk),
        .ce   (bank_ce[b]),
        .we   (bank_we[b]),
        .addr (bank_addr[b]),
        .wdata(bank_wdata[b]),
        .rdata(bank_rdata[b])
      );
    end
  end

  // the top's own chains are stitched by the flow
  assign scan_out[36:32] = '0;

endmodule
