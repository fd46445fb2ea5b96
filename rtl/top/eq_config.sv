// Configuration port, registers and dsp_clk copies

module eq_config
  import eq_pkg::*;
(
  input  logic                cfg_clk,
  input  logic                cfg_rst,
  input  logic                cfg_in_valid,
  output logic                cfg_in_ready,
  input  logic [31:0]         cfg_in_data,
  input  logic                cfg_in_last,
  output logic                cfg_out_valid,
  input  logic                cfg_out_ready,
  output logic [31:0]         cfg_out_data,
  output logic                cfg_out_last,

  input  logic                dsp_clk,
  input  logic                dsp_rst,
  input  logic                dsp_rst_notice,
  output logic [7:0]          step,
  output logic [RADIUS_W-1:0] radius,
  output logic [9:0]          lock_threshold,
  output logic [15:0]         snapshot_interval,
  output logic                snapshot_interval_write,
  output logic                freeze,
  output logic                sleep,
  output logic                x_first,
  output logic                keep_snapshots,
  output logic [TAP_W-1:0]    init_taps,
  output logic                load_taps,
  output logic                clear_status,
  output logic                release_history,
  input  logic                locked,
  input  logic                x_locked,
  input  logic                history_frozen,
  input  logic                lock_lost,
  input  logic                fifo_overflow,
  input  logic                fifo_underflow,
  input  logic                asleep,
  input  logic [7:0]          history_pointer,
  input  logic                history_wrapped,
  input  logic [TAP_W-1:0]    taps_now,
  output logic                hist_read_request,
  output logic [1:0]          hist_read_arm,
  output logic [7:0]          hist_read_entry,
  input  logic                hist_read_valid,
  input  logic [HIST_W-1:0]   hist_read_data
);

  // Packet commands and addresses

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_READ = 4'd2;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0001;
  localparam logic [15:0] ADDRESS_COMMAND = 16'h0002;
  localparam logic [15:0] ADDRESS_STEP = 16'h0003;
  localparam logic [15:0] ADDRESS_RADIUS = 16'h0004;
  localparam logic [15:0] ADDRESS_LOCK_THRESHOLD = 16'h0005;
  localparam logic [15:0] ADDRESS_SNAPSHOT_INTERVAL = 16'h0006;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_HISTORY_POINTER = 16'h0009;
  localparam logic [15:0] ADDRESS_LOCK_LOSSES = 16'h000A;
  localparam logic [9:0]  PAGE_INIT_TAP = 10'h001;
  localparam logic [9:0]  PAGE_TAP = 10'h002;
  localparam logic [5:0]  PAGE_HISTORY = 6'b000100;

  localparam logic [7:0]  REVISION = 8'd2;
  localparam logic [31:0] ID_VALUE = 32'h4D51_0000 + {16'd0, REVISION, 8'(TAPS)};

  // Reset values

  localparam logic [3:0]          CONTROL_RESET = 4'b0100;
  localparam logic [7:0]          STEP_RESET = 8'd4;
  localparam logic [RADIUS_W-1:0] RADIUS_RESET = RADIUS_W'(6400);
  localparam logic [9:0]          LOCK_THRESHOLD_RESET = 10'd320;

  function automatic logic [TAP_W-1:0] centre_spike();
    logic [TAP_W-1:0] taps;
    taps = '0;
    taps[8 * (CENTRE * 2) +: 8] = 8'd64;
    taps[8 * ((3 * TAPS + CENTRE) * 2) +: 8] = 8'd64;
    return taps;
  endfunction

  localparam logic [TAP_W-1:0] INIT_TAPS_RESET = centre_spike();

  // Pad to all 64 offsets, so no select runs past the end of the taps.
  localparam int SLOTS_W = 64 * 8;

  function automatic logic [7:0] tap_byte(logic [TAP_W-1:0] taps, logic [5:0] offset);
    logic [SLOTS_W-1:0] slots;
    slots = SLOTS_W'(taps);
    return slots[8 * int'(offset) +: 8];
  endfunction

  // Replay and read-back order: five registers, the initial taps, then a load
  localparam int FIXED_ITEMS = 5;
  localparam int READBACK_ITEMS = FIXED_ITEMS + COMPONENTS;
  localparam int REPLAY_ITEMS = READBACK_ITEMS + 1;
  localparam int RESPONSE_W = 32 * HIST_WORDS;

  // Crossing registers

  logic                  request_toggle;
  logic                  request_write;
  logic [15:0]           request_address;
  logic [RADIUS_W-1:0]   request_data;
  logic                  ack_toggle;
  logic [RESPONSE_W-1:0] ack_data;

  // cfg_clk side

  logic notice_seen;
  logic ack_level;

  // Neither synchronizer is reset, so each still follows the other side
  // through a cfg_clk reset.
  eq_sync #(
    .STAGES(2)
  ) u_notice_sync (
    .clk(cfg_clk),
    .rst(1'b0),
    .d  (dsp_rst_notice),
    .q  (notice_seen)
  );

  eq_sync #(
    .STAGES(2)
  ) u_ack_sync (
    .clk(cfg_clk),
    .rst(1'b0),
    .d  (ack_toggle),
    .q  (ack_level)
  );

  // Port state

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_DATA,
    PARSE_DROP
  } parse_state_t;

  parse_state_t parse_state;
  logic [15:0]  write_address;
  logic         packet_error;
  logic         read_pending;
  logic [15:0]  read_address;
  logic [31:0]  read_header;
  logic         replay_pending;
  logic         readback_pending;
  logic [6:0]   sequence_index;
  logic         waiting_ack;
  logic         request_from_sequence;
  logic [2:0]   response_left;
  logic [31:0]  response_words [HIST_WORDS + 1];

  // Configuration registers

  logic [3:0]          config_control;
  logic [7:0]          config_step;
  logic [RADIUS_W-1:0] config_radius;
  logic [9:0]          config_lock_threshold;
  logic [15:0]         config_snapshot_interval;
  logic [TAP_W-1:0]    config_init_taps;

  // Decode the incoming word

  logic       word_taken;
  logic [3:0] header_command;
  logic       header_is_write;
  logic       header_is_read;
  logic       write_event;
  logic       read_event;
  logic       error_event;

  assign word_taken = cfg_in_valid & cfg_in_ready;
  assign header_command = cfg_in_data[31:28];
  assign header_is_write = header_command == COMMAND_WRITE;
  assign header_is_read = header_command == COMMAND_READ;

  assign write_event = word_taken & (parse_state == PARSE_DATA) & cfg_in_last;
  assign read_event = word_taken & (parse_state == PARSE_HEADER) & header_is_read & cfg_in_last;

  always_comb begin
    error_event = 1'b0;
    if (word_taken) begin
      if (parse_state == PARSE_HEADER) begin
        error_event = (header_is_write & cfg_in_last) | (header_is_read & ~cfg_in_last) | (~header_is_write & ~header_is_read);
      end else if (parse_state == PARSE_DATA) begin
        error_event = ~cfg_in_last;
      end
    end
  end

  // Decode the write address

  logic [5:0] write_offset;
  logic       write_is_init_tap;
  logic       write_crosses;

  assign write_offset = write_address[5:0];
  assign write_is_init_tap = (write_address[15:6] == PAGE_INIT_TAP) & (32'(write_offset) < COMPONENTS);

  always_comb begin
    case (write_address)
      ADDRESS_CONTROL,
      ADDRESS_COMMAND,
      ADDRESS_STEP,
      ADDRESS_RADIUS,
      ADDRESS_LOCK_THRESHOLD,
      ADDRESS_SNAPSHOT_INTERVAL: write_crosses = 1'b1;
      default: write_crosses = write_is_init_tap;
    endcase
  end

  // Packet parser

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      parse_state <= PARSE_HEADER;
    end else if (word_taken) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (header_is_write & ~cfg_in_last) begin
            parse_state <= PARSE_DATA;
          end else if (~cfg_in_last) begin
            parse_state <= PARSE_DROP;
          end
        end
        PARSE_DATA: begin
          parse_state <= cfg_in_last ? PARSE_HEADER : PARSE_DROP;
        end
        default: begin
          if (cfg_in_last) begin
            parse_state <= PARSE_HEADER;
          end
        end
      endcase
    end
  end

  // capture the header fields
  always_ff @(posedge cfg_clk) begin
    if (word_taken & (parse_state == PARSE_HEADER)) begin
      write_address <= cfg_in_data[15:0];
    end
    if (read_event) begin
      read_address <= cfg_in_data[15:0];
      read_header <= cfg_in_data;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      packet_error <= 1'b0;
    end else if (error_event) begin
      packet_error <= 1'b1;
    end else if (write_event & (write_address == ADDRESS_COMMAND) & cfg_in_data[1]) begin
      packet_error <= 1'b0;
    end
  end

  // Sequence item

  logic [6:0]  sequence_tap;
  logic [15:0] sequence_address;
  logic [RADIUS_W-1:0] sequence_data;
  logic [6:0]  sequence_last;

  assign sequence_tap = sequence_index - 7'(FIXED_ITEMS);
  assign sequence_last = readback_pending ? 7'(READBACK_ITEMS - 1) : 7'(REPLAY_ITEMS - 1);

  always_comb begin
    sequence_address = ADDRESS_COMMAND;
    sequence_data = RADIUS_W'(1);
    case (sequence_index)
      7'd0: begin
        sequence_address = ADDRESS_CONTROL;
        sequence_data = RADIUS_W'(config_control);
      end
      7'd1: begin
        sequence_address = ADDRESS_STEP;
        sequence_data = RADIUS_W'(config_step);
      end
      7'd2: begin
        sequence_address = ADDRESS_RADIUS;
        sequence_data = RADIUS_W'(config_radius);
      end
      7'd3: begin
        sequence_address = ADDRESS_LOCK_THRESHOLD;
        sequence_data = RADIUS_W'(config_lock_threshold);
      end
      7'd4: begin
        sequence_address = ADDRESS_SNAPSHOT_INTERVAL;
        sequence_data = RADIUS_W'(config_snapshot_interval);
      end
      default: begin
        if (32'(sequence_index) < READBACK_ITEMS) begin
          sequence_address = {PAGE_INIT_TAP, sequence_tap[5:0]};
          sequence_data = RADIUS_W'(tap_byte(config_init_taps, sequence_tap[5:0]));
        end
      end
    endcase
  end

  // Request engine

  logic link_idle;
  logic ack_arrived;
  logic sequence_pending;
  logic response_load;

  assign link_idle = ~waiting_ack & (ack_level == request_toggle);
  assign ack_arrived = waiting_ack & (ack_level == request_toggle);
  assign sequence_pending = replay_pending | readback_pending;
  assign response_load = ~notice_seen & ack_arrived & ~request_from_sequence & ~request_write;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      // A request in flight is left to finish, so its toggle is kept. Only
      // with the dsp side in reset too is the toggle returned to zero.
      if (notice_seen) begin
        request_toggle <= 1'b0;
      end
      waiting_ack <= 1'b0;
      request_from_sequence <= 1'b0;
      read_pending <= 1'b0;
      replay_pending <= 1'b0;
      readback_pending <= 1'b1;
      sequence_index <= '0;
    end else if (notice_seen) begin
      // abandon the request and replay once the dsp side is back
      waiting_ack <= 1'b0;
      sequence_index <= '0;
      if (!readback_pending) begin
        replay_pending <= 1'b1;
      end
    end else if (ack_arrived) begin
      waiting_ack <= 1'b0;
      if (request_from_sequence) begin
        if (sequence_index == sequence_last) begin
          sequence_index <= '0;
          if (readback_pending) begin
            readback_pending <= 1'b0;
          end else begin
            replay_pending <= 1'b0;
          end
        end else begin
          sequence_index <= sequence_index + 7'd1;
        end
      end else if (!request_write) begin
        read_pending <= 1'b0;
      end
    end else if (write_event & write_crosses) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b1;
      request_address <= write_address;
      request_data <= cfg_in_data[RADIUS_W-1:0];
      request_from_sequence <= 1'b0;
      waiting_ack <= 1'b1;
    end else if (sequence_pending & link_idle) begin
      request_toggle <= ~request_toggle;
      request_write <= ~readback_pending;
      request_address <= sequence_address;
      request_data <= sequence_data;
      request_from_sequence <= 1'b1;
      waiting_ack <= 1'b1;
    end else if (read_pending & link_idle & (response_left == 3'd0)) begin
      request_toggle <= ~request_toggle;
      request_write <= 1'b0;
      request_address <= read_address;
      request_from_sequence <= 1'b0;
      waiting_ack <= 1'b1;
    end
    if (read_event) begin
      read_pending <= 1'b1;
    end
  end

  // Configuration registers

  logic readback_store;

  assign readback_store = ~notice_seen & ack_arrived & request_from_sequence & readback_pending;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      config_control <= CONTROL_RESET;
      config_step <= STEP_RESET;
      config_radius <= RADIUS_RESET;
      config_lock_threshold <= LOCK_THRESHOLD_RESET;
      config_snapshot_interval <= '0;
      config_init_taps <= INIT_TAPS_RESET;
    end else if (write_event) begin
      case (write_address)
        ADDRESS_CONTROL: config_control <= cfg_in_data[3:0];
        ADDRESS_STEP: config_step <= cfg_in_data[7:0];
        ADDRESS_RADIUS: config_radius <= cfg_in_data[RADIUS_W-1:0];
        ADDRESS_LOCK_THRESHOLD: config_lock_threshold <= cfg_in_data[9:0];
        ADDRESS_SNAPSHOT_INTERVAL: config_snapshot_interval <= cfg_in_data[15:0];
        default: begin
          for (int i = 0; i < COMPONENTS; i++) begin
            if (write_is_init_tap & (write_offset == 6'(i))) begin
              config_init_taps[8 * i +: 8] <= cfg_in_data[7:0];
            end
          end
        end
      endcase
    end else if (readback_store) begin
      case (sequence_index)
        7'd0: config_control <= ack_data[3:0];
        7'd1: config_step <= ack_data[7:0];
        7'd2: config_radius <= ack_data[RADIUS_W-1:0];
        7'd3: config_lock_threshold <= ack_data[9:0];
        7'd4: config_snapshot_interval <= ack_data[15:0];
        default: begin
          for (int i = 0; i < COMPONENTS; i++) begin
            if (sequence_tap == 7'(i)) begin
              config_init_taps[8 * i +: 8] <= ack_data[7:0];
            end
          end
        end
      endcase
    end
  end

  // Read response

  logic        read_is_history;
  logic [31:0] first_word;

  assign read_is_history = read_address[15:10] == PAGE_HISTORY;

  // merge the cfg_clk status bit
  always_comb begin
    first_word = ack_data[31:0];
    if (read_address == ADDRESS_STATUS) begin
      first_word[6] = packet_error;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      response_left <= '0;
    end else if (response_load) begin
      response_left <= read_is_history ? 3'(HIST_WORDS + 1) : 3'd2;
    end else if (cfg_out_valid & cfg_out_ready) begin
      response_left <= response_left - 3'd1;
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (response_load) begin
      response_words[0] <= read_header;
      response_words[1] <= first_word;
      for (int k = 2; k <= HIST_WORDS; k++) begin
        response_words[k] <= ack_data[32 * (k - 1) +: 32];
      end
    end else if (cfg_out_valid & cfg_out_ready) begin
      for (int k = 0; k < HIST_WORDS; k++) begin
        response_words[k] <= response_words[k + 1];
      end
    end
  end

  // Mask the response with the reset as well, so that no word moves in the
  // first cycle of a cfg_clk reset, before response_left has been cleared.
  assign cfg_out_valid = ~cfg_rst & (response_left != 3'd0);
  assign cfg_out_data = response_words[0];
  assign cfg_out_last = response_left == 3'd1;

  // Ready

  assign cfg_in_ready = ~cfg_rst & ~notice_seen & ~sequence_pending & ~read_pending & link_idle & (response_left == 3'd0);

  // dsp_clk side

  logic request_level;
  logic request_taken;
  logic request_landed;
  logic history_busy;

  // Not reset, so the level seen here matches the configuration side when
  // the dsp_clk reset ends.
  eq_sync #(
    .STAGES(2)
  ) u_request_sync (
    .clk(dsp_clk),
    .rst(1'b0),
    .d  (request_toggle),
    .q  (request_level)
  );

  // Decode the held request

  logic [5:0]  request_offset;
  logic        request_is_init_tap;
  logic        request_is_tap;
  logic        request_is_history;
  logic [31:0] read_value;
  logic [7:0]  lock_losses;

  assign request_offset = request_address[5:0];
  assign request_is_init_tap = (request_address[15:6] == PAGE_INIT_TAP) & (32'(request_offset) < COMPONENTS);
  assign request_is_tap = (request_address[15:6] == PAGE_TAP) & (32'(request_offset) < COMPONENTS);
  assign request_is_history = request_address[15:10] == PAGE_HISTORY;

  always_comb begin
    read_value = '0;
    case (request_address)
      ADDRESS_ID: read_value = ID_VALUE;
      ADDRESS_CONTROL: read_value = {28'd0, keep_snapshots, x_first, sleep, freeze};
      ADDRESS_STEP: read_value = 32'(step);
      ADDRESS_RADIUS: read_value = 32'(radius);
      ADDRESS_LOCK_THRESHOLD: read_value = 32'(lock_threshold);
      ADDRESS_SNAPSHOT_INTERVAL: read_value = 32'(snapshot_interval);
      ADDRESS_STATUS: read_value = {26'd0, asleep, fifo_underflow, fifo_overflow, history_frozen, x_locked, locked};
      ADDRESS_HISTORY_POINTER: read_value = {23'd0, history_wrapped, history_pointer};
      ADDRESS_LOCK_LOSSES: read_value = 32'(lock_losses);
      default: begin
        if (request_is_init_tap) begin
          read_value = 32'(tap_byte(init_taps, request_offset));
        end else if (request_is_tap) begin
          read_value = 32'(tap_byte(taps_now, request_offset));
        end
      end
    endcase
  end

  // Take requests

  // The held fields are used one cycle after the toggle is seen here, so they
  // have been stable for at least two dsp_clk cycles. During reset the side
  // only follows the request level and answers nothing.
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      request_taken <= request_level;
      ack_toggle <= request_level;
      request_landed <= 1'b0;
      history_busy <= 1'b0;
      hist_read_request <= 1'b0;
    end else begin
      request_landed <= 1'b0;
      hist_read_request <= 1'b0;
      if ((request_level != request_taken) & ~request_landed & ~history_busy) begin
        request_taken <= request_level;
        request_landed <= 1'b1;
      end
      if (request_landed) begin
        if (request_write) begin
          ack_toggle <= request_taken;
        end else if (request_is_history) begin
          hist_read_request <= 1'b1;
          history_busy <= 1'b1;
        end else begin
          ack_toggle <= request_taken;
        end
      end
      if (history_busy & hist_read_valid) begin
        ack_toggle <= request_taken;
        history_busy <= 1'b0;
      end
    end
  end

  // capture the read data
  always_ff @(posedge dsp_clk) begin
    if (request_landed & ~request_write) begin
      ack_data <= RESPONSE_W'(read_value);
      hist_read_arm <= request_address[9:8];
      hist_read_entry <= request_address[7:0];
    end else if (history_busy & hist_read_valid) begin
      ack_data <= RESPONSE_W'(hist_read_data);
    end
  end

  // dsp_clk copies

  logic write_landed;

  assign write_landed = request_landed & request_write;

  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      freeze <= CONTROL_RESET[0];
      sleep <= CONTROL_RESET[1];
      x_first <= CONTROL_RESET[2];
      keep_snapshots <= CONTROL_RESET[3];
      step <= STEP_RESET;
      radius <= RADIUS_RESET;
      lock_threshold <= LOCK_THRESHOLD_RESET;
      snapshot_interval <= '0;
      init_taps <= INIT_TAPS_RESET;
    end else if (write_landed) begin
      case (request_address)
        ADDRESS_CONTROL: begin
          freeze <= request_data[0];
          sleep <= request_data[1];
          x_first <= request_data[2];
          keep_snapshots <= request_data[3];
        end
        ADDRESS_STEP: step <= request_data[7:0];
        ADDRESS_RADIUS: radius <= request_data[RADIUS_W-1:0];
        ADDRESS_LOCK_THRESHOLD: lock_threshold <= request_data[9:0];
        ADDRESS_SNAPSHOT_INTERVAL: snapshot_interval <= request_data[15:0];
        default: begin
          for (int i = 0; i < COMPONENTS; i++) begin
            if (request_is_init_tap & (request_offset == 6'(i))) begin
              init_taps[8 * i +: 8] <= request_data[7:0];
            end
          end
        end
      endcase
    end
  end

  // command and write pulses
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      load_taps <= 1'b0;
      clear_status <= 1'b0;
      release_history <= 1'b0;
      snapshot_interval_write <= 1'b0;
    end else begin
      load_taps <= write_landed & (request_address == ADDRESS_COMMAND) & request_data[0];
      clear_status <= write_landed & (request_address == ADDRESS_COMMAND) & request_data[1];
      release_history <= write_landed & (request_address == ADDRESS_COMMAND) & request_data[2];
      snapshot_interval_write <= write_landed & (request_address == ADDRESS_SNAPSHOT_INTERVAL);
    end
  end

  // Count losses of lock
  // A loss in the cycle of a status clear is counted after the clear.
  always_ff @(posedge dsp_clk) begin
    if (dsp_rst) begin
      lock_losses <= '0;
    end else if (clear_status) begin
      lock_losses <= {7'd0, lock_lost};
    end else if (lock_lost & (lock_losses != 8'hFF)) begin
      lock_losses <= lock_losses + 8'd1;
    end
  end

endmodule
