// Packet unit

module pwu_packet (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_early,
  input  logic        advance,
  input  logic        scan_en,

  input  logic [63:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic        ring_write_valid,
  output logic        ring_write_bank,
  output logic [8:0]  ring_write_address,
  output logic [63:0] write_data,
  output logic        flag_write,
  output logic [2:0]  flag_slot,
  output logic        flag_value,
  output logic [3:0]  write_row,
  output logic [6:0]  write_groups,
  input  logic        row_free,

  output logic        geometry_write,
  output logic [8:0]  geometry_write_address,

  input  logic        parker_busy,
  output logic        pass_request,
  output logic        pass_arm,

  input  logic [3:0]  views_delivered,
  input  logic        output_empty,

  output logic        cfg_gain,
  output logic [7:0]  cfg_groups,
  output logic [6:0]  cfg_groups_m1,
  output logic [6:0]  cfg_rows_m1,
  output logic [23:0] cfg_beta0,
  output logic [23:0] cfg_beta_step,
  output logic [15:0] cfg_scan_end,
  output logic [23:0] cfg_u0,
  output logic [23:0] cfg_u_group_step,
  output logic [23:0] cfg_u_offset1,
  output logic [23:0] cfg_u_offset2,
  output logic [23:0] cfg_u_offset3,
  output logic [23:0] cfg_v0,
  output logic [23:0] cfg_v_step,
  output logic [19:0] cfg_tilt_offset,
  output logic [19:0] cfg_tilt_slope,
  output logic        config_reload,
  output logic        scan_restart,

  output logic        status_busy,
  output logic        status_error
);

  typedef enum logic [2:0] {
    WAIT_FIRST = 3'd0,
    VIEW       = 3'd1,
    HEADER     = 3'd2,
    GEOMETRY   = 3'd3,
    PASS_START = 3'd4,
    PASS_RUN   = 3'd5
  } state_t;

  localparam logic signed [28:0] TILT_LIMIT = 29'sd262144;

  logic               gate_enable;
  logic               control_clk;
  logic               write_clk;
  logic               config_clk;

  // Input skid entry and ready
  logic               port_fire;
  logic               take;
  logic               skid_valid;
  logic               skid_next;
  logic [63:0]        skid_data;
  logic [1:0]         skid_user;
  logic               skid_last;
  logic               input_hold;
  logic               hold_release;
  logic               hold_next;

  // Input register
  logic               in_valid;
  logic [63:0]        in_data;
  logic               in_config;
  logic               in_first;
  logic               in_last;

  // Control state
  state_t             state;
  state_t             state_next;
  logic [2:0]         beat_index;
  logic [2:0]         beat_index_next;
  logic [3:0]         tilt_step;
  logic [3:0]         tilt_step_next;
  logic [8:0]         word;
  logic [8:0]         word_next;
  logic               fill_active;
  logic               fill_active_next;
  logic               fill_ends_view;
  logic               fill_ends_view_next;
  logic               skip_to_tlast;
  logic               skip_next;
  logic               armed;
  logic               armed_next;
  logic [3:0]         write_row_next;
  logic [6:0]         write_groups_next;
  logic [6:0]         view_row;
  logic [6:0]         view_row_next;
  logic [3:0]         views_ended;
  logic [3:0]         views_ended_next;
  logic               pass_pending;
  logic               drained;

  // Decisions
  logic               consume;
  logic               ring_write;
  logic               write_zero;
  logic               geometry_write_now;
  logic               error_set;
  logic               error_clear;
  logic               load_config;
  logic               capture_control;
  logic               capture_field;
  logic               request_pass;
  logic               row_last_group;
  logic               row_is_last;
  logic               row_ends_view;
  logic               last_word;
  logic               output_busy;
  logic               in_valid_after;
  logic               in_first_after;
  logic               in_config_after;
  logic [1:0]         skid_user_after;
  logic               first_waits;
  logic               busy_next;

  // Packet fields
  logic               packet_arm;
  logic               packet_table;
  logic               packet_gain;
  logic [6:0]         packet_groups_m1;
  logic [6:0]         packet_rows_m1;
  logic [63:0]        packet_angle;
  logic [47:0]        packet_u;
  logic [47:0]        packet_v;

  // Tilt check
  logic signed [19:0] tilt_offset_in;
  logic signed [19:0] tilt_slope_in;
  logic [6:0]         tilt_bits;
  logic signed [27:0] tilt_addend;
  logic signed [27:0] tilt_product;
  logic signed [28:0] tilt_end;
  logic signed [28:0] tilt_start;
  logic               tilt_start_ok;
  logic               tilt_end_ok;
  logic               tilt_ok;
  logic               tilt_ok_q;

  // Gate the stage groups
  assign gate_enable = advance | rst;

  pwu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  pwu_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  pwu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  // Take a beat from the port or the skid entry
  assign port_fire = s_axis_tvalid & s_axis_tready;
  assign take = advance & (~in_valid | consume);
  assign skid_next = skid_valid ? ~take : (port_fire & ~take);

  // Hold the port after a configuration beat with tlast
  // The beats after a packet must wait for its Parker pass, so the port closes as soon as the packet's last
  // beat is taken and opens when that beat and the pass are done. A view's first beat is then never taken early.
  assign pass_pending = (state == PASS_START) | (state == PASS_RUN);
  assign hold_release = ~in_valid & ~skid_valid & ~pass_pending;
  assign hold_next = (input_hold & ~hold_release) | (port_fire & s_axis_tuser[0] & s_axis_tlast);

  // Register the port ready
  // The early reset closes the port one cycle before this region enters reset, so that no beat is taken at an
  // edge where the packet unit is in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
      input_hold <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      input_hold <= hold_next;
      s_axis_tready <= ~reset_early & ~skid_next & ~hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~skid_valid & port_fire & ~take) begin
      skid_data <= s_axis_tdata;
      skid_user <= s_axis_tuser;
      skid_last <= s_axis_tlast;
    end
  end

  // Load the input register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (~in_valid | consume) begin
      in_valid <= skid_valid | port_fire;
    end
  end

  always_ff @(posedge control_clk) begin
    if (~in_valid | consume) begin
      in_data <= skid_valid ? skid_data : s_axis_tdata;
      in_config <= skid_valid ? skid_user[0] : s_axis_tuser[0];
      in_first <= skid_valid ? skid_user[1] : s_axis_tuser[1];
      in_last <= skid_valid ? skid_last : s_axis_tlast;
    end
  end

  // Check the tilt over the configured width
  // The product of groups - 1 and the slope is built by shift and add over seven cycles while the tilt beat
  // waits in the input register, then compared on the next cycle. Packets are rare, so the wait costs no
  // throughput.
  assign tilt_offset_in = in_data[19:0];
  assign tilt_slope_in = in_data[39:20];

  always_ff @(posedge control_clk) begin
    if (tilt_step == 4'd0) begin
      tilt_bits <= packet_groups_m1;
      tilt_addend <= 28'(tilt_slope_in);
      tilt_product <= 28'sd0;
    end else begin
      tilt_bits <= tilt_bits >> 1;
      tilt_addend <= tilt_addend <<< 1;
      if (tilt_bits[0]) begin
        tilt_product <= tilt_product + tilt_addend;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    tilt_ok_q <= tilt_ok;
  end

  assign tilt_start = 29'(tilt_offset_in);
  assign tilt_end = 29'(tilt_offset_in) + 29'(tilt_product);
  assign tilt_start_ok = (tilt_start >= -TILT_LIMIT) & (tilt_start <= TILT_LIMIT);
  assign tilt_end_ok = (tilt_end >= -TILT_LIMIT) & (tilt_end <= TILT_LIMIT);
  assign tilt_ok = tilt_start_ok & tilt_end_ok;

  // Compare the input counters
  assign row_last_group = write_groups == cfg_groups_m1;
  assign row_is_last = view_row == cfg_rows_m1;
  assign last_word = word == {packet_groups_m1, 2'b11};
  assign drained = (views_ended == views_delivered) & output_empty;

  // Decide what the input register does
  always_comb begin
    consume = 1'b0;
    ring_write = 1'b0;
    write_zero = 1'b0;
    geometry_write_now = 1'b0;
    flag_write = 1'b0;
    flag_slot = write_row[2:0];
    flag_value = 1'b0;
    error_set = 1'b0;
    error_clear = 1'b0;
    load_config = 1'b0;
    capture_control = 1'b0;
    capture_field = 1'b0;
    request_pass = 1'b0;
    state_next = state;
    beat_index_next = beat_index;
    tilt_step_next = tilt_step;
    word_next = word;
    fill_active_next = fill_active;
    fill_ends_view_next = fill_ends_view;
    skip_next = skip_to_tlast;
    armed_next = armed;
    write_row_next = write_row;
    write_groups_next = write_groups;
    view_row_next = view_row;
    views_ended_next = views_ended;

    if (state == PASS_START) begin
      if (parker_busy) begin
        state_next = PASS_RUN;
      end
    end else if (state == PASS_RUN) begin
      if (~parker_busy) begin
        state_next = WAIT_FIRST;
      end
    end else if (fill_active) begin
      ring_write = 1'b1;
      write_zero = 1'b1;
    end else if (in_valid) begin
      case (state)
        WAIT_FIRST: begin
          if (in_first & in_config) begin
            if (drained & ~parker_busy) begin
              consume = 1'b1;
              capture_control = 1'b1;
              beat_index_next = 3'd1;
              if (in_last) begin
                error_set = 1'b1;
              end else begin
                state_next = HEADER;
              end
            end
          end else if (in_first & armed) begin
            if (row_free) begin
              consume = 1'b1;
              ring_write = 1'b1;
              state_next = VIEW;
            end
          end else begin
            consume = 1'b1;
          end
        end

        VIEW: begin
          if (in_first) begin
            error_set = 1'b1;
            if (write_groups != 7'd0) begin
              fill_active_next = 1'b1;
              fill_ends_view_next = 1'b1;
            end else begin
              flag_write = 1'b1;
              flag_slot = write_row[2:0] - 3'd1;
              flag_value = 1'b1;
              views_ended_next = views_ended + 4'd1;
              view_row_next = 7'd0;
              skip_next = 1'b0;
              state_next = WAIT_FIRST;
            end
          end else if (in_config) begin
            consume = 1'b1;
          end else if (skip_to_tlast) begin
            consume = 1'b1;
            if (in_last) begin
              skip_next = 1'b0;
            end
          end else if (row_free) begin
            consume = 1'b1;
            ring_write = 1'b1;
          end
        end

        HEADER: begin
          if (in_first | ~in_config) begin
            error_set = 1'b1;
            state_next = WAIT_FIRST;
          end else if (beat_index == 3'd4) begin
            if (tilt_step != 4'd9) begin
              tilt_step_next = tilt_step + 4'd1;
            end else begin
              consume = 1'b1;
              tilt_step_next = 4'd0;
              if (~tilt_ok_q) begin
                error_set = 1'b1;
                state_next = WAIT_FIRST;
              end else begin
                load_config = 1'b1;
                if (packet_arm) begin
                  armed_next = 1'b1;
                  error_clear = 1'b1;
                end
                if (packet_table & ~in_last) begin
                  word_next = 9'd0;
                  state_next = GEOMETRY;
                end else begin
                  if (packet_table == in_last) begin
                    error_set = 1'b1;
                  end
                  if (armed | packet_arm) begin
                    request_pass = 1'b1;
                    state_next = PASS_START;
                  end else begin
                    state_next = WAIT_FIRST;
                  end
                end
              end
            end
          end else begin
            consume = 1'b1;
            capture_field = 1'b1;
            beat_index_next = beat_index + 3'd1;
            if (in_last) begin
              error_set = 1'b1;
              state_next = WAIT_FIRST;
            end
          end
        end

        GEOMETRY: begin
          if (in_first | ~in_config) begin
            error_set = 1'b1;
            if (armed) begin
              request_pass = 1'b1;
              state_next = PASS_START;
            end else begin
              state_next = WAIT_FIRST;
            end
          end else begin
            consume = 1'b1;
            geometry_write_now = 1'b1;
            word_next = word + 9'd1;
            if (last_word != in_last) begin
              error_set = 1'b1;
            end
            if (last_word | in_last) begin
              if (armed) begin
                request_pass = 1'b1;
                state_next = PASS_START;
              end else begin
                state_next = WAIT_FIRST;
              end
            end
          end
        end

        default: begin
          state_next = WAIT_FIRST;
        end
      endcase
    end

    // Advance the row on every ring write
    // A sample row ends at its last group. Without tlast there the rest of the row is skipped up to tlast, and a
    // tlast before it starts a zero fill of the remaining groups.
    row_ends_view = row_is_last | (fill_active & fill_ends_view);
    if (ring_write) begin
      if (row_last_group) begin
        flag_write = 1'b1;
        flag_slot = write_row[2:0];
        flag_value = row_ends_view;
        write_row_next = write_row + 4'd1;
        write_groups_next = 7'd0;
        fill_active_next = 1'b0;
        if (row_ends_view) begin
          views_ended_next = views_ended + 4'd1;
          view_row_next = 7'd0;
          skip_next = 1'b0;
          state_next = WAIT_FIRST;
        end else begin
          view_row_next = view_row + 7'd1;
          if (~write_zero & ~in_last) begin
            skip_next = 1'b1;
          end
        end
        if (~write_zero & ~in_last) begin
          error_set = 1'b1;
        end
      end else begin
        write_groups_next = write_groups + 7'd1;
        if (~write_zero & in_last) begin
          error_set = 1'b1;
          fill_active_next = 1'b1;
          fill_ends_view_next = 1'b0;
        end
      end
    end
  end

  // Update the control state
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= WAIT_FIRST;
      beat_index <= 3'd0;
      tilt_step <= 4'd0;
      word <= 9'd0;
      fill_active <= 1'b0;
      fill_ends_view <= 1'b0;
      skip_to_tlast <= 1'b0;
      armed <= 1'b0;
      write_row <= 4'd0;
      write_groups <= 7'd0;
      view_row <= 7'd0;
      views_ended <= 4'd0;
    end else begin
      state <= state_next;
      beat_index <= beat_index_next;
      tilt_step <= tilt_step_next;
      word <= word_next;
      fill_active <= fill_active_next;
      fill_ends_view <= fill_ends_view_next;
      skip_to_tlast <= skip_next;
      armed <= armed_next;
      write_row <= write_row_next;
      write_groups <= write_groups_next;
      view_row <= view_row_next;
      views_ended <= views_ended_next;
    end
  end

  // Capture the packet fields
  always_ff @(posedge control_clk) begin
    if (capture_control) begin
      packet_arm <= in_data[0];
      packet_table <= in_data[1];
      packet_gain <= in_data[2];
      packet_groups_m1 <= in_data[14:8];
      packet_rows_m1 <= in_data[22:16];
    end
  end

  always_ff @(posedge control_clk) begin
    if (capture_field & (beat_index == 3'd1)) begin
      packet_angle <= in_data;
    end
    if (capture_field & (beat_index == 3'd2)) begin
      packet_u <= in_data[47:0];
    end
    if (capture_field & (beat_index == 3'd3)) begin
      packet_v <= in_data[47:0];
    end
  end

  // Pulse the Parker request and the resampler reload
  // Each pulse lasts one advance cycle, so a unit that latches it on the ungated clock starts exactly once.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      pass_request <= 1'b0;
      pass_arm <= 1'b0;
      config_reload <= 1'b0;
      scan_restart <= 1'b0;
    end else begin
      pass_request <= request_pass;
      pass_arm <= request_pass & packet_arm;
      config_reload <= load_config;
      scan_restart <= load_config & packet_arm;
    end
  end

  // Keep the status flags
  // The block is busy from a packet's or view's first beat until its output has left and the Parker unit is idle.
  // A first beat that the input register or the skid entry holds after the edge counts too, if the block will
  // process it: a packet's, or a view's while a scan is armed. So the flag stays high when a packet or a pass
  // ends with the next packet's or view's first beat still waiting inside.
  assign output_busy = (views_ended_next != views_delivered) | ~output_empty;
  assign in_valid_after = take ? (skid_valid | port_fire) : in_valid;
  assign in_first_after = take ? (skid_valid ? skid_user[1] : s_axis_tuser[1]) : in_first;
  assign in_config_after = take ? (skid_valid ? skid_user[0] : s_axis_tuser[0]) : in_config;
  assign skid_user_after = skid_valid ? skid_user : s_axis_tuser;
  assign first_waits = (in_valid_after & in_first_after & (in_config_after | armed_next)) |
                       (skid_next & skid_user_after[1] & (skid_user_after[0] | armed_next));
  assign busy_next = (state_next != WAIT_FIRST) | fill_active_next | output_busy | parker_busy | first_waits;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      status_error <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      status_error <= error_set | (status_error & ~error_clear);
      status_busy <= busy_next;
    end
  end

  // Stage the ring and table writes
  always_ff @(posedge write_clk) begin
    if (rst) begin
      ring_write_valid <= 1'b0;
      geometry_write <= 1'b0;
    end else begin
      ring_write_valid <= ring_write;
      geometry_write <= geometry_write_now;
    end
  end

  always_ff @(posedge write_clk) begin
    ring_write_bank <= write_row[0];
    ring_write_address <= {write_row[2:1], write_groups};
    write_data <= write_zero ? 64'd0 : in_data;
    geometry_write_address <= word;
  end

  // Load the configuration registers together
  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_gain <= 1'b0;
      cfg_groups <= 8'd1;
      cfg_groups_m1 <= 7'd0;
      cfg_rows_m1 <= 7'd0;
      cfg_beta0 <= 24'd0;
      cfg_beta_step <= 24'd0;
      cfg_scan_end <= 16'd0;
      cfg_u0 <= 24'd0;
      cfg_u_group_step <= 24'd0;
      cfg_u_offset1 <= 24'd0;
      cfg_u_offset2 <= 24'd0;
      cfg_u_offset3 <= 24'd0;
      cfg_v0 <= 24'd0;
      cfg_v_step <= 24'd0;
      cfg_tilt_offset <= 20'd0;
      cfg_tilt_slope <= 20'd0;
    end else if (load_config) begin
      cfg_gain <= packet_gain;
      cfg_groups <= {1'b0, packet_groups_m1} + 8'd1;
      cfg_groups_m1 <= packet_groups_m1;
      cfg_rows_m1 <= packet_rows_m1;
      if (packet_arm) begin
        cfg_beta0 <= packet_angle[23:0];
      end
      cfg_beta_step <= packet_angle[47:24];
      cfg_scan_end <= packet_angle[63:48];
      cfg_u0 <= packet_u[23:0];
      cfg_u_group_step <= {packet_u[45:24], 2'b00};
      cfg_u_offset1 <= packet_u[47:24];
      cfg_u_offset2 <= {packet_u[46:24], 1'b0};
      cfg_u_offset3 <= packet_u[47:24] + {packet_u[46:24], 1'b0};
      cfg_v0 <= packet_v[23:0];
      cfg_v_step <= packet_v[47:24];
      cfg_tilt_offset <= in_data[19:0];
      cfg_tilt_slope <= in_data[39:20];
    end
  end

endmodule
