// Core side of the ring crossing: configuration copy, table writes and status.
module hog_config
  import hog_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // FROM THE RING STOP
  input  logic                    ring_enable,
  input  logic                    table_request,
  input  logic [19:0]             held_threshold,
  input  logic [LEVELS-1:0][10:0] held_geometry_width,
  input  logic [LEVELS-1:0][9:0]  held_geometry_height,
  input  logic [63:0]             held_table_word,
  input  logic [10:0]             held_table_address,
  input  logic                    held_table_valid,

  // TOWARD THE RING STOP
  output logic                    table_acknowledge,
  output logic                    status_idle,
  output logic                    status_core_ready,
  output logic [3:0]              status_errors,          // geometry, orphan, start, line
  output logic [3:0]              status_queue_flags,     // full, almost full, almost empty, empty
  output logic [4:0]              status_queue_level_gray,

  // CORE STATE
  input  logic                    front_idle,
  input  logic                    scorer_idle,
  input  logic                    error_line,
  input  logic                    error_start,
  input  logic                    error_orphan,
  input  logic                    error_geometry,
  input  logic [4:0]              queue_level,
  input  logic                    queue_empty,
  input  logic                    queue_almost_empty,
  input  logic                    queue_almost_full,
  input  logic                    queue_full,

  // CONFIGURATION COPY
  output logic                    core_enable,
  output logic [19:0]             threshold,
  input  logic [3:0]              geometry_level,
  output logic [10:0]             geometry_width,
  output logic [9:0]              geometry_height,

  // TABLE WRITES
  output logic                    table_write,
  output logic [10:0]             table_addr,
  output logic [63:0]             table_data
);

  // SYNCHRONIZERS
  logic enable_sync;
  logic request_sync;

  hog_sync u_enable_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_enable),
    .q     (enable_sync)
  );

  hog_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (table_request),
    .q     (request_sync)
  );

  // STARTUP AFTER RESET
  // Steps 0 and 1 let the request synchronizer fill. Step 2 writes the held
  // word again and aligns the acknowledge, and core ready rises one cycle after
  // step 3 is reached, so the stop never sees core ready before the alignment.
  logic [1:0] startup_step;
  logic       rewrite;
  logic       running;

  assign rewrite = startup_step == 2'd2 && scorer_idle;
  assign running = startup_step == 2'd3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_step <= 2'd0;
      status_core_ready <= 1'b0;
    end else begin
      if (!running && (startup_step != 2'd2 || scorer_idle)) begin
        startup_step <= startup_step + 2'd1;
      end
      status_core_ready <= running;
    end
  end

  // TABLE WORDS
  logic request_pending;
  logic word_write;
  logic table_clk;

  assign request_pending = request_sync != table_acknowledge;
  assign word_write = held_table_valid && (rewrite || (running && request_pending && scorer_idle));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_acknowledge <= 1'b0;
      table_write <= 1'b0;
    end else begin
      table_write <= 1'b0;
      if (rewrite) begin
        if (held_table_valid) begin
          table_write <= 1'b1;
        end
        table_acknowledge <= request_sync;
      end else if (running && request_pending) begin
        if (!held_table_valid) begin
          table_acknowledge <= request_sync;
        end else if (scorer_idle) begin
          table_write <= 1'b1;
          table_acknowledge <= request_sync;
        end
      end
    end
  end

  // The held word is static from the request toggle to the acknowledge, so
  // it is captured here without a synchronizer.
  hog_clock_gate u_table_gate (
    .clk       (clk),
    .enable    (word_write),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_addr <= held_table_address;
    table_data <= held_table_word;
  end

  // CONFIGURATION COPY
  logic                    copy_config;
  logic                    copy_clk;
  logic [LEVELS-1:0][10:0] width_copy;
  logic [LEVELS-1:0][9:0]  height_copy;

  assign copy_config = enable_sync && !core_enable && status_core_ready && front_idle && scorer_idle && !request_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_enable <= 1'b0;
    end else begin
      core_enable <= enable_sync && (core_enable || copy_config);
    end
  end

  // The stop refuses configuration writes while enable is 1, so the held
  // registers are static at the copy.
  hog_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_config),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    threshold <= held_threshold;
    width_copy <= held_geometry_width;
    height_copy <= held_geometry_height;
  end

  assign geometry_width = width_copy[geometry_level];
  assign geometry_height = height_copy[geometry_level];

  // STATUS TOWARD THE STOP
  logic [3:0] error_pulses;

  assign error_pulses = {error_geometry, error_orphan, error_start, error_line};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_idle <= 1'b1;
      status_errors <= 4'd0;
      status_queue_flags <= 4'b0011;
    end else begin
      status_idle <= front_idle & scorer_idle;
      if (copy_config) begin
        status_errors <= error_pulses;
      end else begin
        status_errors <= status_errors | error_pulses;
      end
      status_queue_flags <= {queue_full, queue_almost_full, queue_almost_empty, queue_empty};
    end
  end

  // The Gray level has no reset. It follows the emptied queue one cycle after
  // core ready falls, so the stop never takes a level torn by the reset while
  // it still sees core ready at 1.
  always_ff @(posedge clk) begin
    status_queue_level_gray <= queue_level ^ (queue_level >> 1);
  end

endmodule
