module oitc_flush #(
  parameter int FIFO_DEPTH = 18
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,

  input  logic         clear_command,
  input  logic         flush_command,
  input  logic         bist_mode,
  input  logic         bist_clear,

  output logic         request,
  input  logic         start,
  output logic         finished,
  input  logic         tiles_own_banks,

  output logic         op_valid,
  output logic         op_write,
  output logic [2:0]   op_group,
  output logic         op_bank,
  output logic [7:0]   op_addr,

  input  logic         chain_valid,
  input  logic [255:0] chain_data,

  output logic         flush_valid,
  input  logic         flush_ready,
  output logic [255:0] flush_data,
  output logic [11:0]  flush_pixel,
  output logic         flush_last,

  output logic         clear_running,
  output logic         flush_running,
  output logic         clear_done
);

  localparam int CREDIT_BITS = $clog2(FIFO_DEPTH + 2);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    RUN,
    FINISH
  } state_t;

  state_t                 state;
  logic                   boot_pending;
  logic                   flush_job;
  logic [11:0]            count;
  logic                   last_op;
  logic                   issue;
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_kept;
  logic                   credit_return;
  logic                   last_sent;

  logic                   output_valid;
  logic                   output_free;
  logic                   output_load;
  logic [255:0]           output_next;
  logic [11:0]            pixel_step;
  logic                   fifo_empty;
  logic [255:0]           fifo_head;

  // read issue against the output credits
  assign issue    = (state == RUN) & (~flush_job | (credits != '0));
  assign last_op  = flush_job ? (count == 12'd4095) : (count[7:0] == 8'd255);
  assign op_valid = issue;
  assign op_write = ~flush_job;
  assign op_group = count[11:9];
  assign op_bank  = count[0];
  assign op_addr  = flush_job ? count[8:1] : count[7:0];

  // flush_ready arrives late, so it only selects between two precomputed counts
  assign credit_return = output_valid & flush_ready;
  assign credits_kept  = credits - CREDIT_BITS'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      boot_pending <= 1'b1;
      flush_job    <= 1'b0;
      count        <= '0;
      finished     <= 1'b0;
      clear_done   <= 1'b0;
      credits      <= CREDIT_BITS'(FIFO_DEPTH + 1);
    end else begin
      finished   <= 1'b0;
      clear_done <= 1'b0;
      credits    <= credit_return ? credits_kept + CREDIT_BITS'(1) : credits_kept;
      case (state)
        IDLE: begin
          if (boot_pending) begin
            boot_pending <= 1'b0;
            if (!bist_mode) begin
              flush_job <= 1'b0;
              state     <= REQUEST;
            end
          end else if (clear_command || bist_clear) begin
            flush_job <= 1'b0;
            state     <= REQUEST;
          end else if (flush_command) begin
            flush_job <= 1'b1;
            state     <= REQUEST;
          end
        end
        REQUEST: begin
          if (start) begin
            count <= '0;
            state <= RUN;
          end
        end
        RUN: begin
          if (issue) begin
            count <= count + 12'd1;
          end
          if (issue && last_op) begin
            finished <= 1'b1;
            state    <= FINISH;
          end
        end
        FINISH: begin
          if (tiles_own_banks && (!flush_job || last_sent)) begin
            clear_done <= ~flush_job;
            state      <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign request       = state == REQUEST;
  assign clear_running = ((state != IDLE) & ~flush_job) | (boot_pending & ~bist_mode);
  assign flush_running = (state != IDLE) & flush_job;

  // Every record is written to the fifo, and one that finds it empty is read back in the same cycle.
  // This keeps the late flush_ready out of the fifo write enable.
  oitc_flush_fifo #(
    .DEPTH(FIFO_DEPTH),
    .WIDTH(256)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .write     (chain_valid),
    .write_data(chain_data),
    .read      (output_load),
    .read_data (fifo_head),
    .empty     (fifo_empty)
  );

  // output register
  assign output_free = ~output_valid | flush_ready;
  assign output_load = output_free & (~fifo_empty | chain_valid);
  assign output_next = fifo_empty ? chain_data : fifo_head;
  assign pixel_step  = flush_pixel + 12'd1;

  // A data enable and not a clock gate: output_load comes from flush_ready late in the cycle, which
  // leaves no time for a gate's enable setup ahead of the early gate clock.
  always_ff @(posedge clk) begin
    if (output_load) begin
      flush_data <= output_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      flush_pixel  <= 12'd4095;
      flush_last   <= 1'b0;
      last_sent    <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid <= 1'b1;
        flush_pixel  <= pixel_step;
        flush_last   <= &pixel_step;
      end else if (flush_ready) begin
        output_valid <= 1'b0;
      end
      if (state == IDLE && flush_command) begin
        last_sent <= 1'b0;
      end else if (credit_return && flush_last) begin
        last_sent <= 1'b1;
      end
    end
  end

  // a reset of its own keeps this gate off the end of the core reset tree
  assign flush_valid = output_valid & port_rst_n;

endmodule
