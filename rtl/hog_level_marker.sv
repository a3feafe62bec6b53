// Level-end marker: the level's marker setting, its window record count and the marker record.
module hog_level_marker (
  input  logic        clk,
  input  logic        rst_n,

  // CONTROL BIT 1, RING CLOCK
  input  logic        ring_level_marker,

  // LEVEL EVENTS
  input  logic        level_start,
  input  logic        error_geometry,
  input  logic [3:0]  level_index,
  input  logic        record_push,
  input  logic        front_idle,
  input  logic        sequencer_idle,

  // QUEUE WRITE PORT
  input  logic        marker_taken,
  output logic        marker_due,
  output logic        marker_select,
  output logic [63:0] marker_record
);

  // SETTING
  logic marker_enable;

  hog_sync u_marker_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_level_marker),
    .q     (marker_enable)
  );

  // LEVEL TRACKING
  // A level is accepted with or without a valid geometry, and only one level
  // is in the core at a time, so the fields hold until the marker is taken.
  logic        level_accept;
  logic        marker_geometry;
  logic [3:0]  marker_level;
  logic [13:0] marker_count;             // at most 155 x 79 windows

  assign level_accept = level_start | error_geometry;

  always_ff @(posedge clk) begin
    if (level_accept) begin
      marker_geometry <= error_geometry;
      marker_level <= level_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_count <= '0;
    end else if (level_accept) begin
      marker_count <= '0;
    end else if (record_push) begin
      marker_count <= marker_count + 14'd1;
    end
  end

  // MARKER STATE
  // Front end and sequencer both idle after an accepted start means that the
  // level's last window record is in the queue.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_due <= 1'b0;
      marker_select <= 1'b0;
    end else if (level_accept) begin
      marker_due <= marker_enable;
    end else if (marker_taken) begin
      marker_due <= 1'b0;
      marker_select <= 1'b0;
    end else if (marker_due && front_idle && sequencer_idle) begin
      marker_select <= 1'b1;
    end
  end

  assign marker_record = {1'b1, marker_geometry, 2'b00, marker_level, 24'd0, 18'd0, marker_count};

endmodule
