module oitc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TILES = 8;
  localparam int PIXELS = 4096;
  localparam int CLEAR_CYCLES = 256;
  localparam logic [31:0] EMPTY_DEPTH = 32'h7F80_0000;
  localparam logic [255:0] EMPTY_RECORD = {4{32'h0000_0000, EMPTY_DEPTH}};
  localparam logic [31:0] ID_VALUE = 32'h4F49_5443;
  localparam int unsigned THRESHOLD_RESET = 10'h3FF;

  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h00C;
  localparam logic [11:0] REG_BIST_FAIL = 12'h010;

  localparam logic [31:0] COMMAND_CLEAR = 32'h1;
  localparam logic [31:0] COMMAND_FLUSH = 32'h2;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'd2;

  // minimum reset lengths of the specification
  localparam int CORE_RESET_CORE_CYCLES = 20;
  localparam int CORE_RESET_FABRIC_CYCLES = 5;
  localparam int FABRIC_RESET_FABRIC_CYCLES = 4;
  localparam int FABRIC_RESET_CORE_CYCLES = 4;

  localparam int FLUSH_TIMEOUT_CYCLES = 100000;
  localparam int BIST_DONE_CYCLES = 2863;

  typedef enum int {
    AHB_OKAY,
    AHB_ERROR,
    AHB_ABORTED,
    AHB_HUNG
  } ahb_result_t;

  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_TOGGLE,
    READY_BURST
  } ready_mode_t;

  typedef struct packed {
    logic        bubble;
    logic [8:0]  pixel;
    logic [31:0] depth;
    logic [31:0] rgba;
  } fragment_t;

  // clocks, each held low while its enable is off
  real  core_period = 0.909;
  real  fabric_period = 2.5;
  bit   core_clock_on = 1'b1;
  bit   fabric_clock_on = 1'b1;
  logic clk = 1'b0;
  logic hclk = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    forever begin
      #(core_period - high) clk = core_clock_on;
      #(high) clk = 1'b0;
    end
  end

  // the fabric clock starts at a random phase to the core clock
  initial begin
    #($urandom_range(2499, 1) / 1000.0);
    forever begin
      #(fabric_period / 2.0) hclk = ~hclk & fabric_clock_on;
    end
  end

  // design ports
  logic              rst_n = 1'b0;
  logic              hresetn = 1'b0;
  logic [TILES-1:0]  frag_valid = '0;
  logic [TILES-1:0]  frag_ready;
  logic [8:0]        frag_pixel [TILES];
  logic [31:0]       frag_depth [TILES];
  logic [31:0]       frag_rgba [TILES];
  logic              flush_valid;
  logic              flush_ready = 1'b1;
  logic [255:0]      flush_data;
  logic [11:0]       flush_pixel;
  logic              flush_last;
  logic              ahb_hsel = 1'b0;
  logic [11:0]       ahb_haddr = '0;
  logic [1:0]        ahb_htrans = HTRANS_IDLE;
  logic              ahb_hwrite = 1'b0;
  logic [2:0]        ahb_hsize = HSIZE_WORD;
  logic [31:0]       ahb_hwdata = '0;
  logic              ahb_hreadyout;
  logic              ahb_hresp;
  logic [31:0]       ahb_hrdata;
  logic              mbist_en = 1'b0;
  logic              mbist_done;
  logic              mbist_fail;
  logic [36:0]       scan_out;

  initial begin
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      frag_pixel[tile] = '0;
      frag_depth[tile] = '0;
      frag_rgba[tile] = '0;
    end
  end

  oitc_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .frag0_valid  (frag_valid[0]),
    .frag0_ready  (frag_ready[0]),
    .frag0_pixel  (frag_pixel[0]),
    .frag0_depth  (frag_depth[0]),
    .frag0_rgba   (frag_rgba[0]),
    .frag1_valid  (frag_valid[1]),
    .frag1_ready  (frag_ready[1]),
    .frag1_pixel  (frag_pixel[1]),
    .frag1_depth  (frag_depth[1]),
    .frag1_rgba   (frag_rgba[1]),
    .frag2_valid  (frag_valid[2]),
    .frag2_ready  (frag_ready[2]),
    .frag2_pixel  (frag_pixel[2]),
    .frag2_depth  (frag_depth[2]),
    .frag2_rgba   (frag_rgba[2]),
    .frag3_valid  (frag_valid[3]),
    .frag3_ready  (frag_ready[3]),
    .frag3_pixel  (frag_pixel[3]),
    .frag3_depth  (frag_depth[3]),
    .frag3_rgba   (frag_rgba[3]),
    .frag4_valid  (frag_valid[4]),
    .frag4_ready  (frag_ready[4]),
    .frag4_pixel  (frag_pixel[4]),
    .frag4_depth  (frag_depth[4]),
    .frag4_rgba   (frag_rgba[4]),
    .frag5_valid  (frag_valid[5]),
    .frag5_ready  (frag_ready[5]),
    .frag5_pixel  (frag_pixel[5]),
    .frag5_depth  (frag_depth[5]),
    .frag5_rgba   (frag_rgba[5]),
    .frag6_valid  (frag_valid[6]),
    .frag6_ready  (frag_ready[6]),
    .frag6_pixel  (frag_pixel[6]),
    .frag6_depth  (frag_depth[6]),
    .frag6_rgba   (frag_rgba[6]),
    .frag7_valid  (frag_valid[7]),
    .frag7_ready  (frag_ready[7]),
    .frag7_pixel  (frag_pixel[7]),
    .frag7_depth  (frag_depth[7]),
    .frag7_rgba   (frag_rgba[7]),
    .flush_valid  (flush_valid),
    .flush_ready  (flush_ready),
    .flush_data   (flush_data),
    .flush_pixel  (flush_pixel),
    .flush_last   (flush_last),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hreadyout),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .ahb_hrdata   (ahb_hrdata),
    .scan_en      (1'b0),
    .scan_in      (37'd0),
    .scan_out     (scan_out),
    .test_mode    (1'b0),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // bookkeeping
  string   test_name = "";
  int      errors = 0;
  int      records_checked = 0;
  int      checks_done = 0;
  longint  core_cycle = 0;
  longint  release_cycle = -1000000;
  longint  fragments_accepted = 0;

  always @(posedge clk) begin
    core_cycle <= core_cycle + 1;
  end

  function automatic void error(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // scoreboard model of the records
  logic [255:0] model_record [PIXELS];
  int unsigned  model_threshold = THRESHOLD_RESET;
  int unsigned  code_table [256];
  fragment_t    accept_log [TILES][$];
  longint       accept_cycle [TILES][$];

  initial begin
    /* verilator unroll_disable */
    for (int alpha = 0; alpha < 256; alpha++) begin
      code_table[alpha] = int'($floor(16.0 * $ln(256.0 / (256.0 - alpha)) / $ln(2.0) + 0.5));
    end
    /* verilator unroll_disable */
    for (int index = 0; index < PIXELS; index++) begin
      model_record[index] = EMPTY_RECORD;
    end
  end

  function automatic logic [31:0] order_key(input logic [31:0] depth);
    return depth[31] ? ~depth : depth ^ 32'h8000_0000;
  endfunction

  function automatic bit is_discarded(input logic [31:0] depth);
    return depth[30:23] == 8'hFF && depth != 32'hFF80_0000;
  endfunction

  function automatic logic [31:0] over(input logic [31:0] near, input logic [31:0] far);
    logic [31:0] result;
    int unsigned scale;
    int unsigned channel;
    scale = 255 - near[31:24];
    scale = scale + (scale >> 7);
    for (int c = 0; c < 4; c++) begin
      channel = near[8*c +: 8] + ((scale * far[8*c +: 8] + 128) >> 8);
      result[8*c +: 8] = channel > 255 ? 8'd255 : channel[7:0];
    end
    return result;
  endfunction

  function automatic logic [255:0] apply_fragment(input logic [255:0] record, input logic [31:0] depth,
                                                 input logic [31:0] rgba, input int unsigned threshold);
    logic [63:0]  entries [5];
    logic [255:0] result;
    int           position;
    int unsigned  code_sum;
    if (is_discarded(depth)) begin
      return record;
    end
    position = 0;
    code_sum = 0;
    for (int layer = 0; layer < 4; layer++) begin
      if (order_key(record[64*layer +: 32]) <= order_key(depth)) begin
        position++;
      end
      code_sum += code_table[record[64*layer + 56 +: 8]];
    end
    if (position == 4 && record[223:192] != EMPTY_DEPTH && code_sum >= threshold) begin
      return record;
    end
    for (int entry = 0; entry < 5; entry++) begin
      if (entry < position) begin
        entries[entry] = record[64*entry +: 64];
      end else if (entry == position) begin
        entries[entry] = {rgba, depth};
      end else begin
        entries[entry] = record[64*(entry-1) +: 64];
      end
    end
    result[191:0] = {entries[2], entries[1], entries[0]};
    result[223:192] = entries[3][31:0];
    result[255:224] = over(entries[3][63:32], entries[4][63:32]);
    return result;
  endfunction

  function automatic void model_clear();
    /* verilator unroll_disable */
    for (int index = 0; index < PIXELS; index++) begin
      model_record[index] = EMPTY_RECORD;
    end
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      accept_log[tile].delete();
      accept_cycle[tile].delete();
    end
  endfunction

  function automatic int layer_count(input logic [255:0] record);
    int count = 0;
    for (int layer = 0; layer < 4; layer++) begin
      if (record[64*layer +: 32] != EMPTY_DEPTH) begin
        count++;
      end
    end
    return count;
  endfunction

  // fragment ports
  fragment_t port_queue [TILES][$];
  fragment_t port_current [TILES];

  function automatic void accept_fragment(input int tile, input fragment_t fragment);
    int index;
    index = tile * 512 + fragment.pixel;
    if (core_cycle - release_cycle < CLEAR_CYCLES) begin
      error($sformatf("tile %0d accepted a fragment %0d cycles after rst_n was released, before the automatic clear can have ended",
                      tile, core_cycle - release_cycle));
    end
    model_record[index] = apply_fragment(model_record[index], fragment.depth, fragment.rgba, model_threshold);
    accept_log[tile].push_back(fragment);
    accept_cycle[tile].push_back(core_cycle);
    fragments_accepted++;
  endfunction

  always @(posedge clk) begin
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      if (frag_valid[tile] && frag_ready[tile]) begin
        accept_fragment(tile, port_current[tile]);
      end
      if (!frag_valid[tile] || frag_ready[tile]) begin
        if (port_queue[tile].size() != 0) begin
          port_current[tile] = port_queue[tile].pop_front();
          frag_valid[tile] <= !port_current[tile].bubble;
          frag_pixel[tile] <= port_current[tile].pixel;
          frag_depth[tile] <= port_current[tile].depth;
          frag_rgba[tile] <= port_current[tile].rgba;
        end else begin
          frag_valid[tile] <= 1'b0;
        end
      end
    end
  end

  function automatic bit ports_empty();
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      if (port_queue[tile].size() != 0) begin
        return 1'b0;
      end
    end
    return frag_valid == '0;
  endfunction

  // throughput over cycles in which every port holds a fragment
  bit     measure_on = 1'b0;
  longint measure_cycles = 0;
  longint measure_moved = 0;

  always @(posedge clk) begin
    if (measure_on && frag_valid == '1) begin
      measure_cycles++;
      measure_moved += $countones(frag_valid & frag_ready);
    end
  end

  // flush port
  ready_mode_t  flush_ready_mode = READY_HIGH;
  int           flush_ready_count = 0;
  bit           flush_expected = 1'b0;
  bit           flush_capture = 1'b0;
  int           flush_next = 0;
  int           flushes_done = 0;
  logic [255:0] flush_captured [PIXELS];
  bit           flush_offered = 1'b0;
  logic [268:0] flush_offer;
  longint       flush_first_cycle = 0;
  longint       flush_last_cycle = 0;

  always @(posedge clk) begin
    case (flush_ready_mode)
      READY_HIGH: flush_ready <= 1'b1;
      READY_RANDOM: flush_ready <= $urandom_range(1, 0) == 1;
      READY_TOGGLE: flush_ready <= !flush_ready;
      READY_BURST: begin
        if (flush_ready_count == 0) begin
          flush_ready <= !flush_ready;
          flush_ready_count = $urandom_range(40, 1);
        end else begin
          flush_ready_count--;
        end
      end
    endcase
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (flush_offered && !(flush_valid && {flush_pixel, flush_last, flush_data} == flush_offer)) begin
        error("a flushed record changed or was withdrawn before it moved");
      end
      flush_offered = flush_valid && !flush_ready;
      flush_offer = {flush_pixel, flush_last, flush_data};
      if (flush_valid && !flush_expected) begin
        error($sformatf("flush_valid high (pixel %0d) with no FLUSH written", flush_pixel));
      end
      if (flush_valid && flush_ready) begin
        if (flush_pixel != 12'(flush_next)) begin
          error($sformatf("flush offered pixel %0d, expected %0d", flush_pixel, flush_next));
        end
        if (flush_last != (flush_pixel == 12'd4095)) begin
          error($sformatf("flush_last is %0d with pixel %0d", flush_last, flush_pixel));
        end
        if (flush_capture) begin
          flush_captured[flush_pixel] = flush_data;
        end else begin
          if (flush_data !== model_record[flush_pixel]) begin
            error($sformatf("record of pixel %0d (tile %0d pixel %0d)\n  flushed  %h\n  expected %h",
                            flush_pixel, flush_pixel[11:9], flush_pixel[8:0], flush_data, model_record[flush_pixel]));
          end
          records_checked++;
        end
        model_record[flush_pixel] = EMPTY_RECORD;
        if (flush_pixel == 12'd0) begin
          flush_first_cycle = core_cycle;
        end
        flush_next = flush_pixel + 1;
        if (flush_last) begin
          flush_last_cycle = core_cycle;
          flushes_done++;
          flush_expected = 1'b0;
          flush_next = 0;
        end
      end
    end else begin
      flush_offered = 1'b0;
    end
  end

  // reset behaviour at the ports
  int core_reset_edges = 0;
  int fabric_reset_edges = 0;
  bit fabric_reset_reported = 1'b0;

  always @(negedge rst_n) begin
    model_clear();
    model_threshold = THRESHOLD_RESET;
    flush_expected = 1'b0;
    flush_next = 0;
    #0.001;
    if (frag_ready !== '0 || flush_valid !== 1'b0) begin
      error($sformatf("frag_ready %b flush_valid %b just after rst_n fell", frag_ready, flush_valid));
    end
  end

  always @(posedge rst_n) begin
    release_cycle = core_cycle;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 1 && (frag_ready !== '0 || flush_valid !== 1'b0)) begin
        error($sformatf("frag_ready %b flush_valid %b while rst_n is low", frag_ready, flush_valid));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  // AHB-Lite (Reset): a slave drives HREADYOUT high, with an OKAY response, while HRESETn is asserted.
  // hreadyout is judged at every edge of the reset; hresp, which the synchronized reset clears, from the
  // third edge on, once the reset has acted on registers that may start at any value
  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_reset_edges++;
      if ((ahb_hreadyout !== 1'b1 || (fabric_reset_edges > 2 && ahb_hresp !== 1'b0)) && !fabric_reset_reported) begin
        error($sformatf("hreadyout %b hresp %b while hresetn is low, expected 1 and 0", ahb_hreadyout, ahb_hresp));
        fabric_reset_reported = 1'b1;
      end
    end else begin
      fabric_reset_edges = 0;
      fabric_reset_reported = 1'b0;
    end
  end


  // AHB-Lite master
  function automatic string result_name(input ahb_result_t result);
    case (result)
      AHB_OKAY: return "OKAY";
      AHB_ERROR: return "ERROR";
      AHB_ABORTED: return "aborted by hresetn";
      default: return "hung";
    endcase
  endfunction

  // the simulator can resume a process that starts waiting in the time step of an edge on that
  // same edge, so every wait below insists on a later time
  task automatic core_edge();
    realtime now;
    now = $realtime;
    do begin
      @(posedge clk);
    end while ($realtime == now);
  endtask

  task automatic fabric_edge();
    realtime now;
    now = $realtime;
    do begin
      @(posedge hclk);
    end while ($realtime == now);
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) core_edge();
  endtask

  // one process drives every transfer, so the tasks below stay small where they are inlined
  bit          ahb_request = 1'b0;
  logic [1:0]  request_trans;
  bit          request_select;
  bit          request_write;
  logic [11:0] request_address;
  logic [2:0]  request_size;
  logic [31:0] request_data;
  ahb_result_t response_result;
  logic [31:0] response_data;
  int          response_waits;

  // inputs change 10 ps after an edge and never on it, so the design samples them at the next edge
  localparam real DRIVE_DELAY = 0.01;

  // every input that the protocol leaves free takes a new random value in each hclk cycle, so that a slave
  // sampling one at the wrong time is seen
  bit      address_phase = 1'b0;
  bit      write_data_phase = 1'b0;
  realtime fabric_rise = 0.0;

  function automatic void drive_idle_address();
    ahb_hsel = $urandom_range(1, 0) == 1;
    ahb_htrans = ahb_hsel ? ($urandom_range(3, 0) == 0 ? HTRANS_BUSY : HTRANS_IDLE) : 2'($urandom);
    ahb_haddr = $urandom_range(1, 0) == 1 ? 12'($urandom) : 12'($urandom_range(5, 0) * 4);
    ahb_hwrite = 1'($urandom);
    ahb_hsize = 3'($urandom);
  endfunction

  always @(posedge hclk) begin
    fabric_rise = $realtime;
    #(DRIVE_DELAY);
    if (!address_phase) begin
      drive_idle_address();
    end
    if (!write_data_phase) begin
      ahb_hwdata = $urandom;
    end
  end

  // the reset ends every transfer, so nothing is held from its assertion on
  always @(negedge hresetn) begin
    write_data_phase = 1'b0;
    drive_idle_address();
    ahb_hwdata = $urandom;
  end

  initial begin
    bit error_first;
    forever begin
      wait (ahb_request);
      error_first = 1'b0;
      response_data = '0;
      response_waits = 0;
      // a request made on the core clock can land on an hclk edge, so it moves off the edge
      #(DRIVE_DELAY);
      while ($realtime - fabric_rise < DRIVE_DELAY / 2.0
             || $realtime - fabric_rise > fabric_period - DRIVE_DELAY / 2.0) begin
        #(DRIVE_DELAY);
      end
      ahb_hsel = request_select;
      ahb_htrans = request_trans;
      ahb_haddr = request_address;
      ahb_hwrite = request_write;
      ahb_hsize = request_size;
      address_phase = 1'b1;
      do begin
        fabric_edge();
      end while (hresetn && !ahb_hreadyout);
      address_phase = 1'b0;
      write_data_phase = hresetn && request_select && request_trans[1] && request_write;
      #(DRIVE_DELAY);
      drive_idle_address();
      if (write_data_phase) begin
        ahb_hwdata = request_data;
      end
      if (!hresetn) begin
        response_result = AHB_ABORTED;
      end else begin
        forever begin
          fabric_edge();
          if (!hresetn) begin
            response_result = AHB_ABORTED;
            break;
          end
          if (error_first) begin
            if (!ahb_hreadyout || !ahb_hresp) begin
              error("ERROR response is not two cycles long");
            end
            response_result = AHB_ERROR;
            break;
          end
          if (ahb_hreadyout) begin
            if (ahb_hresp) begin
              error("ERROR response without its first cycle");
            end
            response_result = ahb_hresp ? AHB_ERROR : AHB_OKAY;
            response_data = ahb_hrdata;
            break;
          end
          error_first = ahb_hresp;
          response_waits++;
          if (response_waits > 2000) begin
            error("hreadyout stuck low");
            response_result = AHB_HUNG;
            break;
          end
        end
        if (write_data_phase && response_result == AHB_OKAY && ahb_hrdata !== 32'h0) begin
          error($sformatf("write to 0x%03h answered OKAY with hrdata 0x%08h, expected 0", request_address,
                          ahb_hrdata));
        end
      end
      write_data_phase = 1'b0;
      ahb_request = 1'b0;
    end
  end

  // an idle bus gets zero-wait OKAY once the slave has left hresetn
  int  fabric_release_edges = 0;
  bit  monitor_data_phase = 1'b0;

  // the count also restarts at the assertion, because hclk may be stopped through the whole reset
  always @(negedge hresetn) begin
    fabric_release_edges = 0;
    monitor_data_phase = 1'b0;
  end

  always @(posedge hclk) begin
    if (!hresetn) begin
      fabric_release_edges = 0;
      monitor_data_phase = 1'b0;
    end else begin
      if (fabric_release_edges < 3) begin
        fabric_release_edges++;
      end
      if (monitor_data_phase) begin
        monitor_data_phase = !ahb_hreadyout;
      end else if (fabric_release_edges >= 3 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
        error($sformatf("idle bus answered hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_hreadyout && ahb_hsel && ahb_htrans[1]) begin
        monitor_data_phase = 1'b1;
      end
    end
  end

  task automatic ahb_transfer(input logic [1:0] trans, input bit select, input bit write,
                              input logic [11:0] address, input logic [2:0] size, input logic [31:0] write_data,
                              output ahb_result_t result, output logic [31:0] read_data, output int wait_cycles);
    request_trans = trans;
    request_select = select;
    request_write = write;
    request_address = address;
    request_size = size;
    request_data = write_data;
    ahb_request = 1'b1;
    wait (!ahb_request);
    result = response_result;
    read_data = response_data;
    wait_cycles = response_waits;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data, output ahb_result_t result);
    logic [31:0] unused;
    int          waits;
    ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b1, address, HSIZE_WORD, data, result, unused, waits);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data, output ahb_result_t result);
    int waits;
    ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b0, address, HSIZE_WORD, 32'h0, result, data, waits);
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] data, input ahb_result_t expected,
                              input string what);
    ahb_result_t result;
    reg_write(address, data, result);
    if (result != expected) begin
      error($sformatf("%s: write 0x%08h to 0x%03h answered %s, expected %s", what, data, address,
                      result_name(result), result_name(expected)));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected_data,
                             input ahb_result_t expected, input string what);
    ahb_result_t result;
    logic [31:0] data;
    reg_read(address, data, result);
    if (result != expected) begin
      error($sformatf("%s: read of 0x%03h answered %s, expected %s", what, address, result_name(result),
                      result_name(expected)));
    end else if (result == AHB_OKAY && data !== expected_data) begin
      error($sformatf("%s: read of 0x%03h gave 0x%08h, expected 0x%08h", what, address, data, expected_data));
    end
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data, input string what);
    ahb_result_t result;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 50; attempt++) begin
      reg_read(address, data, result);
      if (result == AHB_OKAY) begin
        return;
      end
    end
    error($sformatf("%s: read of 0x%03h never answered OKAY", what, address));
  endtask

  task automatic set_threshold(input int unsigned value);
    expect_write(REG_THRESHOLD, value, AHB_OKAY, "THRESHOLD");
    model_threshold = value & 32'h3FF;
  endtask

  // polls STATUS until the core answers and nothing runs
  task automatic wait_core_idle(input string what);
    ahb_result_t result;
    logic [31:0] status;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 4000; attempt++) begin
      reg_read(REG_STATUS, status, result);
      if (result == AHB_OKAY && status[2:0] == 3'b000) begin
        return;
      end
    end
    error($sformatf("%s: the core never became ready and idle", what));
  endtask

  // resets
  task automatic hold_for(input int core_cycles, input int fabric_cycles);
    fork
      wait_core_cycles(core_cycles);
      repeat (fabric_cycles) fabric_edge();
    join
  endtask

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
    #(core_period * 0.1);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse();
    hresetn = 1'b0;
    hold_for(FABRIC_RESET_CORE_CYCLES, FABRIC_RESET_FABRIC_CYCLES);
    #(core_period * 0.1);
    hresetn = 1'b1;
  endtask

  task automatic random_sub_cycle_delay();
    #(core_period * $urandom_range(90, 5) / 100.0);
  endtask

  task automatic power_up(input bit with_bist);
    mbist_en = with_bist;
    rst_n = 1'b0;
    hresetn = 1'b0;
    hold_for(CORE_RESET_CORE_CYCLES + 2, CORE_RESET_FABRIC_CYCLES + 2);
    hresetn = 1'b1;
    random_sub_cycle_delay();
    rst_n = 1'b1;
    repeat (4) fabric_edge();
    if (!with_bist) begin
      wait_core_idle("power-up");
      wait_tiles_ready();
    end
  endtask

  // both resets held for their minimum lengths with both clocks running, then released in a random order
  task automatic hold_and_release_both();
    hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
    random_sub_cycle_delay();
    if ($urandom_range(1, 0) == 1) begin
      rst_n = 1'b1;
      #($urandom_range(3000, 1) / 1000.0);
      hresetn = 1'b1;
    end else begin
      hresetn = 1'b1;
      #($urandom_range(3000, 1) / 1000.0);
      rst_n = 1'b1;
    end
  endtask

  // power-up with one clock starting late, both resets held until it runs and then for their minimum lengths
  task automatic power_up_late_clock(input bit core_late);
    string what;
    what = core_late ? "power-up with the core clock late" : "power-up with the fabric clock late";
    mbist_en = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    core_clock_on = !core_late;
    fabric_clock_on = core_late;
    if (core_late) begin
      repeat ($urandom_range(40, 12)) fabric_edge();
    end else begin
      wait_core_cycles($urandom_range(100, 30));
    end
    random_sub_cycle_delay();
    core_clock_on = 1'b1;
    fabric_clock_on = 1'b1;
    hold_and_release_both();
    check_after_both_resets(what);
  endtask

  task automatic check_after_both_resets(input string what);
    int unsigned value;
    expect_read(REG_ID, ID_VALUE, AHB_ERROR, {what, ": access in the first cycle after the release"});
    wait_core_idle(what);
    wait_tiles_ready();
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, what);
    expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, {what, ": THRESHOLD"});
    expect_read(REG_BIST_FAIL, 32'h0, AHB_OKAY, {what, ": BIST_FAIL"});
    wait_core_cycles(100);
    expect_read(REG_STATUS, 32'h0, AHB_OKAY, {what, ": STATUS"});
    if (mbist_done || mbist_fail) begin
      error($sformatf("%s: mbist_done %b mbist_fail %b", what, mbist_done, mbist_fail));
    end
    value = $urandom_range(1022, 0);
    set_threshold(value);
    expect_read(REG_THRESHOLD, value, AHB_OKAY, {what, ": THRESHOLD written"});
  endtask

  task automatic wait_tiles_ready();
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 2000; cycle++) begin
      core_edge();
      if (frag_ready == '1) begin
        return;
      end
    end
    error("frag_ready did not rise on every port");
  endtask

  task automatic wait_ports_drained();
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 400000; cycle++) begin
      core_edge();
      if (ports_empty()) begin
        wait_core_cycles(40);
        return;
      end
    end
    error("fragment ports did not drain");
  endtask

  // flush runs
  task automatic start_flush(input string what);
    ahb_result_t result;
    logic [31:0] status;
    flush_expected = 1'b1;
    expect_write(REG_COMMAND, COMMAND_FLUSH, AHB_OKAY, {what, ": FLUSH"});
    reg_read(REG_STATUS, status, result);
    if (result != AHB_OKAY || status[1] != 1'b1) begin
      error($sformatf("%s: STATUS %s 0x%08h right after FLUSH, expected flush running", what, result_name(result),
                      status));
    end
  endtask

  task automatic finish_flush(input int flushes_before, input string what);
    /* verilator unroll_disable */
    for (int cycle = 0; cycle < FLUSH_TIMEOUT_CYCLES && flushes_done == flushes_before; cycle++) begin
      core_edge();
    end
    if (flushes_done == flushes_before) begin
      error($sformatf("%s: FLUSH did not finish (next pixel %0d)", what, flush_next));
      flush_expected = 1'b0;
    end
    wait_core_idle(what);
    flush_ready_mode = READY_HIGH;
    checks_done++;
  endtask

  task automatic flush_and_check(input string what, input ready_mode_t mode);
    int flushes_before;
    wait_ports_drained();
    flush_ready_mode = mode;
    flush_capture = 1'b0;
    flushes_before = flushes_done;
    start_flush(what);
    finish_flush(flushes_before, what);
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      accept_log[tile].delete();
    end
  endtask

  task automatic flush_and_capture(input string what, input ready_mode_t mode);
    int flushes_before;
    flush_ready_mode = mode;
    flush_capture = 1'b1;
    flushes_before = flushes_done;
    start_flush(what);
    finish_flush(flushes_before, what);
    flush_capture = 1'b0;
  endtask

  // stimulus
  logic [31:0] depth_pool [TILES][8];

  function automatic void new_depth_pool();
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      /* verilator unroll_disable */
      for (int entry = 0; entry < 8; entry++) begin
        depth_pool[tile][entry] = {1'b0, 8'($urandom_range(8'h84, 8'h7E)), 23'($urandom)};
      end
    end
  endfunction

  function automatic logic [31:0] special_depth();
    case ($urandom_range(10, 0))
      0: return 32'h7F80_0000;
      1: return 32'h7FC0_0000;
      2: return 32'h7F80_0001;
      3: return 32'hFFC0_0000;
      4: return 32'hFF80_0000;
      5: return 32'h8000_0000;
      6: return 32'h0000_0000;
      7: return 32'h0000_0001;
      8: return 32'h8000_0001;
      9: return 32'hBF80_0000;
      default: return 32'hC2C8_0000;
    endcase
  endfunction

  function automatic logic [31:0] random_depth(input int tile, input int special_percent);
    int choice;
    choice = $urandom_range(99, 0);
    if (choice < special_percent) begin
      return special_depth();
    end
    if (choice < 40) begin
      return depth_pool[tile][$urandom_range(7, 0)];
    end
    return {1'b0, 8'($urandom_range(8'h84, 8'h7E)), 23'($urandom)};
  endfunction

  function automatic logic [31:0] random_colour();
    logic [7:0] alpha;
    logic [7:0] channel [3];
    case ($urandom_range(5, 0))
      0: alpha = 8'd0;
      1: alpha = 8'd255;
      default: alpha = 8'($urandom);
    endcase
    /* verilator unroll_disable */
    for (int c = 0; c < 3; c++) begin
      channel[c] = $urandom_range(9, 0) < 2 ? 8'($urandom) : 8'($urandom_range(alpha, 0));
    end
    return {alpha, channel[2], channel[1], channel[0]};
  endfunction

  function automatic void push_fragment(input int tile, input logic [8:0] pixel, input logic [31:0] depth,
                                        input logic [31:0] rgba);
    port_queue[tile].push_back('{bubble: 1'b0, pixel: pixel, depth: depth, rgba: rgba});
  endfunction

  function automatic void push_bubble(input int tile);
    port_queue[tile].push_back('{bubble: 1'b1, pixel: 9'd0, depth: 32'd0, rgba: 32'd0});
  endfunction

  function automatic void push_random(input int tile, input logic [8:0] pixel, input int special_percent);
    push_fragment(tile, pixel, random_depth(tile, special_percent), random_colour());
  endfunction

  // distinct pixel addresses of one bank, in random order
  function automatic void shuffled_addresses(output logic [7:0] addresses [256]);
    /* verilator unroll_disable */
    for (int address = 0; address < 256; address++) begin
      addresses[address] = 8'(address);
    end
    /* verilator unroll_disable */
    for (int address = 255; address > 0; address--) begin
      int other;
      logic [7:0] swap;
      other = $urandom_range(address, 0);
      swap = addresses[address];
      addresses[address] = addresses[other];
      addresses[other] = swap;
    end
  endfunction

  task automatic measure_stream(input string what);
    real figure;
    wait_tiles_ready();
    measure_cycles = 0;
    measure_moved = 0;
    measure_on = 1'b1;
    while (!ports_empty()) begin
      core_edge();
    end
    core_edge();
    measure_on = 1'b0;
    figure = measure_cycles == 0 ? 0.0 : 8.0 * real'(measure_moved) / real'(8 * measure_cycles);
    $display("%s: %0d fragments moved in %0d cycles with every port holding a fragment", what, measure_moved,
             measure_cycles);
    $display("FIGURE fragments_per_cycle %0.3f", figure);
    if (measure_cycles == 0 || measure_moved != 8 * measure_cycles) begin
      error($sformatf("%s: %0.3f fragments per cycle, the specification requires 8", what, figure));
    end
  endtask

  // power virus with alternating banks, where every fragment is nearest and every list shifts and merges
  task automatic test_virus();
    localparam int ROUNDS = 48;
    localparam int SET = 64;
    logic [7:0] even [256];
    logic [7:0] odd [256];
    real start_ns;
    power_up(1'b0);
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      shuffled_addresses(even);
      shuffled_addresses(odd);
      /* verilator unroll_disable */
      for (int round = 0; round < ROUNDS; round++) begin
        /* verilator unroll_disable */
        for (int slot = 0; slot < SET; slot++) begin
          logic [8:0] pixel;
          logic [7:0] alpha;
          pixel = slot[0] ? {odd[slot/2], 1'b1} : {even[slot/2], 1'b0};
          alpha = 8'($urandom_range(224, 32));
          push_fragment(tile, pixel, {1'b0, 8'h80, 8'(ROUNDS - round), 15'($urandom)},
                        {alpha, 8'($urandom_range(alpha, 0)), 8'($urandom_range(alpha, 0)),
                         8'($urandom_range(alpha, 0))});
        end
      end
    end
    start_ns = $realtime;
    measure_stream("virus");
    $display("FIGURE cycles %0d", measure_cycles);
    $display("FIGURE virus_start_ns %0.1f", start_ns);
    $display("FIGURE virus_end_ns %0.1f", $realtime);
    flush_and_check("virus", READY_HIGH);
  endtask

  // one pixel repeated on every port, moving to the other bank now and then
  task automatic test_repeat();
    power_up(1'b0);
    new_depth_pool();
    set_threshold($urandom_range(120, 40));
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      int parity;
      parity = $urandom_range(1, 0);
      while (port_queue[tile].size() < 2400) begin
        logic [8:0] pixel;
        int length;
        pixel = {8'($urandom), 1'(parity)};
        length = $urandom_range(400, 40);
        /* verilator unroll_disable */
        for (int count = 0; count < length; count++) begin
          push_random(tile, pixel, 4);
        end
        parity = 1 - parity;
      end
    end
    measure_stream("repeat");
    flush_and_check("repeat", READY_HIGH);
  endtask

  // alternating banks with valid low in cycles 10 and 14, then saturated
  task automatic test_bubbles();
    power_up(1'b0);
    new_depth_pool();
    set_threshold($urandom_range(200, 60));
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      int fragment;
      fragment = 0;
      /* verilator unroll_disable */
      for (int cycle = 0; cycle < 2400; cycle++) begin
        if (cycle == 10 || cycle == 14) begin
          push_bubble(tile);
        end else begin
          push_random(tile, {8'($urandom_range(63, 0)), 1'(fragment % 2)}, 4);
          fragment++;
        end
      end
    end
    measure_stream("bubbles");
    flush_and_check("bubbles", READY_HIGH);
  endtask

  // even a six times, odd b, even c, odd d, repeated with new pixels
  task automatic test_mixed();
    logic [7:0] even [256];
    logic [7:0] odd [256];
    power_up(1'b0);
    new_depth_pool();
    set_threshold($urandom_range(200, 60));
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      shuffled_addresses(even);
      shuffled_addresses(odd);
      /* verilator unroll_disable */
      for (int group = 0; group < 260; group++) begin
        logic [8:0] a;
        logic [8:0] b;
        logic [8:0] c;
        logic [8:0] d;
        a = {even[(2*group) % 256], 1'b0};
        c = {even[(2*group + 1) % 256], 1'b0};
        b = {odd[(2*group) % 256], 1'b1};
        d = {odd[(2*group + 1) % 256], 1'b1};
        repeat (6) push_random(tile, a, 4);
        push_random(tile, b, 4);
        push_random(tile, c, 4);
        push_random(tile, d, 4);
      end
    end
    measure_stream("mixed");
    flush_and_check("mixed", READY_HIGH);
  endtask

  // different pixels of one bank back to back, then a repeat of an earlier one
  task automatic test_same_bank();
    logic [7:0] addresses [TILES][256];
    power_up(1'b0);
    /* verilator unroll_disable */
    for (int bank = 0; bank < 2; bank++) begin
      /* verilator unroll_disable */
      for (int tile = 0; tile < TILES; tile++) begin
        logic [7:0] shuffled [256];
        shuffled_addresses(shuffled);
        addresses[tile] = shuffled;
      end
      /* verilator unroll_disable */
      for (int repeated = 1; repeated <= 10; repeated++) begin
        /* verilator unroll_disable */
        for (int tile = 0; tile < TILES; tile++) begin
          logic [8:0] pixels [11];
          /* verilator unroll_disable */
          for (int fragment = 1; fragment <= 10; fragment++) begin
            pixels[fragment] = {addresses[tile][(repeated - 1) * 10 + fragment], 1'(bank)};
          end
          /* verilator unroll_disable */
          for (int fragment = 1; fragment <= 10; fragment++) begin
            push_random(tile, pixels[fragment], 0);
          end
          push_random(tile, pixels[repeated], 0);
          repeat (12) push_bubble(tile);
        end
      end
    end
    flush_and_check("same_bank bursts", READY_HIGH);

    new_depth_pool();
    set_threshold($urandom_range(150, 40));
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      int parity;
      int set_size;
      parity = tile % 2;
      set_size = $urandom_range(9, 2);
      /* verilator unroll_disable */
      for (int count = 0; count < 700; count++) begin
        push_random(tile, {8'($urandom_range(set_size - 1, 0)), 1'(parity)}, 4);
      end
    end
    flush_and_check("same_bank small sets", READY_TOGGLE);
  endtask

  // fragments from the reference model's vector file
  task automatic run_vectors();
    int           file;
    string        line;
    int           segments;
    int           mismatches;
    int           tile;
    logic [11:0]  index;
    logic [8:0]   pixel;
    logic [31:0]  depth;
    logic [31:0]  rgba;
    logic [31:0]  value;
    logic [255:0] record;
    logic [255:0] expected [PIXELS];
    segments = 0;
    /* verilator unroll_disable */
    for (int entry = 0; entry < PIXELS; entry++) begin
      expected[entry] = EMPTY_RECORD;
    end
    file = $fopen("tests/cases/oitc_vectors.txt", "r");
    if (file == 0) begin
      error("cannot open tests/cases/oitc_vectors.txt");
      return;
    end
    while ($fgets(line, file) != 0) begin
      case (line.getc(0))
        "T": begin
          void'($sscanf(line, "T %h", value));
          set_threshold(value);
        end
        "F": begin
          void'($sscanf(line, "F %d %h %h %h", tile, pixel, depth, rgba));
          if ($urandom_range(9, 0) == 0) begin
            push_bubble(tile);
          end
          push_fragment(tile, pixel, depth, rgba);
        end
        "E": begin
          void'($sscanf(line, "E %h %h", index, record));
          expected[index] = record;
        end
        "X": begin
          wait_ports_drained();
          mismatches = 0;
          /* verilator unroll_disable */
          for (int entry = 0; entry < PIXELS; entry++) begin
            if (model_record[entry] !== expected[entry]) begin
              mismatches++;
              if (mismatches <= 4) begin
                error($sformatf("vector segment %0d pixel %0d: bench model %h, reference model %h", segments, entry,
                                model_record[entry], expected[entry]));
              end
            end
            expected[entry] = EMPTY_RECORD;
          end
          if (mismatches != 0) begin
            error($sformatf("vector segment %0d: %0d records differ between the bench model and the reference model",
                            segments, mismatches));
          end
          flush_and_check($sformatf("vector segment %0d", segments), READY_RANDOM);
          segments++;
        end
        default: ;
      endcase
    end
    $fclose(file);
    $display("vectors: %0d segments checked against the reference model", segments);
    if (segments == 0) begin
      error("the vector file holds no segment");
    end
  endtask

  // random traffic checked record by record
  task automatic test_random();
    ready_mode_t modes [4] = '{READY_RANDOM, READY_TOGGLE, READY_BURST, READY_HIGH};
    power_up(1'b0);
    run_vectors();
    /* verilator unroll_disable */
    for (int phase = 0; phase < 4; phase++) begin
      int gap_percent;
      new_depth_pool();
      case (phase)
        0: set_threshold(THRESHOLD_RESET);
        1: set_threshold($urandom_range(200, 30));
        2: set_threshold($urandom_range(30, 0));
        default: set_threshold($urandom_range(400, 100));
      endcase
      gap_percent = phase * 15;
      /* verilator unroll_disable */
      for (int tile = 0; tile < TILES; tile++) begin
        int set_size;
        logic [8:0] base;
        set_size = phase == 3 ? 512 : $urandom_range(24, 1);
        base = 9'($urandom);
        /* verilator unroll_disable */
        for (int count = 0; count < 500; count++) begin
          if ($urandom_range(99, 0) < gap_percent) begin
            push_bubble(tile);
          end
          push_random(tile, base + 9'($urandom_range(set_size - 1, 0)), 8);
        end
      end
      flush_and_check($sformatf("random phase %0d", phase), modes[phase]);
    end
  endtask

  // FLUSH written while every port streams, each fragment landing in exactly one of two flushes
  task automatic test_flush_stream();
    logic [255:0] first [PIXELS];
    logic [255:0] second [PIXELS];
    logic [255:0] model_first;
    logic [255:0] model_second;
    int           flushes_before;
    int           cut [TILES];
    power_up(1'b0);
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      accept_log[tile].delete();
      /* verilator unroll_disable */
      for (int count = 0; count < 1400; count++) begin
        logic [8:0] slot;
        slot = 9'(count);
        push_fragment(tile, 9'(slot * 9'd197), {9'b0_0111_1111, 10'($urandom), 13'(count)}, random_colour());
      end
    end
    wait_core_cycles(300);
    if (frag_valid != '1) begin
      error("not every port was streaming when FLUSH was written");
    end
    flush_ready_mode = READY_RANDOM;
    flush_capture = 1'b1;
    flushes_before = flushes_done;
    start_flush("flush_stream first");
    expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_ERROR, "CLEAR during FLUSH");
    expect_write(REG_COMMAND, COMMAND_FLUSH, AHB_ERROR, "FLUSH during FLUSH");
    expect_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_FLUSH, AHB_ERROR, "both commands during FLUSH");
    expect_read(REG_STATUS, 32'h2, AHB_OKAY, "STATUS during FLUSH");
    finish_flush(flushes_before, "flush_stream first");
    first = flush_captured;
    wait_ports_drained();
    flush_and_capture("flush_stream second", READY_TOGGLE);
    second = flush_captured;

    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      int taken;
      cut[tile] = 0;
      /* verilator unroll_disable */
      for (int pixel = 0; pixel < 512; pixel++) begin
        cut[tile] += layer_count(first[tile*512 + pixel]);
      end
      $display("flush_stream: tile %0d accepted %0d fragments, %0d before the FLUSH took the banks", tile,
               accept_log[tile].size(), cut[tile]);
      if (accept_log[tile].size() != 1400) begin
        error($sformatf("tile %0d accepted %0d of 1400 fragments", tile, accept_log[tile].size()));
      end
      /* verilator unroll_disable */
      for (int pixel = 0; pixel < 512; pixel++) begin
        model_first = EMPTY_RECORD;
        model_second = EMPTY_RECORD;
        taken = 0;
        /* verilator unroll_disable */
        foreach (accept_log[tile][entry]) begin
          if (accept_log[tile][entry].pixel == 9'(pixel)) begin
            if (entry < cut[tile]) begin
              model_first = apply_fragment(model_first, accept_log[tile][entry].depth, accept_log[tile][entry].rgba,
                                           model_threshold);
            end else begin
              model_second = apply_fragment(model_second, accept_log[tile][entry].depth,
                                            accept_log[tile][entry].rgba, model_threshold);
            end
          end
        end
        if (first[tile*512 + pixel] !== model_first || second[tile*512 + pixel] !== model_second) begin
          error($sformatf("tile %0d pixel %0d: fragments not split at one point across the two flushes\n  first  %h\n  model  %h\n  second %h\n  model  %h",
                          tile, pixel, first[tile*512 + pixel], model_first, second[tile*512 + pixel], model_second));
        end else begin
          records_checked += 2;
        end
      end
    end
    model_clear();
    clear_while_streaming();
    release_after_flush("release after FLUSH");
  endtask

  // CLEAR written while tiles 6 and 7 stream runs of one to three fragments per pixel and the other tiles
  // are idle, so that the far tiles still have writes in flight when the banks are taken, then FLUSH
  // written again and again until the first one after the CLEAR is taken
  task automatic clear_while_streaming();
    logic [7:0]   even [256];
    logic [7:0]   odd [256];
    logic [255:0] first [PIXELS];
    logic [255:0] model_first;
    logic [255:0] model_second;
    ahb_result_t  result;
    int           refused;
    int           flushes_before;
    int           layers_first;
    int           layers_second;
    int           cut_clear;
    int           cut_flush;
    /* verilator unroll_disable */
    for (int tile = 6; tile < TILES; tile++) begin
      accept_log[tile].delete();
      shuffled_addresses(even);
      shuffled_addresses(odd);
      /* verilator unroll_disable */
      for (int visit = 0; visit < 512; visit++) begin
        logic [8:0] pixel;
        pixel = visit[0] ? {odd[visit/2], 1'b1} : {even[visit/2], 1'b0};
        repeat ($urandom_range(3, 1)) begin
          push_fragment(tile, pixel, {9'b0_0111_1111, 23'($urandom)}, random_colour());
        end
      end
    end
    wait_core_cycles($urandom_range(400, 150));
    if (frag_valid[7:6] != 2'b11) begin
      error("tiles 6 and 7 were not streaming when CLEAR was written");
    end
    expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_OKAY, "CLEAR while tiles 6 and 7 stream");

    flush_ready_mode = READY_RANDOM;
    flush_capture = 1'b1;
    flush_expected = 1'b1;
    flushes_before = flushes_done;
    refused = 0;
    /* verilator unroll_disable */
    do begin
      reg_write(REG_COMMAND, COMMAND_FLUSH, result);
      if (result == AHB_ERROR) begin
        refused++;
      end else if (result != AHB_OKAY) begin
        error($sformatf("FLUSH behind CLEAR answered %s", result_name(result)));
      end
    end while (result == AHB_ERROR && refused < 100);
    if (result != AHB_OKAY) begin
      error("FLUSH never taken after CLEAR");
    end
    $display("clear_while_streaming: FLUSH refused %0d times while CLEAR ran", refused);
    finish_flush(flushes_before, "FLUSH behind CLEAR");
    first = flush_captured;
    wait_ports_drained();
    flush_and_capture("after CLEAR and FLUSH while tiles 6 and 7 stream", READY_HIGH);

    // every pixel takes at most three fragments, so the layers count the fragments on each side of a cut
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      layers_first = 0;
      layers_second = 0;
      /* verilator unroll_disable */
      for (int pixel = 0; pixel < 512; pixel++) begin
        layers_first += layer_count(first[tile*512 + pixel]);
        layers_second += layer_count(flush_captured[tile*512 + pixel]);
      end
      cut_flush = accept_log[tile].size() - layers_second;
      cut_clear = cut_flush - layers_first;
      if (tile < 6 && layers_first + layers_second != 0) begin
        error($sformatf("idle tile %0d flushed %0d layers", tile, layers_first + layers_second));
      end else if (tile >= 6) begin
        $display("clear_while_streaming: tile %0d accepted %0d fragments, %0d before CLEAR took the banks, %0d before FLUSH",
                 tile, accept_log[tile].size(), cut_clear, cut_flush);
        if (cut_clear <= 0 || layers_second == 0) begin
          error($sformatf("tile %0d: CLEAR and FLUSH did not fall inside the stream (%0d, %0d and %0d fragments)",
                          tile, cut_clear, layers_first, layers_second));
        end
      end
      /* verilator unroll_disable */
      for (int pixel = 0; pixel < 512; pixel++) begin
        model_first = EMPTY_RECORD;
        model_second = EMPTY_RECORD;
        /* verilator unroll_disable */
        foreach (accept_log[tile][entry]) begin
          if (accept_log[tile][entry].pixel == 9'(pixel)) begin
            if (entry >= cut_flush) begin
              model_second = apply_fragment(model_second, accept_log[tile][entry].depth,
                                            accept_log[tile][entry].rgba, model_threshold);
            end else if (entry >= cut_clear) begin
              model_first = apply_fragment(model_first, accept_log[tile][entry].depth, accept_log[tile][entry].rgba,
                                           model_threshold);
            end
          end
        end
        if (first[tile*512 + pixel] !== model_first || flush_captured[tile*512 + pixel] !== model_second) begin
          error($sformatf("tile %0d pixel %0d: fragments not split at the CLEAR and the FLUSH\n  first  %h\n  model  %h\n  second %h\n  model  %h",
                          tile, pixel, first[tile*512 + pixel], model_first, flush_captured[tile*512 + pixel],
                          model_second));
        end else begin
          records_checked += 2;
        end
      end
    end
    model_clear();
  endtask

  // FLUSH written while every port streams one fragment per pixel on alternating banks, so each tile stops with
  // a fragment waiting behind its port. After the release frag_ready rises a cycle before tile_idle falls, and the
  // waiting fragment may issue only then, so the port takes one fragment, pauses a cycle and takes one a cycle.
  task automatic release_after_flush(input string what);
    logic [255:0] first [PIXELS];
    logic [255:0] single;
    logic [8:0]   pixel;
    longint       taken;
    longint       returned;
    longint       resume [3];
    longint       previous;
    int           flushes_before;
    int           cut;
    int           resumed;
    model_clear();
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 512; count++) begin
        push_fragment(tile, 9'(count * 197), {9'b0_0111_1111, 10'($urandom), 13'(count)}, random_colour());
      end
    end
    wait_core_cycles($urandom_range(200, 100));
    if (frag_valid != '1) begin
      error($sformatf("%s: not every port was streaming when FLUSH was written", what));
    end
    flush_ready_mode = READY_HIGH;
    flush_capture = 1'b1;
    flushes_before = flushes_done;
    start_flush(what);
    finish_flush(flushes_before, what);
    taken = flush_first_cycle;
    returned = flush_last_cycle;
    first = flush_captured;
    wait_ports_drained();
    flush_and_capture({what, ", second FLUSH"}, READY_HIGH);

    // each pixel takes one fragment, so a fragment is either in the first flush or in the second
    previous = 0;
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      cut = 0;
      resumed = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < 512; index++) begin
        cut += layer_count(first[tile*512 + index]);
      end
      if (accept_log[tile].size() != 512) begin
        error($sformatf("%s: tile %0d accepted %0d of 512 fragments", what, tile, accept_log[tile].size()));
      end
      /* verilator unroll_disable */
      foreach (accept_log[tile][entry]) begin
        pixel = accept_log[tile][entry].pixel;
        single = apply_fragment(EMPTY_RECORD, accept_log[tile][entry].depth, accept_log[tile][entry].rgba,
                                model_threshold);
        if (entry < cut ? first[tile*512 + pixel] !== single || flush_captured[tile*512 + pixel] !== EMPTY_RECORD
                        : first[tile*512 + pixel] !== EMPTY_RECORD || flush_captured[tile*512 + pixel] !== single) begin
          error($sformatf("%s: tile %0d fragment %0d (pixel %0d) is not in exactly one flush, on its side of the cut at %0d\n  first  %h\n  second %h",
                          what, tile, entry, pixel, cut, first[tile*512 + pixel], flush_captured[tile*512 + pixel]));
        end else begin
          records_checked++;
        end
        if (accept_cycle[tile][entry] > taken && resumed < 3) begin
          resume[resumed] = accept_cycle[tile][entry];
          resumed++;
        end
      end

      // resumption after the release
      if (resumed < 3) begin
        error($sformatf("%s: tile %0d took %0d fragments after the FLUSH", what, tile, resumed));
        continue;
      end
      $display("%s: tile %0d took fragments at %0d, %0d and %0d cycles from the last flushed record", what, tile,
               resume[0] - returned, resume[1] - returned, resume[2] - returned);
      if (resume[1] - resume[0] != 2 || resume[2] - resume[1] != 1) begin
        error($sformatf("%s: tile %0d took its second and third fragments %0d and %0d cycles after its first after the FLUSH, expected 2 and 3",
                        what, tile, resume[1] - resume[0], resume[2] - resume[0]));
      end
      if (tile > 0 && resume[0] - previous != 1) begin
        error($sformatf("%s: tile %0d resumed %0d cycles after tile %0d, expected 1", what, tile, resume[0] - previous,
                        tile - 1));
      end
      previous = resume[0];
    end
    checks_done++;
    model_clear();
  endtask

  task automatic test_release();
    power_up(1'b0);
    release_after_flush("release");
  endtask

  // register map, responses and command rules
  task automatic test_registers();
    ahb_result_t result;
    logic [31:0] data;
    int          waits;
    logic [11:0] unmapped [5] = '{12'h014, 12'h018, 12'h100, 12'h7FC, 12'hFFC};
    int unsigned thresholds [4] = '{0, 48, 96, 512};
    power_up(1'b0);
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID");
    expect_read(REG_COMMAND, 32'h0, AHB_OKAY, "COMMAND reads 0");
    expect_read(REG_STATUS, 32'h0, AHB_OKAY, "STATUS after the automatic clear");
    expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, "THRESHOLD reset value");
    expect_read(REG_BIST_FAIL, 32'h0, AHB_OKAY, "BIST_FAIL reset value");
    expect_write(REG_THRESHOLD, 32'hFFFF_FFFF, AHB_OKAY, "THRESHOLD all ones");
    expect_read(REG_THRESHOLD, 32'h3FF, AHB_OKAY, "THRESHOLD keeps bits 9:0");
    expect_write(REG_THRESHOLD, 32'h155, AHB_OKAY, "THRESHOLD");
    expect_read(REG_THRESHOLD, 32'h155, AHB_OKAY, "THRESHOLD");
    model_threshold = 32'h155;

    expect_write(REG_ID, 32'h0, AHB_ERROR, "write to ID");
    expect_write(REG_STATUS, 32'h1F, AHB_ERROR, "write to STATUS");
    expect_write(REG_BIST_FAIL, 32'hFFFF, AHB_ERROR, "write to BIST_FAIL");
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID after a refused write");
    expect_read(REG_BIST_FAIL, 32'h0, AHB_OKAY, "BIST_FAIL after a refused write");
    /* verilator unroll_disable */
    foreach (unmapped[entry]) begin
      expect_read(unmapped[entry], 32'h0, AHB_ERROR, "unmapped read");
      expect_write(unmapped[entry], 32'h0, AHB_ERROR, "unmapped write");
    end
    expect_read(12'h001, 32'h0, AHB_ERROR, "unaligned read");
    expect_read(12'h00E, 32'h0, AHB_ERROR, "unaligned read");
    expect_write(12'h00D, 32'h2A, AHB_ERROR, "unaligned write");
    expect_write(12'h006, COMMAND_FLUSH, AHB_ERROR, "unaligned COMMAND write");
    /* verilator unroll_disable */
    for (int size = 0; size < 4; size++) begin
      if (size != HSIZE_WORD) begin
        ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b1, REG_THRESHOLD, 3'(size), 32'h0AA, result, data, waits);
        if (result != AHB_ERROR) begin
          error($sformatf("THRESHOLD write with hsize %0d answered %s", size, result_name(result)));
        end
        ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b0, REG_ID, 3'(size), 32'h0, result, data, waits);
        if (result != AHB_ERROR) begin
          error($sformatf("ID read with hsize %0d answered %s", size, result_name(result)));
        end
      end
    end
    /* verilator unroll_disable */
    for (int entry = 0; entry < 2; entry++) begin
      ahb_transfer(entry == 0 ? HTRANS_IDLE : HTRANS_BUSY, 1'b1, 1'b1, REG_THRESHOLD, HSIZE_WORD, 32'h0AA, result,
                   data, waits);
      if (result != AHB_OKAY || waits != 0) begin
        error($sformatf("%s transfer answered %s after %0d wait cycles", entry == 0 ? "IDLE" : "BUSY",
                        result_name(result), waits));
      end
    end
    ahb_transfer(HTRANS_NONSEQ, 1'b0, 1'b1, REG_THRESHOLD, HSIZE_WORD, 32'h0AA, result, data, waits);
    if (result != AHB_OKAY || waits != 0) begin
      error($sformatf("transfer with hsel low answered %s after %0d wait cycles", result_name(result), waits));
    end
    expect_read(REG_THRESHOLD, 32'h155, AHB_OKAY, "THRESHOLD after refused and unselected writes");

    expect_write(REG_COMMAND, 32'h0, AHB_OKAY, "COMMAND 0");
    expect_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_FLUSH, AHB_ERROR, "both COMMAND bits");
    wait_core_cycles(300);
    expect_read(REG_STATUS, 32'h0, AHB_OKAY, "STATUS after COMMAND 0 and a refused command");

    // records survive a refused command and vanish with CLEAR
    new_depth_pool();
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 300; count++) begin
        push_random(tile, 9'($urandom_range(40, 0)), 4);
      end
    end
    flush_and_check("records after a refused command", READY_BURST);
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 300; count++) begin
        push_random(tile, 9'($urandom_range(40, 0)), 4);
      end
    end
    wait_ports_drained();
    expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_OKAY, "CLEAR");
    model_clear();
    expect_write(REG_COMMAND, COMMAND_FLUSH, AHB_ERROR, "FLUSH during CLEAR");
    reg_read(REG_STATUS, data, result);
    if (result != AHB_OKAY) begin
      error("STATUS read during CLEAR refused");
    end else if (data[0]) begin
      expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_ERROR, "CLEAR during CLEAR");
    end
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      /* verilator unroll_disable */
      for (int count = 0; count < 100; count++) begin
        push_random(tile, 9'($urandom_range(40, 0)), 4);
      end
    end
    wait_core_idle("CLEAR");
    flush_and_check("CLEAR", READY_TOGGLE);

    // threshold changes between flushes
    /* verilator unroll_disable */
    foreach (thresholds[entry]) begin
      set_threshold(thresholds[entry]);
      /* verilator unroll_disable */
      for (int tile = 0; tile < TILES; tile++) begin
        /* verilator unroll_disable */
        for (int count = 0; count < 200; count++) begin
          push_random(tile, 9'($urandom_range(12, 0)), 4);
        end
      end
      flush_and_check($sformatf("threshold %0d", model_threshold), READY_HIGH);
    end

    // fabric clock 4 and 10 times slower than 400 MHz, then back
    slow_fabric_registers(10.0);
    slow_fabric_registers(25.0);
    change_fabric_clock(2.5);
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, "back at 400 MHz");
    expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, "back at 400 MHz");
  endtask

  // measures one register read in core cycles, for the reset sweeps
  task automatic measure_transfer(output int cycles);
    longint start;
    fabric_edge();
    start = core_cycle;
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID");
    cycles = int'(core_cycle - start);
    $display("one register read takes %0d core cycles", cycles);
  endtask

  task automatic random_traffic(input int count, input int gap_percent);
    new_depth_pool();
    /* verilator unroll_disable */
    for (int tile = 0; tile < TILES; tile++) begin
      logic [8:0] base;
      base = 9'($urandom);
      /* verilator unroll_disable */
      for (int entry = 0; entry < count; entry++) begin
        if ($urandom_range(99, 0) < gap_percent) begin
          push_bubble(tile);
        end
        push_random(tile, base + 9'($urandom_range(31, 0)), 4);
      end
    end
  endtask

  // the transfer that a reset cuts, a FLUSH, a THRESHOLD write or an ID read
  task automatic sweep_transfer(input int kind, input logic [31:0] value, output ahb_result_t result,
                                output logic [31:0] data);
    int waits;
    case (kind)
      0: ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b1, REG_COMMAND, HSIZE_WORD, COMMAND_FLUSH, result, data, waits);
      1: ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b1, REG_THRESHOLD, HSIZE_WORD, value, result, data, waits);
      default: ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b0, REG_ID, HSIZE_WORD, 32'h0, result, data, waits);
    endcase
  endtask

  // rst_n alone
  task automatic test_core_reset();
    int          transfer_cycles;
    ahb_result_t result;
    logic [31:0] data;
    power_up_late_clock(1'b0);
    measure_transfer(transfer_cycles);

    // in mid-traffic, fragments still offered across the reset
    set_threshold($urandom_range(150, 40));
    random_traffic(900, 10);
    wait_core_cycles(300);
    random_sub_cycle_delay();
    core_reset_pulse();
    expect_read(REG_ID, ID_VALUE, AHB_ERROR, "access in the first cycle after rst_n");
    wait_core_idle("after rst_n in mid-traffic");
    expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, "THRESHOLD after rst_n");
    flush_and_check("rst_n in mid-traffic", READY_HIGH);

    // in mid-flush
    random_traffic(300, 0);
    wait_ports_drained();
    flush_ready_mode = READY_RANDOM;
    start_flush("rst_n in mid-flush");
    wait (flush_next > 1500);
    random_sub_cycle_delay();
    core_reset_pulse();
    flush_ready_mode = READY_HIGH;
    expect_read(REG_STATUS, 32'h0, AHB_ERROR, "access in the first cycle after rst_n");
    wait_core_idle("after rst_n in mid-flush");
    flush_and_check("rst_n in mid-flush", READY_HIGH);

    // in each cycle of a transfer, after odd and even access counts
    /* verilator unroll_disable */
    for (int offset = 0; offset <= transfer_cycles + 6; offset++) begin
      int          kind;
      bit          transfer_done;
      ahb_result_t transfer_result;
      logic [31:0] transfer_data;
      kind = offset % 3;
      transfer_done = 1'b0;
      set_threshold(32'h200 + offset);
      repeat (offset % 2 + 1) expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID before rst_n");
      flush_expected = kind == 0;
      fabric_edge();
      fork
        begin
          sweep_transfer(kind, 32'h0AB, transfer_result, transfer_data);
          transfer_done = 1'b1;
        end
        begin
          wait_core_cycles(offset);
          random_sub_cycle_delay();
          core_reset_pulse();
          wait (transfer_done);
          expect_read(REG_ID, ID_VALUE, AHB_ERROR, $sformatf("access in the first cycle after rst_n (offset %0d)",
                                                             offset));
        end
      join
      if (transfer_result != AHB_OKAY && transfer_result != AHB_ERROR) begin
        error($sformatf("transfer cut by rst_n at offset %0d answered %s", offset, result_name(transfer_result)));
      end
      if (kind == 2 && transfer_result == AHB_OKAY && transfer_data !== ID_VALUE) begin
        error($sformatf("ID read cut by rst_n at offset %0d gave 0x%08h with OKAY", offset, transfer_data));
      end
      wait_core_idle("after rst_n in a transfer");
      expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, $sformatf("THRESHOLD after rst_n at offset %0d", offset));
      wait_core_cycles(100);
      expect_read(REG_STATUS, 32'h0, AHB_OKAY, $sformatf("STATUS after rst_n at offset %0d", offset));
    end
    checks_done++;

    // a FLUSH as the last access before rst_n must not start again after it
    /* verilator unroll_disable */
    for (int parity = 0; parity < 2; parity++) begin
      repeat (parity + 1) expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID");
      start_flush("FLUSH before rst_n");
      wait_core_cycles(200);
      random_sub_cycle_delay();
      core_reset_pulse();
      wait_core_idle("after rst_n with a FLUSH running");
      wait_core_cycles(300);
      set_threshold(32'h0C3 + parity);
      expect_read(REG_THRESHOLD, 32'h0C3 + parity, AHB_OKAY, "THRESHOLD after rst_n");
    end
    random_traffic(300, 5);
    flush_and_check("after the rst_n sweep", READY_TOGGLE);
  endtask

  // hresetn alone
  task automatic first_access_after_hresetn(input bit write, input string what, inout int unsigned threshold);
    ahb_result_t result;
    logic [31:0] data;
    logic [31:0] value;
    value = 32'h0100 | 32'($urandom_range(255, 0));
    if (write) begin
      reg_write(REG_THRESHOLD, value, result);
      if (result == AHB_OKAY) begin
        threshold = value;
      end
    end else begin
      reg_read(REG_ID, data, result);
      if (result == AHB_OKAY && data !== ID_VALUE) begin
        error($sformatf("%s: ID read gave 0x%08h with OKAY", what, data));
      end
    end
    if (result != AHB_OKAY && result != AHB_ERROR) begin
      error($sformatf("%s: access answered %s", what, result_name(result)));
    end
  endtask

  task automatic test_fabric_reset();
    int          transfer_cycles;
    int unsigned threshold;
    logic [31:0] data;
    int          flushes_before;
    power_up_late_clock(1'b1);
    measure_transfer(transfer_cycles);

    // in mid-traffic, where fragments, records and registers carry on
    threshold = $urandom_range(150, 40);
    set_threshold(threshold);
    random_traffic(900, 10);
    wait_core_cycles(300);
    random_sub_cycle_delay();
    fabric_reset_pulse();
    first_access_after_hresetn(1'b0, "access in the first cycle after hresetn in mid-traffic", threshold);
    expect_read(REG_THRESHOLD, threshold, AHB_OKAY, "THRESHOLD kept through hresetn");
    flush_and_check("hresetn in mid-traffic", READY_HIGH);

    // in mid-flush, where the command carries on
    random_traffic(300, 0);
    wait_ports_drained();
    flushes_before = flushes_done;
    flush_ready_mode = READY_RANDOM;
    start_flush("hresetn in mid-flush");
    wait (flush_next > 1500);
    random_sub_cycle_delay();
    fabric_reset_pulse();
    first_access_after_hresetn(1'b1, "access in the first cycle after hresetn in mid-flush", threshold);
    finish_flush(flushes_before, "hresetn in mid-flush");
    model_threshold = threshold;

    // in each cycle of a transfer, after odd and even access counts, then a THRESHOLD write in every cycle
    // with a read as the first access, so that its outcome is seen
    /* verilator unroll_disable */
    for (int step = 0; step < 2 * (transfer_cycles + 7); step++) begin
      int           offset;
      int           kind;
      int unsigned  previous;
      int unsigned  written;
      ahb_result_t  transfer_result;
      logic [31:0]  transfer_data;
      offset = step % (transfer_cycles + 7);
      kind = step == offset ? offset % 3 : 1;
      previous = (32'h0AA + step) & 32'h3FF;
      written = ~previous & 32'h3FF;
      set_threshold(previous);
      threshold = previous;
      repeat (offset % 2 + 1) expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID before hresetn");
      flushes_before = flushes_done;
      flush_expected = kind == 0;
      fabric_edge();
      fork
        sweep_transfer(kind, written, transfer_result, transfer_data);
        begin
          wait_core_cycles(offset);
          random_sub_cycle_delay();
          fabric_reset_pulse();
        end
      join
      if (transfer_result == AHB_HUNG) begin
        error($sformatf("transfer cut by hresetn at offset %0d hung", offset));
      end
      if (kind == 2 && transfer_result == AHB_OKAY && transfer_data !== ID_VALUE) begin
        error($sformatf("ID read cut by hresetn at offset %0d gave 0x%08h with OKAY", offset, transfer_data));
      end
      if (transfer_result == AHB_OKAY && kind == 1) begin
        threshold = written;
      end
      first_access_after_hresetn(step == offset && offset % 2 == 0,
                                 $sformatf("access in the first cycle after hresetn (offset %0d)", offset), threshold);
      read_okay(REG_THRESHOLD, data, "THRESHOLD after hresetn");
      if (data != threshold && !(transfer_result == AHB_ABORTED && kind == 1 && data == written
                                  && threshold == previous)) begin
        error($sformatf("THRESHOLD 0x%03h after hresetn at offset %0d (before 0x%03h, written 0x%03h, bench expects 0x%03h)",
                        data, offset, previous, written, threshold));
      end
      threshold = data;
      wait_core_idle("after hresetn in a transfer");
      if (kind == 0 && transfer_result == AHB_OKAY && flushes_done == flushes_before) begin
        error($sformatf("FLUSH answered OKAY at offset %0d but no flush ran", offset));
      end
      if (flush_next != 0) begin
        error("a flush stopped part way through");
      end
      flush_expected = 1'b0;
      set_threshold(32'h3A0 + offset);
      expect_read(REG_THRESHOLD, 32'h3A0 + offset, AHB_OKAY, "THRESHOLD written after hresetn");
    end
    checks_done++;
    random_traffic(300, 5);
    flush_and_check("after the hresetn sweep", READY_TOGGLE);
  endtask

  // both resets from a random state
  task automatic test_both_resets();
    int transfer_cycles;
    power_up(1'b0);
    /* verilator unroll_disable */
    for (int iteration = 0; iteration < 6; iteration++) begin
      bit          transfer_done;
      ahb_result_t transfer_result;
      int          order;
      order = iteration % 3;
      set_threshold($urandom_range(300, 0));
      if (iteration % 2 == 1) begin
        random_traffic(200, 0);
        wait_ports_drained();
        flush_ready_mode = READY_BURST;
        start_flush("both resets in mid-flush");
      end
      random_traffic(1200, $urandom_range(30, 0));
      wait_core_cycles($urandom_range(400, 50));
      transfer_done = 1'b0;
      fork
        begin
          reg_write(REG_THRESHOLD, $urandom_range(1023, 0), transfer_result);
          transfer_done = 1'b1;
        end
        begin
          wait_core_cycles($urandom_range(12, 0));
          random_sub_cycle_delay();
          if (order == 1) begin
            rst_n = 1'b0;
            #($urandom_range(5000, 100) / 1000.0);
          end else if (order == 2) begin
            hresetn = 1'b0;
            #($urandom_range(5000, 100) / 1000.0);
          end
          rst_n = 1'b0;
          hresetn = 1'b0;
          hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
          random_sub_cycle_delay();
          if (order == 1) begin
            rst_n = 1'b1;
            #($urandom_range(5000, 100) / 1000.0);
          end else if (order == 2) begin
            hresetn = 1'b1;
            #($urandom_range(5000, 100) / 1000.0);
          end
          rst_n = 1'b1;
          hresetn = 1'b1;
          wait (transfer_done);
          expect_read(REG_ID, ID_VALUE, AHB_ERROR, "access in the first cycle after both resets");
        end
      join
      flush_ready_mode = READY_HIGH;
      wait_core_idle("after both resets");
      expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, "THRESHOLD after both resets");
      flush_and_check($sformatf("both resets, iteration %0d", iteration), READY_RANDOM);
    end

    // both together in each cycle of a transfer
    measure_transfer(transfer_cycles);
    /* verilator unroll_disable */
    for (int offset = 0; offset <= transfer_cycles + 6; offset++) begin
      int          kind;
      bit          transfer_done;
      ahb_result_t transfer_result;
      logic [31:0] transfer_data;
      kind = offset % 3;
      transfer_done = 1'b0;
      set_threshold(32'h155);
      repeat (offset % 2 + 1) expect_read(REG_ID, ID_VALUE, AHB_OKAY, "ID before both resets");
      flush_expected = kind == 0;
      fabric_edge();
      fork
        begin
          sweep_transfer(kind, 32'h2AA, transfer_result, transfer_data);
          transfer_done = 1'b1;
        end
        begin
          wait_core_cycles(offset);
          random_sub_cycle_delay();
          rst_n = 1'b0;
          hresetn = 1'b0;
          hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
          #(core_period * 0.1);
          rst_n = 1'b1;
          hresetn = 1'b1;
          wait (transfer_done);
          expect_read(REG_ID, ID_VALUE, AHB_ERROR, $sformatf("access in the first cycle after both resets (offset %0d)",
                                                             offset));
        end
      join
      if (transfer_result == AHB_HUNG) begin
        error($sformatf("transfer cut by both resets at offset %0d hung", offset));
      end
      if (kind == 2 && transfer_result == AHB_OKAY && transfer_data !== ID_VALUE) begin
        error($sformatf("ID read cut by both resets at offset %0d gave 0x%08h with OKAY", offset, transfer_data));
      end
      wait_core_idle("after both resets in a transfer");
      expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, $sformatf("THRESHOLD after both resets at offset %0d",
                                                                     offset));
      wait_core_cycles(100);
      expect_read(REG_STATUS, 32'h0, AHB_OKAY, $sformatf("STATUS after both resets at offset %0d", offset));
    end
    checks_done++;
    random_traffic(300, 5);
    flush_and_check("after the sweep of both resets", READY_TOGGLE);

    // one clock stopped through both resets
    /* verilator unroll_disable */
    for (int entry = 0; entry < 8; entry++) begin
      stopped_clock_resets(entry[2], entry % 2, entry[1]);
    end
    random_traffic(300, 5);
    flush_and_check("after the resets with a clock stopped", READY_RANDOM);

    slow_fabric_reset_overlap();
    random_traffic(300, 5);
    flush_and_check("after rst_n with a slow fabric clock", READY_TOGGLE);
  endtask

  // both resets asserted while one clock is stopped, after an odd or even number of accesses ending with a
  // FLUSH or a THRESHOLD write, so that the stopped domain's synchronizers still hold that access's toggles
  task automatic stopped_clock_resets(input bit stop_core, input int parity, input bit last_flush);
    string what;
    what = $sformatf("%s clock stopped through both resets after %0d accesses ending with %s",
                     stop_core ? "core" : "fabric", parity + 2, last_flush ? "FLUSH" : "a THRESHOLD write");
    repeat (parity + 1) expect_read(REG_ID, ID_VALUE, AHB_OKAY, what);
    if (last_flush) begin
      flush_expected = 1'b1;
      expect_write(REG_COMMAND, COMMAND_FLUSH, AHB_OKAY, what);
    end else begin
      expect_write(REG_THRESHOLD, $urandom_range(1022, 0), AHB_OKAY, what);
    end
    wait_core_cycles($urandom_range(40, 0));
    random_sub_cycle_delay();
    if (stop_core) begin
      core_clock_on = 1'b0;
    end else begin
      fabric_clock_on = 1'b0;
    end
    #($urandom_range(3000, 1) / 1000.0);
    if ($urandom_range(1, 0) == 1) begin
      rst_n = 1'b0;
      #($urandom_range(3000, 1) / 1000.0);
      hresetn = 1'b0;
    end else begin
      hresetn = 1'b0;
      #($urandom_range(3000, 1) / 1000.0);
      rst_n = 1'b0;
    end
    if (stop_core) begin
      repeat ($urandom_range(24, 6)) fabric_edge();
    end else begin
      wait_core_cycles($urandom_range(80, 20));
    end
    random_sub_cycle_delay();
    core_clock_on = 1'b1;
    fabric_clock_on = 1'b1;
    hold_and_release_both();
    check_after_both_resets(what);
  endtask

  // the fabric clock is stopped in hresetn and restarted at the new period, and hresetn then lasts its minimum
  // length in edges of the new clock
  task automatic change_fabric_clock(input real period);
    hresetn = 1'b0;
    fabric_clock_on = 1'b0;
    #(fabric_period);
    fabric_period = period;
    #(period * $urandom_range(1000, 1) / 1000.0);
    fabric_clock_on = 1'b1;
    hold_for(FABRIC_RESET_CORE_CYCLES, FABRIC_RESET_FABRIC_CYCLES);
    #(core_period * 0.1);
    hresetn = 1'b1;
  endtask

  // register traffic, commands and rst_n with a slow fabric clock
  task automatic slow_fabric_registers(input real period);
    string       what;
    ahb_result_t result;
    logic [31:0] data;
    int          waits;
    int unsigned value;
    what = $sformatf("fabric clock at %0.1f ns", period);
    change_fabric_clock(period);
    expect_read(REG_ID, ID_VALUE, AHB_OKAY, {what, ": access in the first cycle after hresetn"});
    expect_read(REG_THRESHOLD, model_threshold, AHB_OKAY, {what, ": THRESHOLD kept through hresetn"});
    /* verilator unroll_disable */
    for (int count = 0; count < 4; count++) begin
      value = $urandom_range(1023, 0);
      set_threshold(value);
      expect_read(REG_THRESHOLD, value, AHB_OKAY, what);
    end
    ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b0, REG_ID, HSIZE_WORD, 32'h0, result, data, waits);
    $display("%s: an ID read answered %s after %0d wait states", what, result_name(result), waits);
    if (result != AHB_OKAY || data !== ID_VALUE) begin
      error($sformatf("%s: ID read answered %s with 0x%08h", what, result_name(result), data));
    end

    // refused and empty transfers
    expect_write(REG_STATUS, 32'h1F, AHB_ERROR, {what, ": write to STATUS"});
    expect_read(12'h014, 32'h0, AHB_ERROR, {what, ": unmapped read"});
    expect_read(12'h00E, 32'h0, AHB_ERROR, {what, ": unaligned read"});
    ahb_transfer(HTRANS_NONSEQ, 1'b1, 1'b1, REG_THRESHOLD, 3'd1, 32'h0AA, result, data, waits);
    if (result != AHB_ERROR) begin
      error($sformatf("%s: THRESHOLD write with hsize 1 answered %s", what, result_name(result)));
    end
    ahb_transfer(HTRANS_BUSY, 1'b1, 1'b1, REG_THRESHOLD, HSIZE_WORD, 32'h0AA, result, data, waits);
    if (result != AHB_OKAY || waits != 0) begin
      error($sformatf("%s: BUSY transfer answered %s after %0d wait cycles", what, result_name(result), waits));
    end
    expect_write(REG_COMMAND, COMMAND_CLEAR | COMMAND_FLUSH, AHB_ERROR, {what, ": both COMMAND bits"});
    expect_read(REG_THRESHOLD, model_threshold, AHB_OKAY, {what, ": THRESHOLD after refused transfers"});

    // records through FLUSH and CLEAR
    random_traffic(300, 5);
    flush_and_check({what, ": FLUSH"}, READY_RANDOM);
    random_traffic(200, 0);
    wait_ports_drained();
    expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_OKAY, {what, ": CLEAR"});
    model_clear();
    wait_core_idle({what, ": CLEAR"});
    random_traffic(100, 0);
    flush_and_check({what, ": CLEAR"}, READY_HIGH);

    // rst_n alone in mid-traffic
    random_traffic(300, 10);
    wait_core_cycles($urandom_range(200, 50));
    random_sub_cycle_delay();
    core_reset_pulse();
    expect_read(REG_ID, ID_VALUE, AHB_ERROR, {what, ": access in the first cycle after rst_n"});
    wait_core_idle({what, ": rst_n"});
    expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, {what, ": THRESHOLD after rst_n"});
    flush_and_check({what, ": rst_n in mid-traffic"}, READY_HIGH);
  endtask

  // with a fabric clock 10 times slower, rst_n falls in each third core cycle of the four fabric cycles after the
  // release of hresetn, while the first access after hresetn, a FLUSH or a THRESHOLD write, is on the bus
  task automatic slow_fabric_reset_overlap();
    int steps;
    change_fabric_clock(25.0);
    steps = int'(4.0 * fabric_period / core_period);
    /* verilator unroll_disable */
    for (int offset = 0; offset <= steps; offset += 3) begin
      bit          last_flush;
      ahb_result_t transfer_result;
      logic [31:0] transfer_data;
      string       what;
      last_flush = offset % 2 == 1;
      what = $sformatf("slow fabric clock, rst_n %0d core cycles after hresetn", offset);
      flush_expected = last_flush;
      hresetn = 1'b0;
      hold_for(FABRIC_RESET_CORE_CYCLES, FABRIC_RESET_FABRIC_CYCLES);
      #(core_period * 0.1);
      hresetn = 1'b1;
      fork
        sweep_transfer(last_flush ? 0 : 1, 32'h0AB, transfer_result, transfer_data);
        begin
          wait_core_cycles(offset);
          random_sub_cycle_delay();
          core_reset_pulse();
        end
      join
      if (transfer_result != AHB_OKAY && transfer_result != AHB_ERROR) begin
        error($sformatf("%s: transfer answered %s", what, result_name(transfer_result)));
      end
      expect_read(REG_ID, ID_VALUE, AHB_ERROR, {what, ": access after the release of rst_n"});
      wait_core_idle(what);
      expect_read(REG_THRESHOLD, THRESHOLD_RESET, AHB_OKAY, {what, ": THRESHOLD"});
      wait_core_cycles(100);
      expect_read(REG_STATUS, 32'h0, AHB_OKAY, {what, ": STATUS"});
    end
    checks_done++;
  endtask

  // clk edge that raises mbist_done, counted from the release of rst_n
  int release_edges = 0;
  int bist_done_edge = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      release_edges = 0;
      bist_done_edge = 0;
    end else begin
      if (mbist_done && bist_done_edge == 0) begin
        bist_done_edge = release_edges;
      end
      release_edges++;
    end
  end

  // memory BIST
  task automatic bist_run(input string what, input bit fault, output int failed_bank);
    ahb_result_t result;
    logic [31:0] status;
    bit          seen_running;
    failed_bank = -1;
    rst_n = 1'b0;
    mbist_en = 1'b1;
    hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
    random_sub_cycle_delay();
    rst_n = 1'b1;
    if (!fault) begin
      random_traffic(50, 0);
    end

    // commands during BIST are refused and change nothing
    seen_running = 1'b0;
    /* verilator unroll_disable */
    for (int attempt = 0; attempt < 400 && !seen_running; attempt++) begin
      reg_read(REG_STATUS, status, result);
      seen_running = result == AHB_OKAY && status[2];
    end
    if (!seen_running) begin
      error($sformatf("%s: STATUS never showed BIST running", what));
    end
    expect_write(REG_COMMAND, COMMAND_CLEAR, AHB_ERROR, {what, ": CLEAR during BIST"});
    expect_write(REG_COMMAND, COMMAND_FLUSH, AHB_ERROR, {what, ": FLUSH during BIST"});
    if (mbist_done) begin
      error($sformatf("%s: mbist_done high while BIST runs", what));
    end
    if (!fault && (frag_valid == '0 || frag_ready != '0)) begin
      error($sformatf("%s: fragments were accepted during BIST", what));
    end

    /* verilator unroll_disable */
    for (int cycle = 0; cycle < 40000 && !mbist_done; cycle++) begin
      core_edge();
    end
    if (!mbist_done) begin
      error($sformatf("%s: mbist_done never rose", what));
      return;
    end
    if (mbist_fail != fault) begin
      error($sformatf("%s: mbist_fail is %0d", what, mbist_fail));
    end
    wait_core_idle(what);
    if (bist_done_edge != BIST_DONE_CYCLES) begin
      error($sformatf("%s: mbist_done rose %0d core cycles after the release of rst_n, expected %0d", what,
                      bist_done_edge, BIST_DONE_CYCLES));
    end
    expect_read(REG_STATUS, fault ? 32'h18 : 32'h08, AHB_OKAY, {what, ": STATUS after BIST"});
    read_okay(REG_BIST_FAIL, status, what);
    if (!fault && status != 0) begin
      error($sformatf("%s: BIST_FAIL 0x%04h with no fault", what, status));
    end
    if (fault) begin
      if ($countones(status) != 1 || status[31:16] != 0) begin
        error($sformatf("%s: BIST_FAIL 0x%08h, expected one failing bank", what, status));
      end
      /* verilator unroll_disable */
      for (int bank = 0; bank < 16; bank++) begin
        if (status[bank]) begin
          failed_bank = bank;
        end
      end
    end
  endtask

  task automatic test_bist();
    int failed_bank;
    power_up(1'b0);

    // pass, with fragments waiting through BIST and its clear
    bist_run("BIST without fault", 1'b0, failed_bank);
    flush_and_check("after BIST", READY_HIGH);

    // a stuck bit in one bank, found by BIST and seen again through FLUSH
    /* verilator unroll_disable */
    for (int trial = 0; trial < 2; trial++) begin
      int unsigned instance_index;
      logic [7:0]  address;
      int unsigned bit_index;
      int          found;
      instance_index = (trial * 7 + $urandom_range(6, 0)) % 16;
      address = 8'($urandom);
      bit_index = $urandom_range(255, 0);
      fakeram7_fault::fault_instance = instance_index;
      fakeram7_fault::fault_address = address;
      fakeram7_fault::fault_bit = bit_index;
      fakeram7_fault::fault_value = !EMPTY_RECORD[bit_index];
      fakeram7_fault::fault_enable = 1'b1;
      bist_run($sformatf("BIST with a fault at word %0d bit %0d", address, bit_index), 1'b1, failed_bank);
      flush_and_capture("after BIST with a fault", READY_RANDOM);
      found = 0;
      /* verilator unroll_disable */
      for (int index = 0; index < PIXELS; index++) begin
        if (flush_captured[index] !== EMPTY_RECORD) begin
          logic [255:0] difference;
          int bank;
          difference = flush_captured[index] ^ EMPTY_RECORD;
          bank = 2 * (index / 512) + index % 2;
          if (difference != (256'd1 << bit_index) || (index % 512) / 2 != address || bank != failed_bank) begin
            error($sformatf("pixel %0d (bank %0d) flushed %h, expected the stuck bit %0d at word %0d of bank %0d",
                            index, bank, flush_captured[index], bit_index, address, failed_bank));
          end
          found++;
        end
      end
      if (found != 1) begin
        error($sformatf("%0d records showed the stuck bit, expected one", found));
      end else begin
        records_checked += PIXELS;
      end
      fakeram7_fault::fault_enable = 1'b0;
      model_clear();
    end

    // a reset without BIST clears the result
    rst_n = 1'b0;
    mbist_en = 1'b0;
    hold_for(CORE_RESET_CORE_CYCLES, CORE_RESET_FABRIC_CYCLES);
    rst_n = 1'b1;
    wait_core_idle("reset after BIST");
    if (mbist_done || mbist_fail) begin
      error("mbist_done or mbist_fail high after a reset without BIST");
    end
    expect_read(REG_STATUS, 32'h0, AHB_OKAY, "STATUS after a reset without BIST");
    expect_read(REG_BIST_FAIL, 32'h0, AHB_OKAY, "BIST_FAIL after a reset without BIST");
    random_traffic(300, 5);
    flush_and_check("after BIST", READY_HIGH);
  endtask

  // run selection
  task automatic run_test();
    string domain;
    case (test_name)
      "virus": test_virus();
      "repeat": test_repeat();
      "bubbles": test_bubbles();
      "mixed": test_mixed();
      "same_bank": test_same_bank();
      "random": test_random();
      "flush_stream": test_flush_stream();
      "registers": test_registers();
      "release": test_release();
      "resets": begin
        if (!$value$plusargs("domain=%s", domain)) begin
          error("+test=resets needs +domain=core, fabric or both");
        end else if (domain == "core") begin
          test_core_reset();
        end else if (domain == "fabric") begin
          test_fabric_reset();
        end else if (domain == "both") begin
          test_both_resets();
        end else begin
          error($sformatf("unknown domain '%s'", domain));
        end
      end
      "bist": test_bist();
      default: error($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  function automatic void report_and_finish();
    $display("test %s: %0d fragments accepted, %0d records checked, %0d flushes checked, %0d errors", test_name,
             fragments_accepted, records_checked, checks_done, errors);
    if (errors == 0 && checks_done > 0 && records_checked > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  localparam real WATCHDOG_NS = 250000.0;

  initial begin
    #(WATCHDOG_NS);
    error($sformatf("watchdog: test '%s' still running after %0.0f ns", test_name, WATCHDOG_NS));
    report_and_finish();
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    run_test();
    report_and_finish();
  end

endmodule
