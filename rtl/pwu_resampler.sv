// Resampler

module pwu_resampler (
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        scan_en,

  input  logic [6:0]  cfg_groups_m1,
  input  logic [6:0]  cfg_rows_m1,
  input  logic [19:0] cfg_tilt_offset,
  input  logic [19:0] cfg_tilt_slope,
  input  logic [23:0] cfg_u0,
  input  logic [23:0] cfg_u_group_step,
  input  logic [23:0] cfg_v0,
  input  logic [23:0] cfg_v_step,
  input  logic        config_reload,
  input  logic        scan_restart,

  input  logic [3:0]  write_row,
  input  logic [6:0]  write_groups,
  input  logic [7:0]  last_flags,

  input  logic [1:0]  pass_view,
  input  logic [7:0]  written_groups,
  output logic [1:0]  read_view,
  output logic        read_started,

  output logic [23:0] token_u,
  output logic [18:0] token_vsq,
  output logic        weight_read_enable,
  output logic [7:0]  weight_read_address,

  output logic        sample_valid,
  output logic        sample_first,
  output logic        sample_row_last,
  output logic        sample_view_last,
  output logic [7:0]  sample_fraction,
  output logic        sample_select0,
  output logic        sample_select1,
  output logic        ring_read_even,
  output logic        ring_read_odd,
  output logic [8:0]  ring_even_address,
  output logic [8:0]  ring_odd_address,
  output logic        row_read_done
);

  localparam int DELAY = 3;

  logic              gate_enable;
  logic              candidate_clk;
  logic              token_clk;
  logic              delay_clk;

  // Candidate group
  logic [6:0]        group;
  logic              group_last;
  logic [6:0]        row_index;
  logic [6:0]        remaining;
  logic [1:0]        need;
  logic [3:0]        global_row;
  logic [19:0]       position;
  logic [23:0]       u;
  logic [23:0]       v;
  logic [1:0]        view;
  logic [1:0]        parker_view_q;
  logic [7:0]        parker_groups_q;

  // Admission
  logic [3:0]        rows_written_ahead;
  logic [2:0]        row_complete;
  logic [2:0]        flag_at;
  logic [2:0]        flagged;
  logic              flag_ok;
  logic              row_ok;
  logic              parker_ok;
  logic              admit;
  logic              row_view_last;
  logic [1:0]        last_offset;
  logic [6:0]        remaining_next_row;
  logic [1:0]        need_first_row;
  logic [1:0]        need_next_row;
  logic [6:0]        group_next;

  // Squared v
  logic [23:0]       v_stepped;
  logic [15:0]       v_stepped_short;
  logic [15:0]       v_stepped_magnitude;
  logic [15:0]       v0_short;
  logic [15:0]       v0_magnitude;
  logic [15:0]       v_magnitude;

  // Token in flight, stage B
  logic              b_valid;
  logic [6:0]        b_group;
  logic              b_first;
  logic              b_row_last;
  logic              b_view_last;
  logic [1:0]        b_view;
  logic [19:9]       b_position;
  logic [2:0]        b_global_row;
  logic              b_row_zero;
  logic              b_row_one;
  logic [1:0]        b_last_offset;
  logic [23:0]       b_u;
  logic [15:0]       b_square_high;
  logic [15:0]       b_square_middle;
  logic [15:0]       b_square_low;

  // Row offsets
  logic signed [2:0] step_rows;
  logic signed [2:0] step_rows_next;
  logic signed [2:0] lower;
  logic signed [2:0] upper;
  logic signed [2:0] offset0;
  logic signed [2:0] offset1;
  logic [31:0]       v_square;

  // Token stage T (cycle 0)
  logic              t_valid;
  logic [6:0]        t_group;
  logic [1:0]        t_view;
  logic [2:0]        t_row0;
  logic [2:0]        t_row1;
  logic [7:0]        t_fraction;
  logic              t_first;
  logic              t_row_last;
  logic              t_view_last;

  // Delay to the ring read
  logic [DELAY-1:0]  delay_valid;
  logic [DELAY-1:0]  delay_first;
  logic [DELAY-1:0]  delay_row_last;
  logic [DELAY-1:0]  delay_view_last;
  logic [6:0]        delay_group [DELAY];
  logic [2:0]        delay_row0 [DELAY];
  logic [2:0]        delay_row1 [DELAY];
  logic [7:0]        delay_fraction [DELAY];
  logic [6:0]        last_group;
  logic [2:0]        last_row0;
  logic [2:0]        last_row1;
  logic              last_valid;

  // Gate the three stage groups
  assign gate_enable = advance | rst;

  pwu_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  pwu_clock_gate u_token_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (token_clk)
  );

  pwu_clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // Copy the Parker progress
  // A copy one cycle old only undercounts the written groups, so it is safe to admit on.
  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      parker_view_q <= 2'd0;
      parker_groups_q <= 8'd0;
    end else begin
      parker_view_q <= pass_view;
      parker_groups_q <= written_groups;
    end
  end

  // Measure how far the input is ahead
  // rows_written_ahead counts the complete rows from the output row on, including the write now leaving the
  // packet unit, which reaches the ring six advance cycles before this group's read.
  assign rows_written_ahead = write_row - global_row;
  assign row_complete[0] = rows_written_ahead > 4'd0;
  assign row_complete[1] = rows_written_ahead > 4'd1;
  assign row_complete[2] = rows_written_ahead > 4'd2;

  // Look up the last-row flags ahead of the output row
  assign flag_at[0] = last_flags[global_row[2:0]];
  assign flag_at[1] = last_flags[global_row[2:0] + 3'd1];
  assign flag_at[2] = last_flags[global_row[2:0] + 3'd2];

  assign flagged[0] = row_complete[0] & flag_at[0] & (need > 2'd0);
  assign flagged[1] = row_complete[1] & flag_at[1] & (need > 2'd1);
  assign flagged[2] = row_complete[2] & flag_at[2] & (need > 2'd2);
  assign flag_ok = |flagged;

  // Admit when the newest row needed is written through this group
  assign row_ok = (rows_written_ahead > {2'd0, need}) | ((rows_written_ahead == {2'd0, need}) & (write_groups > group));

  // Admit only weights that the Parker unit has written
  assign parker_ok = (parker_view_q == view) ? (parker_groups_q > {1'b0, group}) : (parker_view_q == view + 2'd1);

  assign admit = (row_ok | flag_ok) & parker_ok & ~config_reload;

  // Find where the view ends
  assign row_view_last = (need == 2'd0) | flagged[0];

  always_comb begin
    if (flagged[0]) begin
      last_offset = 2'd0;
    end else if (flagged[1]) begin
      last_offset = 2'd1;
    end else if (flagged[2]) begin
      last_offset = 2'd2;
    end else begin
      last_offset = need;
    end
  end

  // Prepare the next row's counters
  assign remaining_next_row = remaining - 7'd1;
  assign need_first_row = (cfg_rows_m1 > 7'd3) ? 2'd3 : cfg_rows_m1[1:0];
  assign need_next_row = (remaining_next_row > 7'd3) ? 2'd3 : remaining_next_row[1:0];
  assign group_next = group + 7'd1;

  // Take the magnitude of the next row's v
  // Both candidates for the next row are formed ahead of the admission, so that admit only selects between
  // registers' inputs. The square then starts from a magnitude register.
  assign v_stepped = v + cfg_v_step;
  assign v_stepped_short = v_stepped[23:8];
  assign v_stepped_magnitude = v_stepped_short[15] ? (~v_stepped_short + 16'd1) : v_stepped_short;
  assign v0_short = cfg_v0[23:8];
  assign v0_magnitude = v0_short[15] ? (~v0_short + 16'd1) : v0_short;

  // Step the candidate
  // The row position accumulator restarts at the tilt offset on every row and steps by the slope on every group.
  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      group <= 7'd0;
      group_last <= 1'b1;
      row_index <= 7'd0;
      remaining <= 7'd0;
      need <= 2'd0;
      position <= 20'd0;
      u <= 24'd0;
      v <= 24'd0;
      v_magnitude <= 16'd0;
    end else if (config_reload) begin
      group <= 7'd0;
      group_last <= cfg_groups_m1 == 7'd0;
      row_index <= 7'd0;
      remaining <= cfg_rows_m1;
      need <= need_first_row;
      position <= cfg_tilt_offset;
      u <= cfg_u0;
      v <= cfg_v0;
      v_magnitude <= v0_magnitude;
    end else if (admit) begin
      if (group_last) begin
        group <= 7'd0;
        group_last <= cfg_groups_m1 == 7'd0;
        position <= cfg_tilt_offset;
        u <= cfg_u0;
        if (row_view_last) begin
          row_index <= 7'd0;
          remaining <= cfg_rows_m1;
          need <= need_first_row;
          v <= cfg_v0;
          v_magnitude <= v0_magnitude;
        end else begin
          row_index <= row_index + 7'd1;
          remaining <= remaining_next_row;
          need <= need_next_row;
          v <= v_stepped;
          v_magnitude <= v_stepped_magnitude;
        end
      end else begin
        group <= group_next;
        group_last <= group_next == cfg_groups_m1;
        position <= position + cfg_tilt_slope;
        u <= u + cfg_u_group_step;
      end
    end
  end

  // Count output rows and views
  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      global_row <= 4'd0;
    end else if (admit & group_last) begin
      global_row <= global_row + 4'd1;
    end
  end

  always_ff @(posedge candidate_clk) begin
    if (rst) begin
      view <= 2'd0;
    end else if (scan_restart) begin
      view <= 2'd0;
    end else if (admit & group_last & row_view_last) begin
      view <= view + 2'd1;
    end
  end

  // Issue the admitted group
  always_ff @(posedge token_clk) begin
    if (rst) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= admit;
    end
  end

  always_ff @(posedge token_clk) begin
    b_group <= group;
    b_first <= (row_index == 7'd0) & (group == 7'd0);
    b_row_last <= group_last;
    b_view_last <= group_last & row_view_last;
    b_view <= view;
    b_position <= position[19:9];
    b_global_row <= global_row[2:0];
    b_row_zero <= row_index == 7'd0;
    b_row_one <= row_index == 7'd1;
    b_last_offset <= last_offset;
    b_u <= u;
    b_square_high <= v_magnitude[15:8] * v_magnitude[15:8];
    b_square_middle <= v_magnitude[15:8] * v_magnitude[7:0];
    b_square_low <= v_magnitude[7:0] * v_magnitude[7:0];
  end

  // Clamp the bracketing rows to the view
  // The tilt check keeps the whole-row step of the position between -2 and 2, so every offset here fits in
  // three signed bits. The clamp keeps both rows inside the rows of this view that the ring holds.
  assign step_rows = b_position[19:17];
  assign step_rows_next = step_rows + 3'sd1;
  assign lower = b_row_zero ? 3'sd0 : (b_row_one ? -3'sd1 : -3'sd2);
  assign upper = {1'b0, b_last_offset};

  always_comb begin
    if (step_rows < lower) begin
      offset0 = lower;
    end else if (step_rows > upper) begin
      offset0 = upper;
    end else begin
      offset0 = step_rows;
    end
  end

  always_comb begin
    if (step_rows_next < lower) begin
      offset1 = lower;
    end else if (step_rows_next > upper) begin
      offset1 = upper;
    end else begin
      offset1 = step_rows_next;
    end
  end

  // Sum the square of v
  assign v_square = {b_square_high, 16'd0} + {7'd0, b_square_middle, 9'd0} + {16'd0, b_square_low};

  // Register the token
  always_ff @(posedge token_clk) begin
    if (rst) begin
      t_valid <= 1'b0;
    end else begin
      t_valid <= b_valid;
    end
  end

  always_ff @(posedge token_clk) begin
    token_u <= b_u;
    token_vsq <= 19'((v_square + 32'd2048) >> 12);
    t_group <= b_group;
    t_view <= b_view;
    t_row0 <= b_global_row + offset0;
    t_row1 <= b_global_row + offset1;
    t_fraction <= b_position[16:9];
    t_first <= b_first;
    t_row_last <= b_row_last;
    t_view_last <= b_view_last;
  end

  // Read the weights in cycle 0
  assign weight_read_enable = advance & t_valid;
  assign weight_read_address = {t_view[0], t_group};

  // Tell the Parker unit which view is read
  always_ff @(posedge token_clk) begin
    if (rst) begin
      read_view <= 2'd0;
      read_started <= 1'b0;
    end else if (scan_restart) begin
      read_view <= 2'd0;
      read_started <= 1'b0;
    end else if (t_valid & t_first) begin
      read_view <= t_view;
      read_started <= 1'b1;
    end
  end

  // Delay the sample side to cycle 4
  always_ff @(posedge delay_clk) begin
    if (rst) begin
      delay_valid <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], t_valid};
    end
  end

  always_ff @(posedge delay_clk) begin
    delay_first <= {delay_first[DELAY-2:0], t_first};
    delay_row_last <= {delay_row_last[DELAY-2:0], t_row_last};
    delay_view_last <= {delay_view_last[DELAY-2:0], t_view_last};
    delay_group[0] <= t_group;
    delay_row0[0] <= t_row0;
    delay_row1[0] <= t_row1;
    delay_fraction[0] <= t_fraction;
    for (int i = 1; i < DELAY; i++) begin
      delay_group[i] <= delay_group[i-1];
      delay_row0[i] <= delay_row0[i-1];
      delay_row1[i] <= delay_row1[i-1];
      delay_fraction[i] <= delay_fraction[i-1];
    end
  end

  // Split the two rows between the banks
  // Two different rows are consecutive, so they lie in different banks. Equal rows come from one bank alone.
  assign last_valid = delay_valid[DELAY-1];
  assign last_group = delay_group[DELAY-1];
  assign last_row0 = delay_row0[DELAY-1];
  assign last_row1 = delay_row1[DELAY-1];

  always_ff @(posedge delay_clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      ring_read_even <= 1'b0;
      ring_read_odd <= 1'b0;
    end else begin
      sample_valid <= last_valid;
      ring_read_even <= last_valid & (~last_row0[0] | ~last_row1[0]);
      ring_read_odd <= last_valid & (last_row0[0] | last_row1[0]);
    end
  end

  always_ff @(posedge delay_clk) begin
    sample_first <= delay_first[DELAY-1];
    sample_row_last <= delay_row_last[DELAY-1];
    sample_view_last <= delay_view_last[DELAY-1];
    sample_fraction <= delay_fraction[DELAY-1];
    sample_select0 <= last_row0[0];
    sample_select1 <= last_row1[0];
    ring_even_address <= {last_row0[0] ? last_row1[2:1] : last_row0[2:1], last_group};
    ring_odd_address <= {last_row0[0] ? last_row0[2:1] : last_row1[2:1], last_group};
  end

  // Release the row's slot after its last read
  assign row_read_done = sample_valid & sample_row_last;

endmodule
