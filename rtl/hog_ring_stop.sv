// Register ring stop with the detector's register file and its side of the clock crossing.
module hog_ring_stop
  import hog_pkg::*;
(
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,

  // REGISTER RING
  input  logic [7:0]              ring_in_data,
  input  logic                    ring_in_valid,
  output logic [7:0]              ring_out_data,
  output logic                    ring_out_valid,

  // TOWARD THE CORE
  output logic                    ring_enable,            // level, synchronized in the core
  output logic                    ring_level_marker,      // level, synchronized in the core
  output logic                    table_request,          // toggle, synchronized in the core
  output logic [19:0]             held_threshold,         // held while enable is 1
  output logic [LEVELS-1:0][10:0] held_geometry_width,    // held while enable is 1
  output logic [LEVELS-1:0][9:0]  held_geometry_height,   // held while enable is 1
  output logic [63:0]             held_table_word,        // held until acknowledged
  output logic [10:0]             held_table_address,     // held until acknowledged
  output logic                    held_table_valid,       // held until acknowledged

  // FROM THE CORE
  input  logic                    table_acknowledge,
  input  logic                    status_idle,
  input  logic                    status_core_ready,
  input  logic [3:0]              status_errors,
  input  logic [3:0]              status_queue_flags,
  input  logic [4:0]              status_queue_level_gray
);

  // REGISTER ADDRESSES
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0005;
  localparam logic [15:0] ADDRESS_QUEUE = 16'h0006;
  localparam logic [15:0] ADDRESS_THRESHOLD = 16'h0008;
  localparam logic [15:0] ADDRESS_GEOMETRY = 16'h0010;
  localparam logic [15:0] ADDRESS_TABLE_ADDRESS = 16'h0050;
  localparam logic [15:0] ADDRESS_TABLE_DATA = 16'h0058;
  localparam logic [15:0] ADDRESS_TABLE_LAST = 16'h005F;

  localparam logic [7:0] COMMAND_READ = 8'h00;
  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [2:0] DATA_BYTE = 3'd4;

  // STATUS SYNCHRONIZERS
  logic       acknowledge_sync;
  logic       acknowledge_seen;
  logic       idle_sync;
  logic       core_ready_sync;
  logic [3:0] errors_sync;
  logic [3:0] queue_flags_sync;
  logic [4:0] level_gray_sync;
  logic [4:0] queue_level_read;

  hog_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (table_acknowledge),
    .q     (acknowledge_sync)
  );

  hog_sync u_idle_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_idle),
    .q     (idle_sync)
  );

  hog_sync u_core_ready_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (status_core_ready),
    .q     (core_ready_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : g_status_sync
    hog_sync u_error_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (status_errors[i]),
      .q     (errors_sync[i])
    );

    hog_sync u_flag_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (status_queue_flags[i]),
      .q     (queue_flags_sync[i])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_level_sync
    hog_sync u_level_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (status_queue_level_gray[i]),
      .q     (level_gray_sync[i])
    );
  end

  // The acknowledge is taken one cycle after core ready. A core reset clears
  // both at one clk edge, so the cleared acknowledge is always seen together
  // with core ready at 0 and never passes for an answer.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      acknowledge_seen <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync;
    end
  end

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // The core moves its Gray level one clk cycle after core ready falls, so a
  // level torn by a core reset is read as 0.
  assign queue_level_read = core_ready_sync ? gray_to_binary(level_gray_sync) : 5'd0;

  // FRAME PARSING
  logic        input_aligned;      // an idle input cycle seen since reset
  logic        input_was_idle;     // input idle at the last edge, reset or not
  logic        frame_start;
  logic [2:0]  byte_index;         // 0 to 3 header, 4 data
  logic        frame_match;
  logic        frame_write;
  logic        frame_read;
  logic        frame_refused;      // a table word of this frame was refused
  logic [15:0] register_address;
  logic        byte_valid;
  logic        data_byte;
  logic        write_byte;
  logic        read_byte;

  assign frame_start = input_aligned | input_was_idle;
  assign byte_valid = ring_in_valid & frame_start;
  assign data_byte = byte_valid & (byte_index == DATA_BYTE);
  assign write_byte = data_byte & frame_write;
  assign read_byte = data_byte & frame_read;

  // The idle cycles inside a ring reset count as the gap before a frame, so
  // this flop has no reset. A frame that was still valid when the reset ended
  // is taken only after the next idle cycle.
  always_ff @(posedge ring_clk) begin
    input_was_idle <= ~ring_in_valid;
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      input_aligned <= 1'b0;
      byte_index <= 3'd0;
      frame_match <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
      register_address <= 16'h0000;
    end else if (!ring_in_valid) begin
      input_aligned <= 1'b1;
      byte_index <= 3'd0;
      frame_match <= 1'b0;
      frame_write <= 1'b0;
      frame_read <= 1'b0;
    end else if (frame_start) begin
      input_aligned <= 1'b1;
      case (byte_index)
        3'd0: begin
          frame_match <= ring_in_data == RING_STOP_ADDRESS;
        end
        3'd1: begin
          frame_write <= frame_match && ring_in_data == COMMAND_WRITE;
          frame_read <= frame_match && ring_in_data == COMMAND_READ;
        end
        3'd2: begin
          register_address[15:8] <= ring_in_data;
        end
        3'd3: begin
          register_address[7:0] <= ring_in_data;
        end
        default: begin
          if (register_address == ADDRESS_TABLE_LAST) begin
            register_address <= ADDRESS_TABLE_DATA;
          end else begin
            register_address <= register_address + 16'd1;
          end
        end
      endcase
      if (byte_index != DATA_BYTE) begin
        byte_index <= byte_index + 3'd1;
      end
    end
  end

  // ADDRESS DECODE
  logic       select_control;
  logic       select_threshold;
  logic       select_geometry;
  logic       select_table_address;
  logic       select_table_data;
  logic [5:0] geometry_offset;
  logic [3:0] geometry_index;
  logic [1:0] geometry_byte;
  logic [2:0] table_byte;

  assign select_control = register_address == ADDRESS_CONTROL;
  assign select_threshold = register_address >= ADDRESS_THRESHOLD && register_address <= ADDRESS_THRESHOLD + 16'd2;
  assign select_geometry = register_address >= ADDRESS_GEOMETRY && register_address < ADDRESS_TABLE_ADDRESS;
  assign select_table_address = register_address[15:1] == ADDRESS_TABLE_ADDRESS[15:1];
  assign select_table_data = register_address[15:3] == ADDRESS_TABLE_DATA[15:3];
  assign geometry_offset = 6'(register_address[6:0] - ADDRESS_GEOMETRY[6:0]);
  assign geometry_index = geometry_offset[5:2];
  assign geometry_byte = geometry_offset[1:0];
  assign table_byte = register_address[2:0];

  // WRITE RULES
  logic       control_enable;
  logic       control_marker;
  logic       write_refused;
  logic       request_outstanding;
  logic       word_pending;
  logic       config_blocked;
  logic       enable_set_blocked;
  logic       commit_blocked;
  logic       config_write;
  logic       commit_write;
  logic       commit_accept;
  logic       acknowledge_match;
  logic       acknowledge_return;
  logic       resend;
  logic [10:0] table_address;
  logic [7:0]  table_staging [8];

  assign ring_enable = control_enable;
  assign ring_level_marker = control_marker;

  // The valid flag is left out of the rules on purpose. A held word that a
  // ring reset left valid is sent again as soon as core ready reads 1, which
  // is long before the first data byte of any frame after the reset.
  assign acknowledge_match = acknowledge_seen == table_request;
  assign word_pending = request_outstanding | ~acknowledge_match;
  assign config_blocked = control_enable | ~idle_sync;
  assign enable_set_blocked = ~idle_sync | word_pending;
  assign commit_blocked = control_enable | ~idle_sync | ~core_ready_sync | word_pending | frame_refused;

  assign config_write = write_byte & (select_threshold | select_geometry);
  assign commit_write = write_byte & (register_address == ADDRESS_TABLE_LAST);
  assign commit_accept = commit_write & ~commit_blocked;

  // After a refused word the rest of the frame's words are refused too, so
  // TABLE_ADDRESS stays at the first word that the host must send again.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_refused <= 1'b0;
    end else if (!ring_in_valid) begin
      frame_refused <= 1'b0;
    end else if (commit_write && commit_blocked) begin
      frame_refused <= 1'b1;
    end
  end

  // The valid flag falls only when the core answers with core ready at 1,
  // because the core writes the held word after its reset before it raises
  // core ready.
  assign acknowledge_return = request_outstanding & core_ready_sync & acknowledge_match;
  assign resend = ~request_outstanding & held_table_valid & core_ready_sync & acknowledge_match;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_enable <= 1'b0;
      write_refused <= 1'b0;
    end else if (write_byte && select_control) begin
      if (!ring_in_data[0]) begin
        control_enable <= 1'b0;
      end else if (!control_enable) begin
        if (enable_set_blocked) begin
          write_refused <= 1'b1;
        end else begin
          control_enable <= 1'b1;
          write_refused <= 1'b0;
        end
      end
    end else if ((config_write && config_blocked) || (commit_write && commit_blocked)) begin
      write_refused <= 1'b1;
    end
  end

  // The marker bit is taken from every CONTROL write, even one whose enable
  // set is refused.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      control_marker <= 1'b0;
    end else if (write_byte && select_control) begin
      control_marker <= ring_in_data[1];
    end
  end

  // TABLE WORD HANDSHAKE
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      table_request <= 1'b0;
      request_outstanding <= 1'b0;
    end else if (commit_accept || resend) begin
      table_request <= ~table_request;
      request_outstanding <= 1'b1;
    end else if (acknowledge_return) begin
      request_outstanding <= 1'b0;
    end
  end

  // The valid flag has no reset, so that a ring reset never drops a word in
  // flight.
  always_ff @(posedge ring_clk) begin
    if (commit_accept) begin
      held_table_valid <= 1'b1;
    end else if (acknowledge_return) begin
      held_table_valid <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  logic threshold_clk;

  hog_clock_gate u_threshold_gate (
    .clk       (ring_clk),
    .enable    (config_write && select_threshold && !config_blocked),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    case (register_address[1:0])
      2'd0: held_threshold[7:0] <= ring_in_data;
      2'd1: held_threshold[15:8] <= ring_in_data;
      default: held_threshold[19:16] <= ring_in_data[3:0];
    endcase
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_geometry
    logic        geometry_clk;
    logic [10:0] width;
    logic [9:0]  height;

    hog_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (config_write && select_geometry && !config_blocked && geometry_index == 4'(level)),
      .scan_en   (scan_en),
      .gated_clk (geometry_clk)
    );

    always_ff @(posedge geometry_clk) begin
      case (geometry_byte)
        2'd0: width[7:0] <= ring_in_data;
        2'd1: width[10:8] <= ring_in_data[2:0];
        2'd2: height[7:0] <= ring_in_data;
        default: height[9:8] <= ring_in_data[1:0];
      endcase
    end

    assign held_geometry_width[level] = width;
    assign held_geometry_height[level] = height;
  end

  // TABLE PORT
  logic table_address_clk;
  logic held_word_clk;

  hog_clock_gate u_table_address_gate (
    .clk       (ring_clk),
    .enable    ((write_byte && select_table_address) || commit_accept),
    .scan_en   (scan_en),
    .gated_clk (table_address_clk)
  );

  always_ff @(posedge table_address_clk) begin
    if (commit_accept) begin
      table_address <= table_address + 11'd1;
    end else if (!register_address[0]) begin
      table_address[7:0] <= ring_in_data;
    end else begin
      table_address[10:8] <= ring_in_data[2:0];
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_staging
    logic       staging_clk;
    logic [7:0] staging_byte;

    hog_clock_gate u_gate (
      .clk       (ring_clk),
      .enable    (write_byte && select_table_data && table_byte == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staging_byte <= ring_in_data;
    end

    assign table_staging[i] = staging_byte;
  end

  hog_clock_gate u_held_word_gate (
    .clk       (ring_clk),
    .enable    (commit_accept),
    .scan_en   (scan_en),
    .gated_clk (held_word_clk)
  );

  always_ff @(posedge held_word_clk) begin
    held_table_address <= table_address;
    held_table_word[63:56] <= ring_in_data;
    for (int i = 0; i < 7; i++) begin
      held_table_word[8 * i +: 8] <= table_staging[i];
    end
  end

  // READ DATA
  logic [7:0]  read_value;
  logic [10:0] read_width;
  logic [9:0]  read_height;

  assign read_width = held_geometry_width[geometry_index];
  assign read_height = held_geometry_height[geometry_index];

  always_comb begin
    read_value = 8'h00;
    if (select_geometry) begin
      case (geometry_byte)
        2'd0: read_value = read_width[7:0];
        2'd1: read_value = {5'd0, read_width[10:8]};
        2'd2: read_value = read_height[7:0];
        default: read_value = {6'd0, read_height[9:8]};
      endcase
    end else if (select_table_data) begin
      read_value = table_staging[table_byte];
    end else begin
      case (register_address)
        16'h0000: read_value = DETECTOR_ID[7:0];
        16'h0001: read_value = DETECTOR_ID[15:8];
        16'h0002: read_value = DETECTOR_ID[23:16];
        16'h0003: read_value = DETECTOR_ID[31:24];
        ADDRESS_CONTROL: read_value = {6'd0, control_marker, control_enable};
        ADDRESS_STATUS: read_value = {1'b0, errors_sync, write_refused, core_ready_sync, idle_sync};
        ADDRESS_QUEUE: read_value = {3'd0, queue_level_read};
        ADDRESS_QUEUE + 16'd1: read_value = {4'd0, queue_flags_sync};
        ADDRESS_THRESHOLD: read_value = held_threshold[7:0];
        ADDRESS_THRESHOLD + 16'd1: read_value = held_threshold[15:8];
        ADDRESS_THRESHOLD + 16'd2: read_value = {4'd0, held_threshold[19:16]};
        ADDRESS_TABLE_ADDRESS: read_value = table_address[7:0];
        ADDRESS_TABLE_ADDRESS + 16'd1: read_value = {5'd0, table_address[10:8]};
        default: read_value = 8'h00;
      endcase
    end
  end

  // RING OUTPUT
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= byte_valid;
      if (read_byte) begin
        ring_out_data <= read_value;
      end else begin
        ring_out_data <= ring_in_data;
      end
    end
  end

endmodule
