// Packet unit

module packet_unit (
  input  logic        clk,
  input  logic        unit_rst,
  input  logic        rst_q_n,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [10:0] req_length,
  output logic [7:0]  req_tag,
  output logic [30:0] req_c_init,
  output logic [4:0]  req_group,
  output logic [15:0] req_shifts,
  output logic [15:0] req_c0,
  output logic [15:0] req_c1,
  output logic        req_store,
  input  logic        release_valid,
  input  logic        release_store,
  output logic        wr_en,
  output logic        wr_store,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  output logic        stat_idle_packet,
  output logic        stat_error,
  output logic [2:0]  stat_error_code,
  output logic [1:0]  stat_set_valid
);

  localparam logic [3:0] TYPE_REQUEST = 4'h1;
  localparam logic [3:0] TYPE_LOAD = 4'h2;

  localparam logic [2:0] ERROR_TYPE = 3'd1;
  localparam logic [2:0] ERROR_LENGTH = 3'd2;
  localparam logic [2:0] ERROR_TRUNCATED = 3'd3;
  localparam logic [2:0] ERROR_OVERSIZED = 3'd4;
  localparam logic [2:0] ERROR_GROUP = 3'd5;
  localparam logic [2:0] ERROR_REJECTED = 3'd6;

  localparam logic [1:0] KIND_OTHER = 2'd0;
  localparam logic [1:0] KIND_REQUEST = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;

  localparam logic [1:0] PARSE_HEADER = 2'd0;
  localparam logic [1:0] PARSE_REQUEST = 2'd1;
  localparam logic [1:0] PARSE_LOAD = 2'd2;
  localparam logic [1:0] PARSE_DROP = 2'd3;

  function automatic logic supported(input logic [10:0] length);
    case (length)
      11'd6, 11'd12, 11'd18, 11'd24, 11'd30, 11'd36, 11'd48, 11'd54, 11'd60,
      11'd72, 11'd90, 11'd96, 11'd108, 11'd120, 11'd144, 11'd150, 11'd162, 11'd180,
      11'd192, 11'd216, 11'd240, 11'd270, 11'd288, 11'd300, 11'd324, 11'd360, 11'd384,
      11'd432, 11'd450, 11'd480, 11'd486, 11'd540, 11'd576, 11'd600, 11'd648, 11'd720,
      11'd750, 11'd768, 11'd810, 11'd864, 11'd900, 11'd960, 11'd972, 11'd1080, 11'd1152,
      11'd1200, 11'd1296, 11'd1350, 11'd1440, 11'd1458, 11'd1500, 11'd1536, 11'd1620:
        supported = 1'b1;
      default:
        supported = 1'b0;
    endcase
  endfunction

  logic         port_take;
  logic [2:0]   port_position;
  logic [2:0]   port_position_next;
  logic [1:0]   port_kind;
  logic [1:0]   port_kind_next;
  logic         tready;

  logic         word_valid;
  logic [31:0]  word_data;
  logic         word_last;
  logic [3:0]   word_type;
  logic [10:0]  word_length;
  logic         length_ok;

  // Synthesis keeps the state encoding, so that equivalence with this RTL maps the register
  (* fsm_encoding = "none" *)
  logic [1:0]   parse_state;
  logic [1:0]   parse_next;
  logic [1:0]   request_word;
  logic [7:0]   request_tag;
  logic [10:0]  request_length;
  logic [30:0]  request_c_init;
  logic [15:0]  request_shifts;
  logic [4:0]   request_group;
  logic         group_bad;
  logic         bind_ok;

  logic         load_store;
  logic [10:0]  load_length;
  logic [7:0]   load_word;
  logic [7:0]   load_last_word;
  logic         load_half;
  logic         load_end;
  logic [31:0]  load_low;
  logic [11:0]  load_grid;

  logic         error_found;
  logic [2:0]   error_code;
  logic         header_request;
  logic         header_load;
  logic         capture_c_init;
  logic         capture_shifts;
  logic         push;
  logic         load_step;
  logic         load_done;
  logic         invalidate;
  logic         write_word;

  logic         set_recent;
  logic         recent_store;
  logic [10:0]  recent_length;
  logic         recent_set_next;
  logic         recent_store_next;
  logic         target;
  logic         target_next;
  logic [1:0]   set_valid;
  logic [1:0][2:0] bound;
  logic [1:0][2:0] bound_next;

  logic         pop;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         wait_request;
  logic         wait_load;

  // Capture the input word
  assign s_axis_tready = tready;
  assign port_take = s_axis_tvalid & tready;

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= port_take;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= s_axis_tdata;
    word_last <= s_axis_tlast;
  end

  // Track the position of the next word at the port
  always_comb begin
    port_position_next = port_position;
    port_kind_next = port_kind;
    if (port_take) begin
      if (s_axis_tlast) begin
        port_position_next = 3'd0;
      end else if (port_position != 3'd4) begin
        port_position_next = port_position + 3'd1;
      end
      if (port_position == 3'd0) begin
        if (s_axis_tdata[31:28] == TYPE_REQUEST) begin
          port_kind_next = KIND_REQUEST;
        end else if (s_axis_tdata[31:28] == TYPE_LOAD) begin
          port_kind_next = KIND_LOAD;
        end else begin
          port_kind_next = KIND_OTHER;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      port_position <= 3'd0;
      port_kind <= KIND_OTHER;
    end else begin
      port_position <= port_position_next;
      port_kind <= port_kind_next;
    end
  end

  // Decode the word in the input register
  assign word_type = word_data[31:28];
  assign word_length = word_data[10:0];
  assign length_ok = supported(word_length);
  assign group_bad = (request_length <= 11'd24) && (word_data[20:16] >= 5'd30);
  assign bind_ok = set_recent && (recent_length == request_length);
  assign load_end = load_half && (load_word == load_last_word);
  assign target = set_recent ? !recent_store : 1'b0;

  always_comb begin
    parse_next = parse_state;
    error_found = 1'b0;
    error_code = 3'd0;
    header_request = 1'b0;
    header_load = 1'b0;
    capture_c_init = 1'b0;
    capture_shifts = 1'b0;
    push = 1'b0;
    load_step = 1'b0;
    load_done = 1'b0;
    invalidate = 1'b0;
    write_word = 1'b0;
    if (word_valid) begin
      case (parse_state)
        PARSE_HEADER: begin
          if (word_type != TYPE_REQUEST && word_type != TYPE_LOAD) begin
            error_found = 1'b1;
            error_code = ERROR_TYPE;
            parse_next = word_last ? PARSE_HEADER : PARSE_DROP;
          end else if (!length_ok) begin
            error_found = 1'b1;
            error_code = ERROR_LENGTH;
            parse_next = word_last ? PARSE_HEADER : PARSE_DROP;
          end else if (word_last) begin
            error_found = 1'b1;
            error_code = ERROR_TRUNCATED;
          end else if (word_type == TYPE_REQUEST) begin
            header_request = 1'b1;
            parse_next = PARSE_REQUEST;
          end else begin
            header_load = 1'b1;
            parse_next = PARSE_LOAD;
          end
        end

        PARSE_REQUEST: begin
          capture_c_init = request_word == 2'd1;
          capture_shifts = request_word == 2'd2;
          if (request_word != 2'd3 && word_last) begin
            error_found = 1'b1;
            error_code = ERROR_TRUNCATED;
            parse_next = PARSE_HEADER;
          end else if (request_word == 2'd2 && group_bad) begin
            error_found = 1'b1;
            error_code = ERROR_GROUP;
            parse_next = PARSE_DROP;
          end else if (request_word == 2'd3 && !word_last) begin
            error_found = 1'b1;
            error_code = ERROR_OVERSIZED;
            parse_next = PARSE_DROP;
          end else if (request_word == 2'd3 && !bind_ok) begin
            error_found = 1'b1;
            error_code = ERROR_REJECTED;
            parse_next = PARSE_HEADER;
          end else if (request_word == 2'd3) begin
            push = 1'b1;
            parse_next = PARSE_HEADER;
          end
        end

        PARSE_LOAD: begin
          load_step = 1'b1;
          write_word = load_half;
          invalidate = !load_half && load_word == 8'd0;
          if (word_last && load_end) begin
            load_done = 1'b1;
            parse_next = PARSE_HEADER;
          end else if (word_last) begin
            error_found = 1'b1;
            error_code = ERROR_TRUNCATED;
            parse_next = PARSE_HEADER;
          end else if (load_end) begin
            error_found = 1'b1;
            error_code = ERROR_OVERSIZED;
            parse_next = PARSE_DROP;
          end
        end

        default: begin
          if (word_last) begin
            parse_next = PARSE_HEADER;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      parse_state <= PARSE_HEADER;
      request_word <= 2'd0;
    end else begin
      parse_state <= parse_next;
      if (header_request) begin
        request_word <= 2'd1;
      end else if (word_valid && parse_state == PARSE_REQUEST) begin
        request_word <= request_word + 2'd1;
      end
    end
  end

  // Hold the request fields
  always_ff @(posedge clk) begin
    if (header_request) begin
      request_tag <= word_data[27:20];
      request_length <= word_length;
    end
    if (capture_c_init) begin
      request_c_init <= word_data[30:0];
    end
    if (capture_shifts) begin
      request_shifts <= word_data[15:0];
      request_group <= word_data[20:16];
    end
  end

  // Count table words, two input words per SRAM word
  assign load_grid = (word_length[1:0] == 2'd0) ? {1'b0, word_length} : {word_length, 1'b0};

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      load_word <= 8'd0;
      load_half <= 1'b0;
    end else if (header_load) begin
      load_word <= 8'd0;
      load_half <= 1'b0;
    end else if (load_step) begin
      load_half <= !load_half;
      if (load_half) begin
        load_word <= load_word + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_load) begin
      load_store <= target;
      load_length <= word_length;
      load_last_word <= load_grid[11:4];
    end
    if (load_step && !load_half) begin
      load_low <= word_data;
    end
  end

  // Write one SRAM word per pair of input words
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_word;
    end
  end

  always_ff @(posedge clk) begin
    wr_store <= load_store;
    wr_addr <= load_word;
    wr_data <= {word_data, load_low};
  end

  // Track set validity and the most recently completed set
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      set_valid <= 2'b00;
      set_recent <= 1'b0;
    end else begin
      if (invalidate) begin
        set_valid[load_store] <= 1'b0;
      end
      if (load_done) begin
        set_valid[load_store] <= 1'b1;
        set_recent <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_done) begin
      recent_store <= load_store;
      recent_length <= load_length;
    end
  end

  // Count the requests bound to each store until their last beat
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      bound_next[s] = bound[s];
      if (push && recent_store == 1'(s)) begin
        bound_next[s] = bound_next[s] + 3'd1;
      end
      if (release_valid && release_store == 1'(s)) begin
        bound_next[s] = bound_next[s] - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (unit_rst) begin
      bound <= '0;
    end else begin
      bound <= bound_next;
    end
  end

  // Queue accepted requests
  assign pop = req_valid & req_ready;

  request_queue u_queue (
    .clk        (clk),
    .unit_rst   (unit_rst),
    .scan_en    (scan_en),
    .push       (push),
    .push_entry ({recent_store, word_data[31:16], word_data[15:0], request_shifts,
                  request_group, request_c_init, request_tag, request_length}),
    .pop        (pop),
    .head_valid (req_valid),
    .head_entry ({req_store, req_c1, req_c0, req_shifts, req_group, req_c_init, req_tag,
                  req_length}),
    .count      (queue_count)
  );

  // Decide ready one word ahead, because the word that must wait is named at
  // the port: word 3 of a request while the queue is full, and every table
  // word of a load while its store is still bound
  assign queue_count_next = queue_count + 3'(push) - 3'(pop);
  assign recent_set_next = set_recent | load_done;
  assign recent_store_next = load_done ? load_store : recent_store;
  assign target_next = recent_set_next ? !recent_store_next : 1'b0;

  assign wait_request = port_kind_next == KIND_REQUEST && port_position_next == 3'd3 &&
                        queue_count_next == 3'd4;
  assign wait_load = port_kind_next == KIND_LOAD && port_position_next != 3'd0 &&
                     bound_next[target_next] != 3'd0;

  // Clear ready from the reset input register, one edge ahead of the unit reset
  always_ff @(posedge clk) begin
    if (unit_rst || !rst_q_n) begin
      tready <= 1'b0;
    end else begin
      tready <= !wait_request && !wait_load;
    end
  end

  // Report status
  always_ff @(posedge clk) begin
    if (unit_rst) begin
      stat_error <= 1'b0;
      stat_error_code <= 3'd0;
    end else begin
      stat_error <= error_found;
      stat_error_code <= error_code;
    end
  end

  assign stat_set_valid = set_valid;
  assign stat_idle_packet = !word_valid && parse_state == PARSE_HEADER && queue_count == 3'd0;

endmodule
